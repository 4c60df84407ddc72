set kind $::env(VIEWS_KIND)
set sdc $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)

foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
read_spef $::env(VIEWS_SPEF)

set out [open $output w]

proc capture {script} {
    sta::redirect_string_begin
    uplevel 1 $script
    return [sta::redirect_string_end]
}

# the delivered constraints as they stand
if {$kind eq "sdc"} {
    puts "sdc read: $sdc"
    read_sdc $sdc
    set text [capture { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }]
    puts $out "check_setup\n$text\nend check_setup"
    foreach limit {max min} {
        set text [capture { report_worst_slack -$limit -digits 4 }]
        puts $out "worst_slack $limit [lindex $text end]"
    }
    close $out
    exit
}

# The timing model is made without driving cells, with each data input at time 0 of the clock edge at
# clk and no uncertainty. It holds the reset's maximum delay, which ignores the clock latency, as a setup
# arc against the clock, so the flat timing drops that line too. The flat timing is set up alike, with each output's required time at the edge,
# so that the slack at a port gives its arc: setup = period - setup slack, hold = -hold slack, the
# latest output = period - setup slack and the earliest = hold slack.
set model_sdc $output.sdc
set in [open $sdc]
set text [read $in]
close $in
set copy [open $model_sdc w]
foreach line [split [string map {"\\\n" " "} $text] "\n"] {
    if {![string match "set_driving_cell *" $line] && ![string match "set_max_delay *" $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $model_sdc
set_clock_uncertainty 0 [all_clocks]
foreach port [all_inputs] {
    if {[get_full_name $port] eq "clk"} continue
    unset_input_delay $port
    set_input_delay 0 -clock clk $port
}
foreach port [all_outputs] {
    unset_output_delay $port
    set_output_delay 0 -clock clk $port
}
puts $out "period [get_property [get_clocks clk] period]"
proc port_slacks {derates} {
    global out
    foreach port [concat [all_inputs] [all_outputs]] {
        if {[get_full_name $port] eq "clk"} continue
        set slacks {}
        foreach limit {max min} {
            foreach transition {rise fall} {
                lappend slacks [get_property $port slack_${limit}_$transition]
            }
        }
        # A port without any path also reads 0, so those are searched out.
        if {$slacks eq {0.000000 0.000000 0.000000 0.000000}} {
            set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            if {![llength [find_timing_paths $direction $port -path_delay min_max]]} {
                set slacks {INF INF INF INF}
            }
        }
        puts $out "port $derates [get_full_name $port] [get_property $port direction] $slacks"
    }
}
port_slacks derated
# The model's clock tree paths carry no derates, as the SoC's own apply to them.
unset_timing_derate
port_slacks underated
set text [capture { report_clock_latency -clock clk -digits 4 }]
puts $out "clock_latency\n$text\nend clock_latency"
close $out
