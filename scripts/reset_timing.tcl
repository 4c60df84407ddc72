set def $::env(MEASURE_DEF)
set spef $::env(MEASURE_SPEF)
set corner $::env(MEASURE_CORNER)
set sdc $::env(MEASURE_SDC)
set least_ports 150

proc fail {message} {
    puts "FAIL reset_timing: $message"
    exit 1
}

# layout at one corner
# A placed layout has no clock tree yet, so it is timed with an ideal clock.
source [file dirname [info script]]/measure_layout.tcl
set ::clock_tree_built [expr {$spef ne ""}]
set parasitics [read_measured_layout $def $spef $sdc {}]
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
} else {
    append parasitics ", ideal clock"
}

# The timer leaves the arcs from a clear pin to Q out by default, so these paths are untimed in every
# other report. The synchronized reset launches at a clock edge and must reach every output port
# through those arcs within the port's output budget, like any register output.
set ::sta_preset_clear_arcs_enabled 1

set clear_pins [get_pins -quiet -hierarchical */RESET_B]
if {[llength $clear_pins] == 0} {
    fail "no clear pin found in $def"
}
set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# every output port that a clear pin reaches, with its worst path
# The scan outputs are left out: they carry no transfer in mode func, and in shift test_mode takes the
# reset past the synchronizer.
set outputs {}
foreach port [get_ports -quiet * -filter "direction == output"] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend outputs $port
    }
}
set paths [find_timing_paths -through $clear_pins -to $outputs -path_delay $path_delay \
    -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
set reached_ports {}
foreach path $paths {
    lappend reached_ports [get_full_name [get_property $path endpoint]]
}
set reached [llength [lsort -unique $reached_ports]]
if {$reached == 0} {
    fail "no path from a clear pin reaches an output port at the $corner corner"
}
set worst [get_property [lindex $paths 0] slack]
set worst_port [get_full_name [get_property [lindex $paths 0] endpoint]]
if {$reached < $least_ports} {
    fail "only $reached output ports are reached through a clear pin at the $corner corner, expected at least $least_ports"
}

report_checks -through $clear_pins -to $worst_port -path_delay $path_delay -fields {slew cap fanout} -digits 3
puts "reset_timing: parasitics $parasitics"
puts "reset_timing: $reached output ports reached through clear pins at the $corner corner ($path_delay),\
    worst slack [format %.3f $worst] ns at $worst_port"
if {$worst < 0} {
    fail "the reset through a clear pin misses $worst_port by [format %.3f [expr {-$worst}]] ns at the $corner corner"
}
puts "PASS reset_timing: worst slack [format %.3f $worst] ns at the $corner corner ($path_delay), $reached ports"
