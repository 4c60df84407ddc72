# script: scripts/check_floorplan.tcl
# fails: pin_sides
# says: clk is not on the north edge

# the clock pin moved to the south edge
set pin [lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shape [list [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] {*}$shape
