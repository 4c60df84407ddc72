# script: scripts/check_floorplan.tcl
# fails: reset_tree
# says: data\[3\]$_DFF_PP0_/RESET_B behind

# eleven buffers in series ahead of one clear pin
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set clear [[$block findInst {u_raster.g_capture[0].data[3]$_DFF_PP0_}] findITerm RESET_B]
[$clear getNet] setDoNotTouch 0
for {set stage 0} {$stage < 11} {incr stage} {
    set buffer [odb::dbInst_create $block $master reset_chain_$stage]
    set net [odb::dbNet_create $block reset_chain_$stage]
    [$buffer findITerm A] connect [$clear getNet]
    $clear disconnect
    [$buffer findITerm X] connect $net
    $clear connect $net
    $net setDoNotTouch 0
}
