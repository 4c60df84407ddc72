source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_taps.tcl

if {[info exists ::env(METAL_ECO_THREADS)]} {
    set_thread_count $::env(METAL_ECO_THREADS)
}

# base layout
# The base is read from its own folder and never written; everything of the change goes to the ECO folder.
set base $::env(METAL_ECO_BASE)
set clock_tree_built 1
set build [file dirname $base]
load_scenes [file rootname [file tail $base]]
set build $::env(METAL_ECO_DIR)
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set stage 15_metal_eco
set record [open $reports/${stage}_changes.rpt w]

proc note {text} {
    puts "metal eco: $text"
    puts $::record $text
    flush $::record
}

proc refuse {edit reason} {
    puts "FAIL metal_eco: $edit: $reason"
    puts $::record "refused: $edit: $reason"
    close $::record
    exit 1
}

proc scene_slacks {} {
    set slacks {}
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# timing of the base on its own extraction
set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics
write_spef $build/${stage}_before.spef
read_extracted $build/${stage}_before.spef
report_stage ${stage}_before
set slacks_before [scene_slacks]

# cells held where they are
# No placement command runs in this stage. Every cell is locked all the same, and the cells, their masters and
# places are compared with this snapshot after each route.
set cells_before {}
set status_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

proc check_cells {when} {
    set block [ord::get_db_block]
    set changed {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $::cells_before $name]} {
            lappend changed "$name added ([lindex $now 0])"
        } elseif {[dict get $::cells_before $name] ne $now} {
            lappend changed "$name changed from [dict get $::cells_before $name] to $now"
        }
    }
    foreach name [dict keys $::cells_before] {
        if {![dict exists $present $name]} {
            lappend changed "$name removed"
        }
    }
    if {[llength $changed]} {
        refuse $when "cells were added, moved, resized or removed: [join [lrange $changed 0 9] {; }]"
    }
}

# connections before the change
proc connections {} {
    set connected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            dict set connected [pin_name $iterm] [$iterm getNet]
        }
    }
    return $connected
}
set connected_before [connections]

# wires before the change, to tell which neighbours the router moves
proc wire_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set box [$wire getBBox]
        dict set shapes [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $shapes
}
set wires_before [wire_shapes]

# spares
# A spare is a cell whose name starts with spare_, apart from the spare tie cells, whose nets hold the
# unused inputs low and the spare flops' clears high. A spare is free while its output drives nothing.
set fanout_limit 8
# farthest that a spare may lie from the centre of the pins of its gate's nets, in um; the clusters stand on a
# grid of 400 by 300 um, so a gate finds its master within this distance of any point unless the nearby ones
# are used
set spare_distance 400

# nets of the clock network
# Each spare flop hangs behind its cluster's clock gate in the base masks, so a flop goes into service with its
# clock pin as it stands once the change ties the gate's enable high. No pin may join or leave a clock net,
# because that would change a leaf's load and delay.
set clock_nets {}
foreach net [clock_network_nets] {
    dict set clock_nets [$net getName] 1
}

proc is_clock {net} {
    expr {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]}
}

proc keep_clock {iterm net edit} {
    set was [$iterm getNet]
    if {[is_clock $was]} {
        refuse $edit "[pin_name $iterm] would leave the clock net [$was getName], whose pins the base masks fix"
    }
    if {[is_clock $net]} {
        refuse $edit "[pin_name $iterm] would join the clock net [$net getName], whose pins the base masks fix"
    }
}

proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc drivers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

set tie_masters {low sg13g2_tielo high sg13g2_tiehi}

proc is_spare {inst} {
    expr {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni [dict values $::tie_masters]}
}

# the level of a spare tie net, or none
proc tie_level {net} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match spare_* [$driver getName]]} {
        return none
    }
    dict for {level master} $::tie_masters {
        if {[[$driver getMaster] getName] eq $master} {
            return $level
        }
    }
    return none
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

