source [file dirname [info script]]/../flow/settings.tcl

set build $::env(FLOW_BUILD)
read_db $build/6_placed.odb
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {[um [$box dx]] * [um [$box dy]]} }
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc verdict {name problems} {
    if {![llength $problems]} {
        puts "PASS $name"
        return
    }
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    lappend ::failures $name
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
proc macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# utilization and outline
set used 0.0
foreach inst [concat $cells $macros] {
    set used [expr {$used + [area [$inst getBBox]]}]
}
set measured [expr {$used / [area $core]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set problems {}
if {abs($measured - $utilization) > 0.01} {
    lappend problems [format "utilization %.2f%% against %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
}
if {abs($aspect - $aspect_ratio) > 0.02 * $aspect_ratio} {
    lappend problems [format "aspect %.3f against %.1f" $aspect $aspect_ratio]
}
puts [format "utilization %.2f%%, core %.2f x %.2f um" [expr {100 * $measured}] [um [$core dx]] [um [$core dy]]]
verdict utilization $problems

# macro places
# ram0 of each pair on top in N, ram1 below it in FS with the channel between them; bank 0 flush in the
# north-west corner, bank 1 in the north-east, the tile buffer flush west and above the south band.
set problems {}
set pairs {
    {*u_raster.u_bank0_ram0.u_sram *u_raster.u_bank0_ram1.u_sram west north}
    {*u_raster.u_bank1_ram0.u_sram *u_raster.u_bank1_ram1.u_sram east north}
    {*u_tile_buf.u_ram0.u_sram *u_tile_buf.u_ram1.u_sram west south}
}
if {[llength $macros] != 6} {
    lappend problems "[llength $macros] macros against 6"
}
foreach pair $pairs {
    lassign $pair top_pattern bottom_pattern side rank
    set top [macro $top_pattern]
    set bottom [macro $bottom_pattern]
    if {[$top getOrient] ne "R0"} {
        lappend problems "[$top getName] is [$top getOrient], not N"
    }
    if {[$bottom getOrient] ne "MX"} {
        lappend problems "[$bottom getName] is [$bottom getOrient], not FS"
    }
    set channel [um [expr {[[$top getBBox] yMin] - [[$bottom getBBox] yMax]}]]
    if {abs($channel - $macro_channel) > 0.01} {
        lappend problems [format "%s faces a channel of %.2f um" [$top getName] $channel]
    }
    foreach inst [list $top $bottom] {
        set box [$inst getBBox]
        set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {!$flush} {
            lappend problems "[$inst getName] is not flush with the $side core edge"
        }
    }
    if {$rank eq "north" && [[$top getBBox] yMax] != [$core yMax]} {
        lappend problems "[$top getName] is not flush with the north core edge"
    }
    if {$rank eq "south"} {
        set band [um [expr {[[$bottom getBBox] yMin] - [$core yMin]}]]
        if {abs($band - $south_band) > 0.01} {
            lappend problems [format "the south band under %s is %.2f um" [$bottom getName] $band]
        }
        if {[[$top getBBox] yMax] > [[[macro *u_raster.u_bank0_ram1.u_sram] getBBox] yMin]} {
            lappend problems "the tile buffer reaches into raster bank 0"
        }
    }
}
verdict macro_places $problems

# halos and blockages
# A placement blockage of the macro's own covers its halo, and no standard cell lies in it; Metal1 to
# Metal4 are obstructed over the macro up to its pin edge.
set problems {}
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [$blockage getBBox]
}
foreach inst $macros {
    set box [$inst getBBox]
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    set halo [list $halo_other_edges [expr {$pins_down ? $halo_pin_edge : $halo_other_edges}] \
        $halo_other_edges [expr {$pins_down ? $halo_other_edges : $halo_pin_edge}]]
    lassign $halo left below right above
    set want [list [expr {max([$core xMin], [$box xMin] - round($left * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($below * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($right * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($above * $dbu))}]]
    set covered 0
    foreach blockage $blockages {
        if {[$blockage xMin] <= [lindex $want 0] && [$blockage yMin] <= [lindex $want 1]
                && [$blockage xMax] >= [lindex $want 2] && [$blockage yMax] >= [lindex $want 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "no blockage covers the halo of [$inst getName]"
    }
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [lindex $want 0] && [$cell_box xMin] < [lindex $want 2]
                && [$cell_box yMax] > [lindex $want 1] && [$cell_box yMin] < [lindex $want 3]} {
            lappend problems "[$cell getName] lies in the halo of [$inst getName]"
        }
    }
    foreach layer_name $macro_blocked_layers {
        set found 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[[$shape getTechLayer] getName] eq $layer_name && [$shape xMin] <= [$box xMin]
                    && [$shape xMax] >= [$box xMax] && [$shape yMax] - [$shape yMin] >= [$box dy] - round(1.5 * $dbu)
                    && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                set found 1
            }
        }
        if {!$found} {
            lappend problems "$layer_name is not obstructed over [$inst getName]"
        }
    }
}
verdict halos $problems

# read data capture flops beside their pins
set problems {}
set farthest 0.0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm} continue
            set reader [$load getInst]
            if {[$reader findITerm SCD] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] reaches [$reader getName] ([[$reader getMaster] getName])"
                continue
            }
            set box [$reader getBBox]
            set distance [um [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $capture_reach} {
                lappend problems [format "%s sits %.1f um from %s/%s" [$reader getName] $distance [$inst getName] \
                    [[$iterm getMTerm] getName]]
            }
        }
    }
}
puts [format "capture flops: farthest %.1f um from its pin" $farthest]
verdict capture_flops $problems

