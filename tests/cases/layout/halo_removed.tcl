# script: scripts/check_floorplan.tcl
# fails: halos

# the placement blockage of raster bank 0's ram0 removed
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" && [[$blockage getInstance] getName] eq "u_raster.u_bank0_ram0.u_sram"} {
        odb::dbBlockage_destroy $blockage
    }
}
