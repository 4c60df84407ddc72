source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_taps.tcl

load_scenes 6_placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimates foretell extraction from here on, for the builder too. Plain estimates put the gated
# branches in another order than the routed block has.
set_extraction_rules_file $kit_platform/rcx_patterns.rules
estimate_parasitics -placement

# memory clock pins
# The memories are clocked ahead of the register leaves, which gains their read paths the lead and covers
# most of their input hold. Their clock pins leave the clock net now, so that the tree is balanced over the
# registers alone, and get trunks of their own afterwards.
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set clock_net [$iterm getNet]
        $iterm disconnect
        lappend memory_clock_pins $iterm
    }
}
puts "clock tree: [llength $memory_clock_pins] memory clock pins wait for the tree"

# clock gates
# The builder moves a gate towards the branch that feeds it, which left the tile buffer's unit gate
# over 500 um from its registers. Each gate goes to the centre of the pins that it drives and is held there
# while the tree is built.
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match ${spare_prefix}* [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
        incr loads
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $loads - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend clock_gates $inst
}
detailed_placement
foreach gate $clock_gates {
    $gate setPlacementStatus FIRM
}
puts "clock tree: [llength $clock_gates] clock gates placed at their loads"

# The spare flops hang behind their clusters' gates, which the builder takes like the others, and the
# balance may put a delay between gate and flops; they are kept from the repairs again at the end of the
# stage.
set spare_flops [lmap inst [$block getInsts] {
    expr {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm SCD] ne "NULL" ? $inst : [continue]}
}]
foreach flop $spare_flops {
    $flop setDoNotTouch 0
}

# The kit's fanout limit of 8 binds the tree too, so the leaf clusters stay at 8 sinks. The skew bound
# keeps the builder from spending skew on timing.
# The nets above the leaves take the project's spacing rule below in place of the builder's, which
# covered half the levels.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -no_inverters -apply_ndr none
foreach gate $clock_gates {
    $gate setPlacementStatus PLACED
}

# spacing rule of the nets above the leaves, given again to the nets that later steps add
create_ndr -name clock_spacing -spacing $clock_spacing
set clock_rule [$block findNonDefaultRule clock_spacing]
proc rule_clock_nets {} {
    global clock_rule
    set ruled 0
    foreach net [clock_nets_above_leaves] {
        if {[$net getNonDefaultRule] eq "NULL"} {
            $net setNonDefaultRule $clock_rule
            incr ruled
        }
    }
    return $ruled
}
puts "clock tree: [rule_clock_nets] nets above the leaves take the spacing rule"

# Clock wires that go round a macro are far longer than their estimates, which put the tile buffer's
# branches 0.2 ns late on the routed block. The balance and the taps therefore read the tree from a
# global route, which follows every change.
route_globally

# long clock nets
# A clock net is judged on its length in the global route, which follows the detours round the macros,
# not on the span of its pins: on spare-reset a leaf whose pins spanned under the reach was routed 653 um,
# and a branch net with the spacing rule and the strongest driver was routed 1.16 mm, both over the glitch
# limit. A net routed over the reach takes the spacing rule and a sixteen-drive driver. A net above the
# leaves so long, whose driver may already be the strongest, takes a wide rule as well: with a sixteen-drive
# driver of about 440 ohms, the 1.16 mm branch net held its far end through some 1,070 ohms of wire and
# vias, so doubling the width does more than spacing, which the track pitch already gives (run record
# Crosstalk on the clock network).
proc routed_lengths {nets} {
    global build
    set file $build/reports/clock_tree_lengths.txt
    file mkdir [file dirname $file]
    report_wire_length -net [lmap net $nets {$net getName}] -global_route -file $file
    set in [open $file]
    set lengths {}
    while {[gets $in line] >= 0} {
        if {[regexp {^grt: (\S+) ([\d.]+) \d+$} $line -> name length]} {
            dict set lengths $name $length
        }
    }
    close $in
    foreach net $nets {
        if {![dict exists $lengths [$net getName]]} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "no global route length for [$net getName]"
            }
            dict set lengths [$net getName] 0.0
        }
    }
    return $lengths
}

