source [file dirname [info script]]/common.tcl

load_stage 5_scan_stitch

# reset branch of the output registers
# The reset is applied just after a clock edge and clears the registers that drive the output ports
# through their clear pins, so it must reach them within the output budgets. Those registers get a
# branch of their own, a tree along the south band, while the other registers stay on the main reset
# net, which only has to meet recovery.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [output_reset $block] reset_net output_registers
set reset_pins [lmap register $output_registers {
    list [lindex [$register getLocation] 0] [$register getLocation] [$register findITerm RESET_B]
}]
set bypass [driver_of $reset_net]

# Each level takes the loads in x order, eight to a buffer placed at their centre, up to one root
# buffer. A buffer for the other registers then takes the main net, so the bypass drives only the two
# roots. The branch stays out of this and every later repair, which would rebuild it as a chain of
# repeaters and lose 1.3 ns on it.
set branch_cells {}
set branch_nets {}
proc buffer_loads {loads name cell} {
    global block dbu branch_cells branch_nets
    set x 0
    set y 0
    foreach load $loads {
        lassign [lindex $load 1] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {round(double($x) / [llength $loads])}]
    set y [expr {round(double($y) / [llength $loads]) + 10 * $dbu}]
    lassign [outside_blockages $x $y] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $loads {pin_name [lindex $load 2]}] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend branch_cells $buffer
    lappend branch_nets [[$buffer findITerm X] getNet]
    return [list $x [list $x $y] [$buffer findITerm A]]
}

# A buffer whose loads surround a macro would land on it: it goes to the nearest edge of the macro's
# placement blockage instead.
proc outside_blockages {x y} {
    global block dbu
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set step [expr {2 * $dbu}]
        set exits [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $step}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $step}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $step}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $step}]]]
        lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
    return [list $x $y]
}

set level 0
set cell sg13g2_buf_8
set loads [lsort -integer -index 0 $reset_pins]
while {[llength $loads] > 1} {
    set next {}
    for {set first_load 0} {$first_load < [llength $loads]} {incr first_load 8} {
        lappend next [buffer_loads [lrange $loads $first_load [expr {$first_load + 7}]] reset_ports_$level $cell]
    }
    set loads $next
    set cell sg13g2_buf_16
    incr level
}
set branch_root [lindex $loads 0 2]

set main_pins {}
foreach iterm [$reset_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $branch_root} {
        lappend main_pins [pin_name $iterm]
    }
}
lassign [$bypass getLocation] bypass_x bypass_y
set main_root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $main_pins \
    -location [list [expr {double($bypass_x) / $dbu}] [expr {double($bypass_y) / $dbu + 5}]] \
    -buffer_name reset_main -net_name reset_main]
set main_root [$block findInst [get_full_name $main_root]]
lappend branch_cells $main_root
lappend branch_nets $reset_net
puts "placed: [llength $reset_pins] output registers on a reset branch of $level levels"

# reset tree of the other registers
# The rest of the clear pins hang on a planned tree under reset_main. Each level splits its loads at
# the median of their longer side until a group holds eight, the kit's fanout limit, and puts a buffer
# at each group's centre, so the depth follows the log of the fanout. Like the branch, the tree stays
# out of every repair.
proc split_loads {loads} {
    if {[llength $loads] <= 8} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1 0}]
    set ys [lmap load $loads {lindex $load 1 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [list 1 [expr {$wide ? 0 : 1}]] $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set first [expr {8 * ($groups / 2)}]
    concat [split_loads [lrange $sorted 0 [expr {$first - 1}]]] [split_loads [lrange $sorted $first end]]
}

set main_net [[$main_root findITerm X] getNet]
set loads {}
foreach iterm [$main_net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        lappend loads [list $x [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]] $iterm]
    }
}
set main_loads [llength $loads]
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_level 0
while {[llength $loads] > 8} {
    set cell [lindex $tree_cells [expr {min($tree_level, [llength $tree_cells] - 1)}]]
    set loads [lmap group [split_loads $loads] {buffer_loads $group reset_tree_$tree_level $cell}]
    incr tree_level
}
lappend branch_nets $main_net
puts "placed: $main_loads other reset loads on a tree of $tree_level levels under reset_main"

