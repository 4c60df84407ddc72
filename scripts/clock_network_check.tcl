source flow/common.tcl
source flow/clock_taps.tcl

# The clock cells and registers of the ECO's result against those of the routed block before it: the first
# session writes the snapshot of CLOCK_STAGE to CLOCK_SNAPSHOT, the second, with CLOCK_COMPARE set, compares.
read_db $build/$::env(CLOCK_STAGE).odb
if {![info exists ::env(CLOCK_COMPARE)]} {
    set out [open $::env(CLOCK_SNAPSHOT) w]
    dict for {name entry} [clock_snapshot] {
        puts $out [list $name $entry]
    }
    close $out
    puts "clock network: snapshot of $::env(CLOCK_STAGE) written"
    exit 0
}

set before {}
set in [open $::env(CLOCK_SNAPSHOT)]
while {[gets $in line] >= 0} {
    dict set before [lindex $line 0] [lindex $line 1]
}
close $in
if {![dict size $before]} {
    puts "FAIL clock_network: the snapshot $::env(CLOCK_SNAPSHOT) is empty"
    exit 1
}
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
if {[catch {check_clock_network $before $::env(CLOCK_STAGE)} message]} {
    puts "FAIL clock_network: $message"
    exit 1
}
puts "PASS clock_network: [dict size $before] clock cells and registers of $::env(CLOCK_STAGE) as before it"
