# script: scripts/check_floorplan.tcl
# fails: layers

# a VDD strap on TopMetal2
set block [ord::get_db_block]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set core [$block getCoreArea]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + 4000}] STRIPE
