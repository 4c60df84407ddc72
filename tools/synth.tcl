# arguments: out_dir top {NAME=VALUE ..} sdc_file rtl_file..
lassign $argv out_dir top parameters sdc_file
set rtl_files [lrange $argv 4 end]
source flow/settings.tcl
set_thread_count $thread_count

# slow corner, the memories last; the LEFs give the wires
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set_dont_use $dont_use_cells

# registers as written, for the equivalence and register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

set options {}
foreach pair $parameters {
    lappend options -parameter $pair
}
read_rtl -top $top {*}$options {*}$rtl_files
link_design $top

# The clock gates are instantiated in RTL; some are always enabled in a given configuration and
# would otherwise be swept.
set clock_gates [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch $clock_gates
puts "synthesis: [llength $clock_gates] clock gates held"

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v
