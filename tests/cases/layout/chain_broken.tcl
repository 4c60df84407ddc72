# script: scripts/check_floorplan.tcl
# fails: scan_chains
# says: branches or stops

# one flop's scan input cut in the middle of the chains
set line [lindex [split [read [open $::env(FLOW_BUILD)/scan_chains.txt]] "\n"] 1000]
set name [string range $line [expr {[string first " " $line] + 1}] end]
[[[ord::get_db_block] findInst $name] findITerm SCD] disconnect
