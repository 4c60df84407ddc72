# script: scripts/check_floorplan.tcl
# fails: pin_order

# two address bits swapped
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {m_axi_araddr[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {m_axi_araddr[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shapes [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax] \
    [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
set layer [[ord::get_db_tech] findLayer Metal2]
odb::dbBox_create $first $layer {*}[lrange $shapes 4 7]
odb::dbBox_create $second $layer {*}[lrange $shapes 0 3]