# boundary flops beside their pins
# The flop straight behind each south-edge input, or straight before each output, lies near its pin.
set problems {}
set farthest 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[$bterm getBBox] yMin] != [$die yMin]} continue
    set wanted [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set other [[$iterm getInst] findITerm [expr {$wanted eq "D" ? "X" : "A"}]]
            lappend nets [$other getNet]
        }
    }
    set pin [$bterm getBBox]
    foreach side $nets {
        foreach iterm [$side getITerms] {
            set flop [$iterm getInst]
            if {[$flop findITerm SCD] eq "NULL" || [[$iterm getMTerm] getName] ne $wanted} continue
            set box [$flop getBBox]
            set distance [um [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
            set farthest [expr {max($farthest, $distance)}]
            if {$distance > $boundary_reach} {
                lappend problems [format "%s sits %.1f um from %s" [$flop getName] $distance [$bterm getName]]
            }
        }
    }
}
puts [format "boundary flops: farthest %.1f um from its pin" $farthest]
verdict boundary_flops $problems

# pin sides and order
proc ports_in_order {groups} {
    set ordered {}
    foreach group $groups {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {$name eq $group} {
                lappend bits [list 0 $bterm]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $group]\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend bits [list $bit $bterm]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        return ""
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

set side_problems {}
set order_problems {}
set signal_ports 0
foreach {edge groups layer_name} [list south $south_pins $south_pin_layer north $north_pins $north_pin_layer] {
    set previous ""
    set ports [ports_in_order $groups]
    incr signal_ports [llength $ports]
    foreach bterm $ports {
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend side_problems "[$bterm getName] has no single pin"
            continue
        }
        set on_edge [expr {$edge eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        if {!$on_edge || [[$box getTechLayer] getName] ne $layer_name} {
            lappend side_problems "[$bterm getName] is not on the $edge edge in $layer_name"
        }
        if {$previous ne "" && [$box xMin] <= $previous} {
            lappend order_problems "[$bterm getName] is not east of the port before it"
        }
        set previous [$box xMax]
    }
    if {$edge eq "north"} {
        set middle [expr {([[pin_box [lindex $ports 0]] xMin] + $previous) / 2}]
        if {abs($middle - [$die xCenter]) > 0.05 * [$die dx]} {
            lappend side_problems "the north pins are not near the centre"
        }
    }
}
set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$signals != $signal_ports} {
    lappend side_problems "[expr {$signals - $signal_ports}] signal ports are on no list"
}
verdict pin_sides $side_problems
verdict pin_order $order_problems

# scan flops and chains
# Each chain is traced on the netlist from scan_in through the scan data pins, across buffers that
# repair may have put in, to the scan_out of the same number.
proc readers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
    }
    return $found
}

# the reset synchronizer's stage whose output goes to the other's data input
proc synchronizer_first_stage {inst} {
    if {![string match "$::reset_synchronizer.*" [$inst getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm getInst] ne $inst && [string match "$::reset_synchronizer.*" [[$iterm getInst] getName]]
                && [[$iterm getMTerm] getName] eq "D"} {
            return 1
        }
    }
    return 0
}

set problems {}
set scan_flops {}
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        # the spare flops stay out of the chains on purpose
        continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
        lappend problems "[$inst getName] ($name) is no scan flop"
    }
}
set seen [dict create]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] leads nowhere"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while 1 {
        set next [readers $net]
        if {[llength $next] != 1} {
            lappend problems "chain $chain branches or stops after [llength $next] readers at $length flops: [lmap r $next { [lindex $r 1] getName }]"
            break
        }
        lassign [lindex $next 0] kind next
        if {$kind eq "port"} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on [$next getName]"
            }
            break
        }
        if {[dict exists $seen $next]} {
            lappend problems "[$next getName] is in two chains or a loop"
            break
        }
        dict set seen $next $chain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$next getName] has no scan output"
            break
        }
    }
    if {$last ne "" && [synchronizer_first_stage $last]} {
        lappend problems "chain $chain ends on the reset synchronizer's first stage"
    }
    lappend lengths $length
}
if {[dict size $seen] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    lappend problems "chain lengths $lengths"
}
puts "scan chains: $lengths"
verdict scan_chains $problems

