source [file dirname [info script]]/common.tcl

load_stage 5_scan_stitch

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