create_ndr -name clock_wide -width $clock_wide_width -spacing $clock_wide_spacing
set wide_rule [$block findNonDefaultRule clock_wide]
set network [clock_network_nets]
set lengths [routed_lengths $network]
set above [clock_nets_above_leaves]
set long_nets 0
set widened 0
set strengthened 0
global_route -start_incremental
foreach net $network {
    if {[llength [$net getITerms]] < 2 || [dict get $lengths [$net getName]] <= $clock_net_reach} continue
    incr long_nets
    if {$net in $above} {
        $net setNonDefaultRule $wide_rule
        incr widened
    } elseif {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $clock_rule
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]] \
            && [[$driver getMaster] getName] ne "sg13g2_buf_16"} {
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        incr strengthened
    }
}
detailed_placement
global_route -end_incremental
puts "clock tree: $long_nets clock nets routed over $clock_net_reach um, $widened of them above the leaves at the wide rule, $strengthened drivers made sixteen-drive"
estimate_parasitics -global_routing

# leaf buffers
# The builder sizes the leaves for a slew aim of its own and gave most leaves of eight clock pins a
# buffer of four or eight drives. A leaf drives some 25 fF, so each goes down a size while its slew stays
# within the aim and its registers within their branch's arrivals. A cell given to the builder as the leaf
# instead made it split the clusters, with 600 more buffers.
# Leaves over the aim first go up a size, so that the ECO finds none to change.
set update {
    {global_route -start_incremental}
    {global_route -end_incremental; estimate_parasitics -global_routing}
}
lassign [size_leaves larger $clock_leaf_slew_estimate $update] enlarged held
puts "clock tree: [dict size $enlarged] leaf buffers made larger, [llength $held] over the aim held: $held"
lassign [size_leaves smaller $clock_leaf_slew_estimate $update] resized
detailed_placement
puts "clock tree: [dict size $resized] leaf buffers made smaller, [llength [lsearch -all [dict values $resized] sg13g2_buf_2]] of them to the two-drive buffer"

# branch balance
# The builder balances gated branches against each other only coarsely, which left the command
# parser's gates 0.3 ns ahead of the tile buffer's on the routed block. A buffer goes behind a gate,
# where it switches only while the gate is open, or ahead of a group of free registers on one net,
# while the mean arrival of its registers, and of those behind every gate below it, stays short of the
# latest branch by more than the tolerance, which is about half a buffer's delay. A gate with gates
# below it also drives registers of its own, which a buffer behind the gate cannot move apart from the
# inner gates: those registers are delayed in groups, as the free ones are. Left alone, the tile buffer's
# unit gate kept its own registers 0.19 ns ahead of the mean.
proc branch_loads {net} {
    set flops {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lassign [branch_loads [[$inst findITerm X] getNet]] more_flops more_gates
            lappend flops {*}$more_flops
            lappend gates {*}$more_gates
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend gates $inst
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $iterm
        }
    }
    list $flops $gates
}

proc free_groups {net} {
    set groups {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend groups {*}[free_groups [[$inst findITerm X] getNet]]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $iterm
        }
    }
    if {[llength $flops]} {
        lappend groups $flops
    }
    return $groups
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
    }
    expr {$sum / [llength $iterms]}
}

proc delay_before {pins cell x y} {
    global block
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {pin_name $iterm}] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clock_delay -net_name clknet_delay]
    lappend ::delay_cells [$block findInst [get_full_name $buffer]]
}

proc latest {gate} {
    global below means
    set latest [dict get $means $gate]
    foreach inner [dict get $below $gate] {
        set latest [expr {max($latest, [latest $inner])}]
    }
    return $latest
}

proc inside {gate} {
    global below
    set found [list $gate]
    foreach inner [dict get $below $gate] {
        lappend found {*}[inside $inner]
    }
    return $found
}

# The spare clusters' gates are balanced with the others, and their delays stand behind them, where they
# switch only once a change opens the gate.
set spare_gates [lmap inst [$block getInsts] {
    expr {[string match ${spare_prefix}*_gate [$inst getName]] ? $inst : [continue]}
}]
set balanced_gates [concat $clock_gates $spare_gates]

