source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 8_tree_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Metal1 beside the macros
# The router keeps only the plain Metal1 spacing from a macro's Metal1 blockage, and sign-off's deck
# found Metal1 wires 0.2 um from the memories' edge metal, where a run over 1 um asks for 0.22 um
# (M1.e). A band round each macro keeps Metal1 wires off its edges.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {round($macro_metal1_band * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
        [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]
}

route_globally $build/reports/9_global_route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
read_modes_on_tree
input_hold_on_routes
repair_after_tree
global_route -start_incremental
detailed_placement
global_route -end_incremental
write_guides $build/9_global_route.guide

estimate_parasitics -global_routing
report_stage 9_global_route
save_stage 9_global_route