proc centre {object} {
    set box [$object getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_tie_net {level place edit} {
    set best ""
    foreach net [[ord::get_db_block] getNets] {
        if {[loads $net] >= $::fanout_limit || [tie_level $net] ne $level} continue
        set near [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] { distance [centre $iterm] $place }]]
        if {$best eq "" || $near < $nearest} {
            set best $net
            set nearest $near
        }
    }
    if {$best eq ""} {
        refuse $edit "no spare tie net at $level with fewer than $::fanout_limit loads is left"
    }
    return $best
}

# a net of the buffer tree that drives a pin
# A tree's leaves are mostly full, so the nearest net with room is taken, a net between its buffers too.
proc buffer_output {iterm} {
    set inst [$iterm getInst]
    expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? [$inst findITerm X] : ""}
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set output [buffer_output $iterm]
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend nets {*}[tree_nets [$output getNet]]
        }
    }
    return $nets
}

proc tree_net {reference place edit label} {
    global dbu fanout_limit
    set net [$reference getNet]
    while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    set best ""
    foreach candidate [tree_nets $net] {
        if {[loads $candidate] >= $fanout_limit} continue
        set near [tcl::mathfunc::min {*}[lmap iterm [$candidate getITerms] { distance [centre $iterm] $place }]]
        if {$best eq "" || $near < $nearest} {
            set best $candidate
            set nearest $near
        }
    }
    if {$best eq ""} {
        refuse $edit "no net of the tree of [[$reference getNet] getName] has room for one more load"
    }
    note [format "%s: tree net %s, %.1f um from the gate" $label [$best getName] [expr {$nearest / double($dbu)}]]
    return $best
}

# the change
proc find_net {name edit} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        refuse $edit "no net $name"
    }
    return $net
}

proc find_pin {text edit} {
    set slash [string last / $text]
    set inst [[ord::get_db_block] findInst [string range $text 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
        refuse $edit "no instance for $text"
    }
    set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        refuse $edit "no signal pin $text"
    }
    return $iterm
}

