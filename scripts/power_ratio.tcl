set def $::env(MEASURE_DEF)
set spef $::env(MEASURE_SPEF)
set runs {workload idle quarter}
set scratch $::env(MEASURE_SCRATCH)
foreach run $runs {
    dict set dumps $run $::env(MEASURE_VCD_[string toupper $run])
}
set limits {idle 0.15 quarter 0.40}
set least_annotated 0.95
set scope power_bench/bench/dut

proc fail {message} {
    puts "FAIL power_ratio: $message"
    exit 1
}

# layout at the typical corner
source [file dirname [info script]]/measure_layout.tcl
set parasitics [read_measured_layout $def $spef $::env(MEASURE_SDC) [dict values $dumps]]
set period [get_property [get_clocks clk] period]

# area, without fill and decap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "power at the typical corner, layout $def"
puts "parasitics: $parasitics"
puts [format "area: standard cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# activity and power of each run
proc group_power {report group} {
    if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $report -> body]} {
        fail "no $group group in the power report"
    }
    set values {}
    foreach field {internal switching leakage total} {
        if {![regexp "\"$field\": (\[-+0-9.eE\]+)" $body -> value]} {
            fail "no $field power of $group in the power report"
        }
        dict set values $field $value
    }
    return $values
}

# The dump covers its window and no more: its first and last time steps bound it.
proc dump_window {path} {
    set file [open $path]
    set header ""
    while {[gets $file line] >= 0 && ![string match #* $line]} {
        append header $line " "
    }
    set units {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6}
    if {![regexp {\$timescale\s+(\d+)\s*([munpf]?s)\s} $header -> count unit] || ![string match #* $line]} {
        close $file
        fail "$path has no timescale or no time step"
    }
    set scale [expr {$count * [dict get $units $unit]}]
    set start [string range $line 1 end]
    seek $file [expr {max(0, [file size $path] - 4096)}]
    set tail [read $file]
    close $file
    set steps [regexp -all -inline -line {^#(\d+)\s*$} $tail]
    if {![llength $steps] || ![string is wideinteger -strict $start]} {
        fail "$path has no time steps that can be read"
    }
    return [list [expr {$start * $scale}] [expr {[lindex $steps end] * $scale}]]
}

# clock network
# Each clock gate and the buffers behind it, up to the next gates, form a group; the buffers between
# the clock port and the gates form the trunk.
proc clock_loads {net group} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set name [string map {\\ {}} [get_full_name $cell]]
        set ref [get_property $cell ref_name]
        if {[string match sg13g2_slgcp_* $ref] && ![dict exists $::clock_group $name]} {
            set gate [regsub {\.u_cg$} $name {}]
            dict set ::clock_group $name $gate
            clock_loads [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] $gate
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $ref] && ![dict exists $::clock_group $name]} {
            dict set ::clock_group $name $group
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                clock_loads [get_nets -of_objects $output] $group
            }
        }
    }
}
set clock_group [dict create]
clock_loads [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]] "trunk from clk"

file mkdir $scratch
set units [dict create]
set clocks [dict create]
set highest [dict create]
set pins [get_pins -hierarchical *]
foreach run $runs {
    set dump [dict get $dumps $run]
    lassign [dump_window $dump] start end
    if {$end <= $start} {
        fail "$dump spans no time"
    }
    dict set windows $run [list $start $end]

    foreach pin $pins {
        sta::unset_power_pin_activity $pin
    }
    read_vcd -scope $scope $dump
    report_activity_annotation > $scratch/$run.annotation
    set counts [read [set file [open $scratch/$run.annotation]]]
    close $file
    set annotated 0
    set all 0
    foreach {origin count} $counts {
        if {![string is integer -strict $count]} {
            fail "cannot read the activity annotation of $run: $counts"
        }
        incr all $count
        if {$origin eq "vcd"} {
            incr annotated $count
        }
    }
    set covered [expr {$all ? double($annotated) / $all : 0.0}]
    dict set coverage $run $covered

    report_power -format json -digits 6 > $scratch/$run.power.json
    set report [read [set file [open $scratch/$run.power.json]]]
    close $file
    foreach group {Sequential Combinational Clock Macro Total} {
        dict set power $run $group [group_power $report $group]
    }

    # power by unit, from each instance's
    report_power -instances [get_cells *] > $scratch/$run.instances
    set file [open $scratch/$run.instances]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name]
                || ![string is double -strict $total]} continue
        set name [string map {\\ {}} $name]
        set unit [expr {[string match *.u_sram $name] ? "macros" : [lindex [split $name .] 0]}]
        if {[dict exists $clock_group $name]} {
            set unit "clock network"
            set group [dict get $clock_group $name]
            set sum [expr {[dict exists $clocks $group $run] ? [dict get $clocks $group $run] : 0.0}]
            dict set clocks $group $run [expr {$sum + 1e3 * $total}]
        } elseif {$unit eq $name} {
            set unit "no unit name"
        }
        set sum [expr {[dict exists $units $unit $run] ? [dict get $units $unit $run] : 0.0}]
        dict set units $unit $run [expr {$sum + 1e3 * $total}]
        if {$unit ne "macros"} {
            dict lappend highest $run [list [expr {1e3 * $total}] $name]
        }
    }
    close $file
}

