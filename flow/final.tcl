source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 13_eco
set reports $build/reports
file mkdir $reports

# layout checks
check_placement -verbose
detailed_route -check_only -output_drc $reports/14_final_drc.rpt -verbose 0
set in [open $reports/14_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $in]]
close $in
set antennas [check_antennas -report_file $reports/14_final_antennas.rpt]
set faults [check_wiring]
puts "final: $markers router markers, $antennas antenna violations, $faults wiring faults"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 14_final
write_verilog $build/14_final.v
write_verilog -include_pwr_gnd $build/14_final_power.v

# parasitics and timing of the routed block
set_extraction_rules_file $kit_platform/rcx_patterns.rules
extract_parasitics
write_spef $build/14_final.spef
read_extracted $build/14_final.spef
report_stage 14_final
report_clock_skew > $reports/14_final_skew.rpt
report_wire_length -summary > $reports/14_final_wires.rpt