proc attach {iterm net edit} {
    if {[$iterm getNet] eq $net} {
        return
    }
    keep_clock $iterm $net $edit
    if {[$iterm isOutputSignal] && [llength [set others [drivers $net]]]} {
        refuse $edit "[$net getName] already has a driver, $others"
    }
    foreach old [list [$iterm getNet] $net] {
        if {$old ne "NULL" && [$old isDoNotTouch]} {
            dict set ::held_nets [$old getName] $old
            $old setDoNotTouch 0
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc touch_inst {inst} {
    if {[$inst isDoNotTouch]} {
        dict set ::held [$inst getName] $inst
        $inst setDoNotTouch 0
    }
}

set held {}
set held_nets {}
set used {}
set freed {}
set change_file $::env(METAL_ECO_CHANGE)
set in [open $change_file]
set lines [split [read $in] "\n"]
close $in
global_route -start_incremental
set count 0
foreach line $lines {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set edit $line
    incr count
    switch -- [lindex $words 0] {
        net {
            if {[llength $words] != 2} {
                refuse $edit "net takes one name"
            }
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                refuse $edit "net [lindex $words 1] exists"
            }
            odb::dbNet_create $block [lindex $words 1]
            note "net [lindex $words 1] created"
        }
        add {
            lassign $words - name master_name
            if {[$block findInst $name] ne "NULL"} {
                refuse $edit "a cell $name exists; giving it another master is a resize"
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                refuse $edit "no cell $master_name in the kit"
            }
            set spares [lmap inst [$block getInsts] { expr {[is_spare $inst] && [[$inst getMaster] getName] eq $master_name ? $inst : [continue]} }]
            if {![llength $spares]} {
                refuse $edit "the base has no spare $master_name, and a new cell is a base-layer change"
            }
            set taken [lmap entry [dict values $used] { lindex $entry 0 }]
            set spares [lmap inst $spares { expr {[is_free $inst] && [$inst getName] ni $taken ? $inst : [continue]} }]
            if {![llength $spares]} {
                refuse $edit "every spare $master_name is in use"
            }

            # pins of the gate, every input named
            set flop [expr {[$master findMTerm SCD] ne "NULL"}]
            set named ""
            set given {}
            foreach pair [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin value]} {
                    refuse $edit "$pair is not PIN=NET"
                }
                if {$pin eq "spare"} {
                    set named $value
                    continue
                }
                set mterm [$master findMTerm $pin]
                if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
                    refuse $edit "$master_name has no signal pin $pin"
                }
                if {$flop && $pin eq "CLK" && $value ne "keep"} {
                    refuse $edit "a spare flop is clocked in the base masks and needs CLK=keep, not CLK=$value"
                }
                if {$value eq "keep" && !($flop && $pin eq "CLK")} {
                    refuse $edit "keep serves the CLK of a spare flop alone, not $pin of $master_name"
                }
                dict set given $pin $value
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {![dict exists $given [$mterm getName]]} {
                    set hint [expr {$flop && [$mterm getName] eq "CLK" ? ", and a spare flop needs CLK=keep" : ""}]
                    refuse $edit "input [$mterm getName] of $master_name is not named$hint"
                }
            }

            # the spare named, or else the nearest free one, and a spare flop only where the base clocks it
            set clocked [lmap inst $spares { expr {!$flop || [is_clock [[$inst findITerm CLK] getNet]] ? $inst : [continue]} }]
            if {$named ne ""} {
                set spare [$block findInst $named]
                if {$spare eq "NULL" || ![is_spare $spare]} {
                    refuse $edit "no spare $named"
                }
                if {[[$spare getMaster] getName] ne $master_name} {
                    refuse $edit "$named is a [[$spare getMaster] getName], not a $master_name"
                }
                if {$spare ni $spares} {
                    refuse $edit "$named is in use"
                }
                if {$spare ni $clocked} {
                    refuse $edit "the CLK of $named is on no clock net, and CLK=keep needs a spare flop that the base clocks"
                }
                set clocked [list $spare]
            } elseif {![llength $clocked]} {
                refuse $edit "no free spare $master_name has its CLK on a clock net, and CLK=keep needs one that the base clocks"
            }
            set points {}
            dict for {pin value} $given {
                if {$value in {low high keep} || [string match tree:* $value]} continue
                set net [find_net $value $edit]
                foreach iterm [$net getITerms] {
                    lappend points [centre $iterm]
                }
                foreach bterm [$net getBTerms] {
                    lappend points [centre $bterm]
                }
            }
            if {![llength $points]} {
                refuse $edit "none of its nets has a pin to place the gate by"
            }
            set x [expr {round(double([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points])}]
            set y [expr {round(double([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points])}]
            set spare ""
            foreach inst $clocked {
                set far [distance [centre $inst] [list $x $y]]
                if {$spare eq "" || $far < $nearest} {
                    set spare $inst
                    set nearest $far
                }
            }
            if {$nearest > $spare_distance * $dbu} {
                if {$named ne ""} {
                    refuse $edit [format "%s lies %.0f um from the centre of its pins, farther than %.0f um" \
                        $named [expr {$nearest / double($dbu)}] $spare_distance]
                }
                refuse $edit [format "no free spare %s within %.0f um of the centre of its pins, the nearest lies %.0f um from it" \
                    $master_name $spare_distance [expr {$nearest / double($dbu)}]]
            }
            touch_inst $spare
            set place [centre $spare]

            # the spare's pins leave its tie net for the gate's nets
            set connections {}
            dict for {pin value} $given {
                set iterm [$spare findITerm $pin]
                if {$value eq "keep"} {
                    set net [$iterm getNet]
                } elseif {$value in {low high}} {
                    if {[$iterm isOutputSignal]} {
                        refuse $edit "output $pin cannot be tied"
                    }
                    if {[$iterm getNet] eq "NULL" || [tie_level [$iterm getNet]] ne $value} {
                        attach $iterm [spare_tie_net $value $place $edit] $edit
                    }
                    set net [$iterm getNet]
                } elseif {[string match tree:* $value]} {
                    set reference [find_pin [string range $value 5 end] $edit]
                    if {[$reference getNet] eq "NULL"} {
                        refuse $edit "[string range $value 5 end] is not connected"
                    }
                    if {[is_clock [$reference getNet]]} {
                        refuse $edit "[string range $value 5 end] is on the clock net [[$reference getNet] getName],\
                            whose pins the base masks fix"
                    }
                    set net [tree_net $reference $place $edit "add $name, $pin"]
                    attach $iterm $net $edit
                } else {
                    set net [find_net $value $edit]
                    attach $iterm $net $edit
                }
                lappend connections "$pin=[$net getName]"
            }
            foreach iterm [$spare getITerms] {
                if {[$iterm isOutputSignal] && ![dict exists $given [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    keep_clock $iterm NULL $edit
                    $iterm disconnect
                }
            }
            dict set used $name [list [$spare getName] $master_name [expr {[lindex $place 0] / double($dbu)}] \
                [expr {[lindex $place 1] / double($dbu)}] [expr {$nearest / double($dbu)}]]
            note [format "add %s: spare %s (%s) at %.2f %.2f um, %.1f um from the centre of its pins, %s" $name \
                [$spare getName] $master_name {*}[lrange [dict get $used $name] 2 end] [join $connections]]
        }
        connect {
            if {[llength $words] != 3} {
                refuse $edit "connect takes INST/PIN NET"
            }
            set iterm [find_pin [lindex $words 1] $edit]
            set net [find_net [lindex $words 2] $edit]
            touch_inst [$iterm getInst]
            attach $iterm $net $edit
            note "connect [lindex $words 1] to [lindex $words 2]"
        }
        disconnect {
            if {[llength $words] != 2} {
                refuse $edit "disconnect takes INST/PIN"
            }
            set iterm [find_pin [lindex $words 1] $edit]
            if {[$iterm getNet] eq "NULL"} {
                refuse $edit "[lindex $words 1] is not connected"
            }
            keep_clock $iterm NULL $edit
            touch_inst [$iterm getInst]
            note "disconnect [lindex $words 1] from [[$iterm getNet] getName]"
            $iterm disconnect
        }
        free {
            if {[llength $words] != 2} {
                refuse $edit "free takes one instance"
            }
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} {
                refuse $edit "no instance [lindex $words 1]"
            }
            touch_inst $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isOutputSignal]} {
                    if {[$iterm getNet] ne "NULL"} {
                        keep_clock $iterm NULL $edit
                        $iterm disconnect
                    }
                } elseif {[$iterm isInputSignal] && ![is_clock [$iterm getNet]]} {
                    attach $iterm [spare_tie_net low [centre $inst] $edit] $edit
                }
            }
            lappend freed [$inst getName]
            note "free [$inst getName]: output open, inputs on spare ties, a clock pin on its clock net"
        }
        resize - swap - move - remove - delete - place {
            refuse $edit "a [lindex $words 0] changes the base layers"
        }
        default {
            refuse $edit "unknown edit [lindex $words 0]"
        }
    }
}
if {!$count} {
    refuse $change_file "the change holds no edit"
}

