set def $::env(MEASURE_DEF)
set spef $::env(MEASURE_SPEF)
set output $::env(VIEWS_POWER_FIGURES)
set runs {workload idle quarter}
foreach run $runs {
    dict set dumps $run $::env(MEASURE_VCD_[string toupper $run])
}
set least_annotated 0.95
set scope power_bench/bench/dut

proc fail {message} {
    puts "FAIL views_power: $message"
    exit 1
}

# layout at the corner of MEASURE_LIBS
source [file dirname [info script]]/measure_layout.tcl
set parasitics [read_measured_layout $def $spef $::env(MEASURE_SDC) [dict values $dumps]]
puts "power of $def at [lindex $::env(MEASURE_LIBS) 0], parasitics $parasitics"

# power groups of each run, in mW
set out [open $output w]
puts $out "run\tgroup\tinternal\tswitching\tleakage\ttotal"
set pins [get_pins -hierarchical *]
foreach run $runs {
    foreach pin $pins {
        sta::unset_power_pin_activity $pin
    }
    read_vcd -scope $scope [dict get $dumps $run]

    # Every pin must take its activity from the run, as in the power ratios.
    with_output_to_variable counts { report_activity_annotation }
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
    if {!$all || double($annotated) / $all < $least_annotated} {
        fail "the $run run gives the activity of $annotated of $all pins"
    }

    with_output_to_variable report { report_power -format json -digits 6 }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $report -> body]} {
            fail "no $group group in the power report of $run"
        }
        set values {}
        foreach field {internal switching leakage total} {
            if {![regexp "\"$field\": (\[-+0-9.eE\]+)" $body -> value]} {
                fail "no $field power of $group in the power report of $run"
            }
            lappend values [format %.6f [expr {1e3 * $value}]]
        }
        puts $out [join [concat $run $group $values] \t]
    }
    puts [format "%s: %d of %d pins annotated" $run $annotated $all]
}
close $out
puts "PASS views_power: $output"
