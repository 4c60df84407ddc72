# script: scripts/check_floorplan.tcl
# fails: boundary_flops
# says: from m_axi_rdata[5]

# the flop behind m_axi_rdata[5] moved 200 um north of the south band
set port [[ord::get_db_block] findBTerm {m_axi_rdata[5]}]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
        lassign [[$iterm getInst] getLocation] x y
        [$iterm getInst] setLocation $x [expr {$y + 200000}]
    }
}
