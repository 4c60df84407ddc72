source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 8_tree_repair
route_globally $build/reports/9_global_route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
write_guides $build/9_global_route.guide

estimate_parasitics -global_routing
report_stage 9_global_route
save_stage 9_global_route
