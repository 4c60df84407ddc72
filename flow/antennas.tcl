source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 9_global_route
route_globally

# diodes on global routes, with a margin under the allowed ratios for the detours of detailed routing
set_dont_use [lsearch -all -inline -not $dont_use_cells sg13g2_antennanp]
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
puts "antennas: [check_antennas -report_file $build/reports/10_antennas.rpt] violations left on global routes"

save_stage 10_antennas
