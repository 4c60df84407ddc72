# script: flow/ci_checks.tcl
# fails: cell_placement

# one standard cell half a row off its row
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {$y + 1890}]
        break
    }
}
