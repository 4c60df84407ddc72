# script: scripts/check_floorplan.tcl
# fails: macro_places
# says: not FS

# the tile buffer's ram1 turned to N, its pins away from the channel
set macro [[ord::get_db_block] findInst u_tile_buf.u_ram1.u_sram]
$macro setPlacementStatus PLACED
$macro setOrient R0
