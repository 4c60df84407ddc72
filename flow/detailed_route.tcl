source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 11_fill

set reports $build/reports
file mkdir $reports
detailed_route -bottom_routing_layer [lindex [split $routing_layers -] 0] \
    -top_routing_layer [lindex [split $routing_layers -] 1] \
    -output_drc $reports/12_detailed_route_drc.rpt -verbose 1
puts "detailed route: [check_antennas -report_file $reports/12_detailed_route_antennas.rpt] antenna violations"
puts "detailed route: [check_wiring] wiring faults"

save_stage 12_detailed_route
