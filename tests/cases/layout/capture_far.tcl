# script: scripts/check_floorplan.tcl
# fails: capture_flops

# the flop behind one read data pin moved 300 um away
set macro [[ord::get_db_block] findInst u_raster.u_bank1_ram0.u_sram]
foreach load [[[$macro findITerm {A_DOUT[5]}] getNet] getITerms] {
    if {[$load getInst] ne $macro} {
        lassign [[$load getInst] getLocation] x y
        [$load getInst] setLocation [expr {$x - 300000}] $y
    }
}