set_dont_touch [get_cells [lmap cell $branch_cells {$cell getName}]]
set_dont_touch [get_nets [lmap net $branch_nets {$net getName}]]

# spacing of the long reset nets
# The nets between the reset buffers run hundreds of microns beside switching signals, and coupling on
# them could pulse the clear pins. They are routed at twice the spacing. Most last nets to the clear
# pins are short; one whose pins span more than reset_net_reach um takes the rule too, and an
# eight-drive driver: on run spare-final a four-drive net of 740 um coupled 0.211 of the supply into a
# clear pin (run record Release 1.4).
set reset_net_reach 300.0
set strong_driver [[ord::get_db] findMaster sg13g2_buf_8]
create_ndr -name reset_spacing -spacing *2
set spaced 0
set long_nets 0
foreach net $branch_nets {
    set clear_pins [lmap iterm [$net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $iterm : [continue]}
    }]
    if {[llength $clear_pins] == 0} {
        assign_ndr -ndr reset_spacing -net [$net getName]
        incr spaced
        continue
    }
    if {[span $net] > $reset_net_reach * $dbu} {
        assign_ndr -ndr reset_spacing -net [$net getName]
        set driver [driver_of $net]
        if {[[$driver getMaster] getWidth] < [$strong_driver getWidth]} {
            $driver setDoNotTouch 0
            $driver swapMaster $strong_driver
            $driver setDoNotTouch 1
        }
        incr spaced
        incr long_nets
    }
}
puts "placed: $spaced reset nets at twice the spacing, $long_nets of them to clear pins over $reset_net_reach um"

# port buffers
# buffer_ports leaves out the inputs under case analysis, which get theirs by hand.
buffer_ports
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set pin [[$block findBTerm $port] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell sg13g2_buf_1 \
        -buffer_name ${port}_port -net_name ${port}_buffered \
        -location [list [expr {double([$pin xCenter]) / $dbu}] [expr {double([$pin yMin]) / $dbu - 10}]]
}

# design rules and legal rows
# The repair also builds the buffer trees of scan_en and the reset.
estimate_parasitics -placement
repair_design

# tie cells of the memories
# The repair gives every tied memory pin a tie cell of its own, over a thousand in all. The pins of one
# memory that one tie level holds share a cell, eight at most, the fanout limit, in their order along the
# memory's edge, and the cell stands at their centre. Each shared net is kept from later repairs, which
# would split it again.
set merged 0
set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach memory $memories {
    set tied {}
    foreach iterm [$memory getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} continue
        set tie [driver_of $net]
        if {$tie eq "" || ![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
        set box [$iterm getBBox]
        dict lappend tied [[$tie getMaster] getName] [list [$box xCenter] [$box yCenter] $iterm $tie]
    }
    dict for {level pins} $tied {
        set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set group [lrange $pins $first [expr {$first + 7}]]
            lassign [lindex $group 0] - - - keep
            set keep_net [[$keep findITerm [expr {$level eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign $pin x y iterm tie
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                if {$tie eq $keep} continue
                set net [$iterm getNet]
                $iterm disconnect
                $iterm connect $keep_net
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $net
                incr merged
            }
            set_dont_touch [get_nets [$keep_net getName]]
            set master [$keep getMaster]
            $keep setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
                [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        }
    }
}
puts "placed: $merged memory tie cells merged into their neighbours"

source [file dirname [info script]]/spares.tcl

detailed_placement
check_placement -verbose

# placed timing at the slow corner, ideal clock
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/placed_summary.rpt
report_tns -digits 3 >> $reports/placed_summary.rpt
report_worst_slack -min -digits 3 >> $reports/placed_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 3 > $reports/placed_setup_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area >> $reports/placed_summary.rpt
puts [exec cat $reports/placed_summary.rpt]

save_stage 6_placed
write_verilog $build/6_placed.v
