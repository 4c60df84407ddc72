source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_taps.tcl

set clock_tree_built 1
load_scenes 12_detailed_route
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# timing on extracted wires
set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics
write_spef $build/13_eco_before.spef
read_extracted $build/13_eco_before.spef
report_stage 13_eco_before
proc misses {} {
    set missed 0
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -scenes $scene -format slack_only
            }
            foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[\d.]+)$} $text] {
                if {$slack < 0} {
                    incr missed
                }
            }
        }
    }
    return $missed
}
proc router_markers {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set in [open $report]
    set count [regexp -all -line {^violation type:} [read $in]]
    close $in
    return $count
}
proc limit_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    regexp -all -line {VIOLATED} $text
}
proc port_reference {} {
    with_output_to_variable text {
        report_checks -path_delay min -from [all_inputs -no_clocks] -scenes func_fast -format full_clock_expanded \
            -digits 3
    }
    if {![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> slack]} {
        set slack none
    }
    set reference [at_mean_arrival clk]
    set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference end]] : "none"}]
    return "$pin, worst input hold $slack ns at the fast corner"
}
set markers [router_markers $reports/13_eco_drc_before.rpt]
puts "eco: [misses] missed checks, [limit_violators] limit violations, $markers router markers before"
puts "eco: port reference [port_reference]"

# clock network
# Clock cells and registers are fixed, the clock cells kept from every repair, and both compared with
# their snapshot after each change; on spare-reset the repair moved clock buffers and 99 registers, and
# nine nets above the leaves and 54 leaves were routed again.
set clock_nets [clock_nets_above_leaves]
set clock_before [clock_snapshot]
foreach cell [clock_cells] {
    $cell setDoNotTouch 1
}
foreach cell [concat [clock_cells] [clock_sinks]] {
    $cell setPlacementStatus FIRM
}
puts "eco: [dict size $clock_before] clock cells and registers fixed"

proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
            [lmap iterm [$inst getITerms] { $iterm getNet }]]
    }
    return $cells
}

# Every net whose pins were added, removed or moved loses its wires and is routed again; the rest stays.
# New diodes and the nets that the antenna repair changes are logged one by one.
proc route_again {before tag} {
    global reports clock_nets antenna_margin dont_use_cells
    set block [ord::get_db_block]
    set touched {}
    set present {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set now [list [$inst getLocation] [[$inst getMaster] getName] [lmap iterm [$inst getITerms] { $iterm getNet }]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [$iterm getNet] 1
                }
            }
        }
    }
    dict for {name was} $before {
        if {![dict exists $present $name]} {
            foreach net [lindex $was 2] {
                if {$net ne "NULL" && ![catch {$net getName}]} {
                    dict set touched $net 1
                }
            }
        }
    }
    set rerouted 0
    foreach net [dict keys $touched] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {$net in $clock_nets} {
            puts "eco: clock net above the leaves routed again: [$net getName]"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    set added [llength [lmap name [dict keys $present] { expr {[dict exists $before $name] ? [continue] : $name} }]]
    puts "eco: $tag: $added new cells, $rerouted nets routed again"
    global_route -end_incremental
    if {!$rerouted} {
        return
    }
    detailed_route -output_drc $reports/13_eco_drc_$tag.rpt -verbose 1

    # antennas on the detailed routes, with the antenna stage's margin
    set wires {}
    foreach net [$block getNets] {
        if {[set wire [$net getWire]] ne "NULL"} {
            dict set wires [$net getName] [$wire getLength]
        }
    }
    set diodes_before [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" ? [$inst getName] : [continue]} }]
    set_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_antennanp]
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    set_dont_use $dont_use_cells
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [$inst getName] in $diodes_before} continue
        puts "eco: $tag: antenna diode [$inst getName] on [[[$inst findITerm A] getNet] getName]"
        incr diodes
    }
    set bridged 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        if {[dict exists $wires [$net getName]] && [dict get $wires [$net getName]] != $length} {
            puts "eco: $tag: antenna repair changed the wires of [$net getName]"
            incr bridged
        }
    }
    puts "eco: $tag: $diodes antenna diodes added, wires of $bridged nets changed by the antenna repair"
    if {$diodes || $bridged} {
        check_placement -verbose
        detailed_route -output_drc $reports/13_eco_drc_${tag}_antennas.rpt -verbose 1
    }
}

# Plain fill makes way for the repair. The decap cells stay in place, so that no routed wire meets their
# Metal1, and one that a new or changed cell would stand on is taken out and logged.
proc remove_fill {} {
    global fill_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
}
proc clear_decaps {before tag} {
    set block [ord::get_db_block]
    set rows {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_decap_* $master] || [string match sg13g2_fill_* $master]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]
                && [lindex [dict get $before $name] 1] eq $master} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
    set removed 0
    set lost 0.0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_decap_* $master]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach cell [dict get $rows [$box yMin]] {
            lassign $cell x0 x1 name
            if {$x0 < [$box xMax] && [$box xMin] < $x1} {
                set capacitance [dict get $::decap_cells $master]
                puts [format "eco: %s: decap cell %s (%.2f fF) makes way for %s" $tag [$inst getName] \
                    [expr {$capacitance * 1e15}] $name]
                odb::dbInst_destroy $inst
                set lost [expr {$lost + $capacitance}]
                incr removed
                break
            }
        }
    }
    puts [format "eco: %s: %d decap cells taken out, %.2f fF of decoupling lost" $tag $removed [expr {$lost * 1e15}]]
}

# repair on extracted wires
# The limits keep their margins here too: sign-off's extraction reads long nets slower still.
set before [snapshot]
remove_fill
global_route -start_incremental
repair_after_tree
clear_decaps $before repair
detailed_placement
check_clock_network $clock_before repair
route_again $before repair

# hold on the final extraction
# The constraints are read again on the extraction of the repaired routes, so that the port delays count
# from the reference pin that sign-off picks on the same wires, and hold is repaired once more.
extract_parasitics
write_spef $build/13_eco_routed.spef
read_extracted $build/13_eco_routed.spef
puts "eco: port reference [port_reference]"
set before [snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
clear_decaps $before hold
detailed_placement
check_clock_network $clock_before hold
route_again $before hold

filler_placement $fill_cells
global_connect
check_clock_network $clock_before final
extract_parasitics
write_spef $build/13_eco_after.spef
read_extracted $build/13_eco_after.spef

set markers [router_markers $reports/13_eco_drc_after.rpt]
puts "eco: [misses] missed checks, [limit_violators] limit violations, $markers router markers after"
puts "eco: port reference [port_reference]"
puts "eco: [check_antennas -report_file $reports/13_eco_antennas.rpt] antenna violations"
report_stage 13_eco
save_stage 13_eco
