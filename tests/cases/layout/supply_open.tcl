# script: flow/ci_checks.tcl
# fails: supplies
# says: not in one piece

# the grid over raster bank 0's ram0 taken away, which leaves its supply pins unfed
set block [ord::get_db_block]
set area [[$block findInst u_raster.u_bank0_ram0.u_sram] getBBox]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < [$area xMin] || [$box xMax] > [$area xMax] || [$box yMin] < [$area yMin]
                    || [$box yMax] > [$area yMax]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in {Metal4 Metal5}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