set port_net [[$block findBTerm clk] getNet]
set root [lindex [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set root_net [[$root findITerm X] getNet]
set delay_cells {}
for {set round 1} {$round <= 12} {incr round} {
    set below {}
    set means {}
    foreach gate $balanced_gates {
        lassign [branch_loads [[$gate findITerm GCLK] getNet]] flops gates
        dict set below $gate $gates
        dict set means $gate [expr {[llength $flops] ? [mean_arrival $flops] : 0.0}]
    }
    set groups [lmap group [free_groups $root_net] { list clk $group }]
    foreach gate $balanced_gates {
        if {[llength [dict get $below $gate]]} {
            lappend groups {*}[lmap group [free_groups [[$gate findITerm GCLK] getNet]] { list $gate $group }]
        }
    }
    if {$round == 1} {
        set target [tcl::mathfunc::max {*}[dict values $means] {*}[lmap group $groups {mean_arrival [lindex $group 1]}]]
        puts [format "clock tree: branches balanced to %.3f ns" $target]
    }

    # Gates go from the root down. A gate whose branch moved in this round waits for the next one, with
    # every gate behind it.
    set inner_gates [concat {*}[dict values $below]]
    set order [lmap gate $balanced_gates { expr {$gate in $inner_gates ? [continue] : $gate} }]
    for {set index 0} {$index < [llength $order]} {incr index} {
        lappend order {*}[dict get $below [lindex $order $index]]
    }
    set moved {}
    set inserted 0
    global_route -start_incremental
    foreach gate $order {
        if {$gate in $moved || $target - [latest $gate] <= $branch_tolerance} continue
        lassign [$gate getLocation] x y
        set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        delay_before $loads $branch_delay_cell $x $y
        lappend moved {*}[inside $gate]
        incr inserted
    }
    # Registers on one net can lie far apart, so their delay is a copy of the net's driver beside it.
    foreach entry $groups {
        lassign $entry owner group
        if {$owner in $moved || $target - [mean_arrival $group] <= $branch_tolerance} continue
        set driver [driver_of [[lindex $group 0] getNet]]
        lassign [$driver getLocation] x y
        delay_before $group [[$driver getMaster] getName] $x $y
        incr inserted
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$inserted} break
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
foreach cell $delay_cells {
    $cell setDoNotTouch 1
    [[$cell findITerm X] getNet] setDoNotTouch 1
}
puts "clock tree: [llength $delay_cells] delay buffers on early branches in [expr {$round - 1}] rounds"

read_modes_on_tree
estimate_parasitics -global_routing
puts [format "clock tree: register mean %.3f ns" [register_clock_mean]]

# memory trunks
# A trunk of buffers runs from the clock port down the centre and along each memory pair's channel, and
# ends in a ladder of buffers beside the pair's clock pins, from which each memory's tap buffer takes
# the stage that lands nearest the lead. The tree carries no memory load. Taps hung on branches of the
# tree drove wires of up to 1,300 um, which made every register behind those branches late.
lassign [$root getLocation] root_x root_y
set trunk_master [[ord::get_db] findMaster $memory_trunk_cell]
set tap_master [[ord::get_db] findMaster $memory_clock_buffer]
set ladder_master [[ord::get_db] findMaster $memory_ladder_cell]
set trunk_cells {}
set trunk_nets {}
# An instance and a net of one name confuse sign-off's reading of the parasitics, so nets take the
# prefix clknet_.
proc trunk_cell {master name x y input} {
    global block trunk_cells trunk_nets
    set cell [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $net
    $cell setLocation [expr {round($x)}] [expr {round($y)}]
    $cell setPlacementStatus PLACED
    lappend trunk_cells $cell
    lappend trunk_nets $net
    return $net
}
global_route -start_incremental
set trunk_root [trunk_cell $trunk_master memory_clock_root [expr {$root_x + 5 * $dbu}] $root_y $port_net]

set pairs {}
set unpaired [lmap iterm $memory_clock_pins { $iterm getInst }]
while {[llength $unpaired]} {
    set first [lindex $unpaired 0]
    set unpaired [lrange $unpaired 1 end]
    set first_box [[$first findITerm A_CLK] getBBox]
    set partner ""
    foreach other $unpaired {
        set box [[$other findITerm A_CLK] getBBox]
        if {abs([$box xCenter] - [$first_box xCenter]) + abs([$box yCenter] - [$first_box yCenter]) < 300 * $dbu} {
            set partner $other
        }
    }
    set pair [list $first]
    if {$partner ne ""} {
        lappend pair $partner
        set unpaired [lsearch -all -inline -not -exact $unpaired $partner]
    }
    lappend pairs $pair
}

set ladder_pitch [expr {3 * $dbu}]
foreach pair $pairs {
    set pin_x [[[[lindex $pair 0] findITerm A_CLK] getBBox] xCenter]
    set channel_y [expr {[tcl::mathop::+ {*}[lmap memory $pair { [[$memory findITerm A_CLK] getBBox] yCenter }]] / [llength $pair]}]
    set toward [expr {$root_x > $pin_x ? 1 : -1}]
    set prefix [string map {. _} [[lindex $pair 0] getName]]
    set ladder_x [expr {$pin_x + $toward * (15 * $dbu + ($memory_ladder_stages - 1) * $ladder_pitch)}]

    # trunk buffers along the centre, then the channel
    set length [expr {abs($root_y - $channel_y) + abs($root_x - $ladder_x)}]
    set net $trunk_root
    set count [expr {int(ceil(double($length) / ($memory_trunk_step * $dbu)))}]
    for {set index 1} {$index < $count} {incr index} {
        set along [expr {double($length) * $index / $count}]
        set down [expr {abs($root_y - $channel_y)}]
        if {$along <= $down} {
            set x $root_x
            set y [expr {$root_y + ($channel_y > $root_y ? $along : -$along)}]
        } else {
            set x [expr {$root_x + ($ladder_x > $root_x ? 1 : -1) * ($along - $down)}]
            set y $channel_y
        }
        set net [trunk_cell $trunk_master ${prefix}_trunk_$index $x $y $net]
    }

    # ladder from the trunk's end towards the clock pins
    for {set index 0} {$index < $memory_ladder_stages} {incr index} {
        set net [trunk_cell $ladder_master ${prefix}_ladder_$index \
            [expr {$ladder_x - $toward * $index * $ladder_pitch}] $channel_y $net]
    }

    # one tap buffer beside each clock pin, first on the ladder's middle stage
    set middle [[[$block findInst ${prefix}_ladder_[expr {$memory_ladder_stages / 2}]] findITerm X] getNet]
    foreach memory $pair {
        set iterm [$memory findITerm A_CLK]
        set box [$iterm getBBox]
        set name [string map {. _} [$memory getName]]
        set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap_[expr {$memory_ladder_stages / 2}]]
        set tap_net [odb::dbNet_create $block ${name}_clock]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $middle
        [$tap findITerm X] connect $tap_net
        $iterm connect $tap_net
        set step [expr {round(($halo_pin_edge + 2.0) * $dbu)}]
        set tap_y [expr {[$memory getOrient] eq "R0" ? [$box yMin] - $step : [$box yMax] + $step}]
        $tap setLocation [expr {[$box xCenter] - [$tap_master getWidth] / 2}] $tap_y
        $tap setPlacementStatus PLACED
        lappend trunk_cells $tap
        lappend trunk_nets $tap_net
    }
    puts "clock tree: [llength $pair] memories on a trunk of $count buffers and a ladder of $memory_ladder_stages"
}
detailed_placement
global_route -end_incremental
foreach cell $trunk_cells {
    $cell setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}
# The second pass sees the load of the moved taps.
foreach pass {1 2} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    retune_memory_taps
    global_route -end_incremental
}
puts "clock tree: [rule_clock_nets] more nets above the leaves take the spacing rule"
estimate_parasitics -global_routing
set leaf_mean [register_clock_mean]
foreach iterm $memory_clock_pins {
    set name [[$iterm getInst] getName]
    set landed [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "clock tree: %s clock at %.3f ns, %.3f ns ahead of the leaves" $name $landed [expr {$leaf_mean - $landed}]]
}
global_connect

foreach flop $spare_flops {
    $flop setDoNotTouch 1
}
puts "clock tree: [llength $spare_flops] spare flops behind [llength $spare_gates] cluster gates on the register tree"

# clock nets routed over the reach as the stage leaves them, for comparison with the routed block
foreach {name length} [routed_lengths [clock_network_nets]] {
    if {$length > $clock_net_reach} {
        set net [$block findNet $name]
        set rule [$net getNonDefaultRule]
        puts [format "clock tree: %s routed %.0f um, rule %s, driver %s" $name $length \
            [expr {$rule eq "NULL" ? "none" : [$rule getName]}] [expr {[driver_of $net] eq "" ? "port" : [[[driver_of $net] getMaster] getName]}]]
    }
}

set reports $build/reports
file mkdir $reports

# register clock arrivals on this stage's estimates at the slow corner, for comparison with the extraction
set out [open $reports/clock_tree_arrivals.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [string match RM_* $ref] || $ref eq "sg13g2_slgcp_1"} continue
    puts $out [format "%s %.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
close $out

report_cts > $reports/clock_tree_cts.rpt
report_clock_skew > $reports/clock_tree_skew.rpt
report_clock_latency > $reports/clock_tree_latency.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "clock tree: $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}

save_stage 7_clock_tree