# reset tree
# Every clear pin that is not tied hangs on the synchronizer's output through at most ten buffers,
# the bypass multiplexer not counted.
set reset_levels_max 10
set problems {}
set synchronizer_output ""
foreach inst $cells {
    if {[string match "$reset_synchronizer.*" [$inst getName]] && [$inst findITerm Q] ne "NULL"
            && ![synchronizer_first_stage $inst]} {
        set synchronizer_output [[$inst findITerm Q] getNet]
    }
}
set reached [dict create]
set reset_buffers 0
if {$synchronizer_output eq ""} {
    lappend problems "no second synchronizer stage"
} else {
    set nets [list [list $synchronizer_output 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                dict set reached [$inst getName] $level
                if {$level > $reset_levels_max} {
                    lappend problems "[$inst getName]/RESET_B behind $level buffers"
                }
            } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate|mux2)} $master]} {
                set step [expr {[string match sg13g2_mux2* $master] ? 0 : 1}]
                incr reset_buffers $step
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$level + $step}]]
                    }
                }
            }
        }
    }
}
set unreached 0
foreach inst $cells {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [dict exists $reached [$inst getName]] || [$clear getNet] eq "NULL"} continue
    set driver ""
    foreach iterm [[$clear getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        }
    }
    if {$driver eq "" || ![string match sg13g2_tie* [$driver getName]]} {
        incr unreached
        if {$unreached <= 5} {
            lappend problems "[$inst getName]/RESET_B is not on the reset tree"
        }
    }
}
if {[dict size $reached]} {
    set deepest [tcl::mathfunc::max {*}[dict values $reached]]
} else {
    set deepest 0
}
puts "reset tree: [dict size $reached] clear pins, $reset_buffers buffers, deepest $deepest levels"
verdict reset_tree $problems

# layers
# Signals use Metal1 to Metal5; the supply pins are the TopMetal1 straps and nothing lies on TopMetal2.
set problems {}
if {$routing_layers ne "Metal1-Metal5"} {
    lappend problems "routing layers $routing_layers"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {$supply && $layer ne "TopMetal1"} {
                lappend problems "supply pin [$bterm getName] on $layer"
            } elseif {!$supply && $layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend problems "pin [$bterm getName] on $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in $unused_layers} {
                lappend problems "[$net getName] has a strap on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict layers $problems

if {[llength $failures]} {
    puts "checks failed: $failures"
    exit 1
}