# A spare flop in use, whether an add took it or connect edits wired it, must see its cluster's gate open:
# the base ties the gate's enable low, and the change ties it high.
set taken [lmap entry [dict values $used] { lindex $entry 0 }]
foreach spare [$block getInsts] {
    set name [$spare getName]
    if {![is_spare $spare] || [$spare findITerm SCD] eq "NULL" || ([is_free $spare] && $name ni $taken)} continue
    set driver [driver_of [[$spare findITerm CLK] getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_slgcp_1"
            && [tie_level [[$driver findITerm GATE] getNet]] eq "low"} {
        refuse $name "[$driver getName], the gate that clocks [$spare getName], has its enable tied low; connect\
            [$driver getName]/GATE to a high tie net"
    }
}

# nets whose pins changed
set touched {}
set connected_after [connections]
dict for {pin net} $connected_after {
    set was [dict get $connected_before $pin]
    if {$was ne $net} {
        foreach changed [list $was $net] {
            if {$changed ne "NULL"} {
                dict set touched [$changed getName] $changed
            }
        }
        if {$net eq "NULL" && [[find_pin $pin $pin] isInputSignal] && [[[find_pin $pin $pin] getInst] getName] ni $freed} {
            refuse $pin "the input is left open"
        }
    }
}
dict for {name net} $touched {
    if {[loads $net] && ![llength [drivers $net]]} {
        refuse $name "the net has loads and no driver"
    }
    if {[llength [drivers $net]] > 1} {
        refuse $name "the net has the drivers [drivers $net]"
    }
    set was 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict get $connected_before [pin_name $iterm]] eq $net} {
            incr was
        }
    }
    if {[loads $net] > $fanout_limit && [loads $net] > $was} {
        refuse $name "[loads $net] loads pass the fanout limit of $fanout_limit"
    }
}
foreach object [concat [dict values $held] [dict values $held_nets]] {
    $object setDoNotTouch 1
}

