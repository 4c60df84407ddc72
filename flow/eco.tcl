source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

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
set markers [router_markers $reports/13_eco_drc_before.rpt]
puts "eco: [misses] missed checks, [limit_violators] limit violations, $markers router markers before"

# repair on extracted wires
# The limits keep their margins here too: sign-off's extraction reads long nets slower still. Every net
# whose pins were added, removed or moved loses its wires and is routed again; the rest stays.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
        [lmap iterm [$inst getITerms] { $iterm getNet }]]
}
remove_fillers
global_route -start_incremental
source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/clock_rehook.tcl
puts "eco: [rehook_late_subtrees] late clock subtrees hung from earlier buffers"
puts "eco: [enlarge_slow_leaves] leaf buffers made larger for the slew at their clock pins"
repair_after_tree
detailed_placement
retune_memory_taps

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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: [llength [lmap name [dict keys $present] { expr {[dict exists $before $name] ? [continue] : $name} }]] new cells, $rerouted nets routed again"
global_route -end_incremental
if {$rerouted} {
    detailed_route -output_drc $reports/13_eco_drc.rpt -verbose 1
}

# antennas on the detailed routes
# The nets routed again here had no margin under the antenna ratios, and sign-off's reading of the
# routes put one memory address net 1% over its ratio where the router's put it under. Nets within the
# margin get a bridge or a diode, and the router then cleans up after them.
set_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_antennanp]
set cured [repair_antennas sg13g2_antennanp -ratio_margin $eco_antenna_margin]
puts "eco: [expr {[string is integer -strict $cured] ? $cured : [llength $cured]}] antenna diodes added on detailed routes"
check_placement -verbose
detailed_route -output_drc $reports/13_eco_drc_antennas.rpt -verbose 1
set_dont_use $dont_use_cells
filler_placement $fill_cells
global_connect
extract_parasitics
write_spef $build/13_eco_after.spef
read_extracted $build/13_eco_after.spef

set markers [router_markers $reports/13_eco_drc_after.rpt]
puts "eco: [misses] missed checks, [limit_violators] limit violations, $markers router markers after"
puts "eco: [check_antennas -report_file $reports/13_eco_antennas.rpt] antenna violations"
report_stage 13_eco
save_stage 13_eco