# figures
proc mw {run group field} {
    expr {1e3 * [dict get $::power $run $group $field]}
}
proc cells_mw {run {field total}} {
    expr {[mw $run Total $field] - [mw $run Macro $field]}
}

puts ""
puts [format "%-9s %-20s %6s %9s %9s %9s %9s %11s %9s %9s %9s" run "window ns" cycles "internal" "switching" \
    "leakage" "cells mW" "sequential" "combin." "clock" "macros mW"]
foreach run $runs {
    lassign [dict get $windows $run] start end
    puts [format "%-9s %-20s %6.0f %9.3f %9.3f %9.4f %9.3f %11.3f %9.3f %9.3f %9.3f" $run \
        [format "%.1f-%.1f" $start $end] [expr {($end - $start) / $period}] \
        [cells_mw $run internal] [cells_mw $run switching] [cells_mw $run leakage] [cells_mw $run] \
        [mw $run Sequential total] [mw $run Combinational total] [mw $run Clock total] [mw $run Macro total]]
}
puts "(standard cells only in internal, switching, leakage and cells mW; activity of the pins, read from the simulation:\
    [join [lmap run $runs { format "%s %.1f%%" $run [expr {100 * [dict get $coverage $run]}] }] {, }])"

puts "\npower by unit, mW:"
puts [format "    %-16s %9s %9s %9s" unit {*}$runs]
foreach unit [lsort -command {apply {{a b} {
        expr {[dict get $::units $b workload] > [dict get $::units $a workload] ? 1 : -1}
    }}} [dict keys $units]] {
    puts [format "    %-16s %9.3f %9.3f %9.3f" $unit {*}[lmap run $runs {
        expr {[dict exists $units $unit $run] ? [dict get $units $unit $run] : 0.0}
    }]]
}

puts "\nclock network by gate, the gate and the buffers behind it, mW (the first 12 by the quarter run):"
puts [format "    %-34s %9s %9s %9s" gate {*}$runs]
foreach group [lrange [lsort -command {apply {{a b} {
        expr {[dict get $::clocks $b quarter] > [dict get $::clocks $a quarter] ? 1 : -1}
    }}} [dict keys $clocks]] 0 11] {
    puts [format "    %-34s %9.3f %9.3f %9.3f" $group {*}[lmap run $runs {
        expr {[dict exists $clocks $group $run] ? [dict get $clocks $group $run] : 0.0}
    }]]
}

set problems {}
foreach run $runs {
    if {[dict get $coverage $run] < $least_annotated} {
        lappend problems [format "the %s run gives the activity of %.1f%% of the pins, less than %.0f%%" $run \
            [expr {100 * [dict get $coverage $run]}] [expr {100 * $least_annotated}]]
    }
}
if {[cells_mw workload] <= 0.0} {
    lappend problems "no standard-cell power in the workload run"
}
set ratios {}
foreach {run limit} $limits {
    set ratio [expr {[cells_mw workload] > 0.0 ? [cells_mw $run] / [cells_mw workload] : 1.0}]
    puts [format "%s / workload: %.1f%% (limit %.0f%%)" $run [expr {100 * $ratio}] [expr {100 * $limit}]]
    lappend ratios [format "%s %.1f%%" $run [expr {100 * $ratio}]]
    if {$ratio > $limit} {
        lappend problems [format "%s at %.1f%% of workload, limit %.0f%%" $run [expr {100 * $ratio}] [expr {100 * $limit}]]
        puts "highest-power instances of the $run run, mW:"
        foreach entry [lrange [lsort -real -decreasing -index 0 [dict get $highest $run]] 0 7] {
            puts [format "    %8.4f %s" {*}$entry]
        }
    }
}
set basis [expr {$spef eq "" ? "estimate without SPEF, $def" : "extracted parasitics, $def"}]
if {[llength $problems]} {
    fail "[join $problems {; }] ($basis)"
}
puts "PASS power_ratio: [join $ratios { and }] of workload standard-cell power ($basis)"
