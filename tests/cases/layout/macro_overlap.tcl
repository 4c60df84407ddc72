# script: flow/ci_checks.tcl
# fails: macro_placement

# raster bank 1's ram1 moved up into its ram0
set block [ord::get_db_block]
set lower [$block findInst u_raster.u_bank1_ram1.u_sram]
lassign [[$block findInst u_raster.u_bank1_ram0.u_sram] getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y - 50000}]
