source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 7_clock_tree
estimate_parasitics -placement
read_modes_on_tree
input_hold_on_routes

# limits behind the tree, then setup at the slow corner and hold at both, in both modes
repair_after_tree
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_tree_repair
save_stage 8_tree_repair