# routes of the changed nets alone
set lengths_before {}
dict for {name net} $touched {
    set wire [$net getWire]
    dict set lengths_before $name [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "[dict size $touched] nets routed again: [join [lsort [dict keys $touched]]]"
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $reports/${stage}_drc.rpt -verbose 1
check_cells "detailed route"

# antennas by layer hopping alone
# A diode is a new cell, so a violation that bridges cannot cure refuses the change.
set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
if {$antennas} {
    note "$antennas antenna violations after the route; bridges tried"
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin $antenna_margin
    detailed_route -bridge_antennas -output_drc $reports/${stage}_drc_antennas.rpt -verbose 1
    check_cells "antenna repair"
    set antennas [check_antennas -report_file $reports/${stage}_antennas.rpt]
}
if {$antennas} {
    set in [open $reports/${stage}_antennas.rpt]
    set nets [lsort -unique [regexp -all -inline -line {^\s*Net:?\s+\S+} [read $in]]]
    close $in
    refuse "antennas" "$antennas violations that layer hopping does not cure: [join $nets {, }]"
}

# layout checks, as the final stage makes them
dict for {name status} $status_before {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
detailed_route -check_only -output_drc $reports/${stage}_drc_check.rpt -verbose 0
set in [open $reports/${stage}_drc_check.rpt]
set markers [regexp -all -line {^violation type:} [read $in]]
close $in
set faults [check_wiring]
note "$markers router markers, $antennas antenna violations, $faults wiring faults"

set moved {}
dict for {name shape} [wire_shapes] {
    if {![dict exists $touched $name] && (![dict exists $wires_before $name] || [dict get $wires_before $name] ne $shape)} {
        lappend moved $name
    }
}
note "wires of [llength $moved] nets that the change does not touch were moved by the router: [join [lsort $moved]]"
dict for {name net} $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set was [dict get $lengths_before $name]
    note [format "wire %s: %.1f um before, %.1f um after, %+.1f um" $name [expr {$was / double($dbu)}] \
        [expr {$length / double($dbu)}] [expr {($length - $was) / double($dbu)}]]
}

# The database and DEF are written before extraction, which drops the router's patches.
save_stage $stage
write_verilog $build/$stage.v
write_verilog -include_pwr_gnd $build/${stage}_power.v

# parasitics and timing of the changed block
extract_parasitics
write_spef $build/$stage.spef
read_extracted $build/$stage.spef
report_stage $stage
set slacks_after [scene_slacks]
note "worst slack in ns, setup and hold, before and after"
foreach scene [dict keys $slacks_after] {
    lassign [dict get $slacks_before $scene] setup_before hold_before
    lassign [dict get $slacks_after $scene] setup_after hold_after
    note [format "%-11s setup %7.3f %7.3f   hold %7.3f %7.3f" $scene $setup_before $setup_after $hold_before $hold_after]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
set out [open $reports/${stage}_paths.rpt w]
dict for {name net} $touched {
    if {[tie_level $net] ne "none" || ![llength [drivers $net]] || ![loads $net]} continue
    with_output_to_variable text {
        report_checks -path_delay min_max -through [get_nets [string map {[ \\[ ] \\]} $name]] \
            -format full_clock_expanded -digits 3
    }
    puts $out "through $name\n$text"
}
close $out
close $record
if {$markers || $faults} {
    puts "FAIL metal_eco: $markers router markers and $faults wiring faults are left"
    exit 1
}
puts "PASS metal_eco: [dict size $used] spares used, [llength $freed] gates freed, [dict size $touched] nets routed again"
