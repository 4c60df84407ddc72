# script: scripts/check_floorplan.tcl
# fails: scan_chains
# says: ends on the reset synchronizer's first stage

# a chain cut after the reset synchronizer's first stage, whose output then drives the chain's scan_out
set block [ord::get_db_block]
foreach line [split [read [open $::env(FLOW_BUILD)/scan_chains.txt]] "\n"] {
    set name [string range $line [expr {[string first " " $line] + 1}] end]
    if {[string match "u_reset_sync.*" $name]} {
        lappend stages [list [lindex [split $line " "] 0] [$block findInst $name]]
    }
}
lassign [lindex $stages 0] chain first
lassign [lindex $stages 1] chain second
[$second findITerm SCD] disconnect
set output [$block findBTerm "scan_out\[$chain\]"]
$output disconnect
$output connect [[$first findITerm Q] getNet]
