source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

load_scenes 6_placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# memory clock pins
# The memories are clocked ahead of the register leaves, which gains their read paths the lead and covers
# most of their input hold. Their clock pins leave the clock net now, so that the tree is balanced over the
# registers alone, and are hung from an earlier point of the tree afterwards.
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

# The kit's fanout limit of 8 binds the tree too, so the leaf clusters stay at 8 sinks. The skew bound
# keeps the builder from spending skew on timing.
set_cts_config -sink_clustering_size 8
clock_tree_synthesis -sink_clustering_size 8 -max_skew $clock_max_skew -no_inverters
read_modes_on_tree
estimate_parasitics -placement

# register leaves
# Clock gates are no leaves; a pin that no clock reaches in this mode has no arrival.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}
set leaf_sum 0.0
set leaves 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
    set arrival [late_arrival $pin]
    if {![string is double -strict $arrival] || $arrival < 0} continue
    set leaf_sum [expr {$leaf_sum + $arrival}]
    incr leaves
}
set leaf_mean [expr {$leaf_sum / $leaves}]
puts [format "clock tree: %d register leaves, mean late arrival %.3f ns" $leaves $leaf_mean]

# memory taps
# Each memory gets a clock buffer beside its clock pin, driven from the tree net whose arrival, with
# that buffer and its wire, lands nearest the lead ahead of the leaves.
set tap_master [[ord::get_db] findMaster $memory_clock_buffer]
# Only buffers on the free clock, ahead of every clock gate, may feed a memory.
proc on_free_clock {net} {
    while 1 {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
}
set tree_drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![on_free_clock $net]} continue
    lassign [$inst getLocation] x y
    set arrival [late_arrival [get_pins [$inst getName]/X]]
    if {[string is double -strict $arrival] && $arrival >= 0} {
        lappend tree_drivers [list $net $arrival $x $y]
    }
}
puts "clock tree: [llength $tree_drivers] tree buffers to tap from"

# Each tap tries the few tree nets whose arrival, with an estimate of the tap buffer and its wire,
# lands nearest the lead, and keeps the one that the timer puts nearest.
set target [expr {$leaf_mean - $memory_clock_lead}]
set taps {}
foreach iterm $memory_clock_pins {
    set name [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set tap [odb::dbInst_create $block $tap_master "[string map {. _} $name]_clock_tap"]
    set tap_net [odb::dbNet_create $block "[string map {. _} $name]_clock"]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    $iterm connect $tap_net
    set step [expr {round(($halo_pin_edge + 2.0) * $dbu)}]
    set tap_y [expr {[[$iterm getInst] getOrient] eq "R0" ? [$box yMin] - $step : [$box yMax] + $step}]
    $tap setLocation [expr {[$box xCenter] - [$tap_master getWidth] / 2}] $tap_y
    $tap setPlacementStatus PLACED
    dict set taps $name [list $iterm $tap]
}
detailed_placement

# A second sweep sees the load of the other taps.
foreach sweep {1 2} {
dict for {name entry} $taps {
    lassign $entry iterm tap
    lassign [$tap getLocation] tap_x tap_y
    set ranked {}
    foreach driver $tree_drivers {
        lassign $driver net arrival x y
        set reach [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($dbu)}]
        set landing [expr {$arrival + $memory_tap_delay + $reach * $memory_tap_delay_per_um}]
        lappend ranked [list [expr {abs($landing - $target)}] $net]
    }
    set input [$tap findITerm A]
    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$memory_tap_trials - 1}]] {
        set net [lindex $candidate 1]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set landed [late_arrival [get_pins $name/A_CLK]]
        if {$best eq "" || abs($landed - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $landed]
        }
    }
    lassign $best net landed
    $input disconnect
    $input connect $net
    puts [format "clock tree: sweep %d, %s taps %s" $sweep $name [$net getName]]
}
}
estimate_parasitics -placement
dict for {name entry} $taps {
    set landed [late_arrival [get_pins $name/A_CLK]]
    puts [format "clock tree: %s clock at %.3f ns, %.3f ns ahead of the leaves" $name $landed [expr {$leaf_mean - $landed}]]
}
dict for {name entry} $taps {
    [lindex $entry 1] setDoNotTouch 1
}
global_connect

set reports $build/reports
file mkdir $reports
report_cts > $reports/clock_tree_cts.rpt
report_clock_skew > $reports/clock_tree_skew.rpt
report_clock_latency > $reports/clock_tree_latency.rpt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "clock tree: $scene"
    report_checks -path_delay min_max -scenes $scene -format slack_only
}

save_stage 7_clock_tree
