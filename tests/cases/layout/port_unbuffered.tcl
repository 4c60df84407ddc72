# script: flow/ci_checks.tcl
# fails: port_buffers
# says: s_cmd_tvalid meets

# one reader of s_cmd_tvalid moved from its port buffer onto the port's own net
set port [[ord::get_db_block] findBTerm s_cmd_tvalid]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm connect [$port getNet]
        break
    }
}
