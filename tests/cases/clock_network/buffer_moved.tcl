# says: clock cell place changed: clkbuf_leaf

# one leaf buffer moved by a site, as a legalization beside a new cell would
set leaf [lindex [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clkbuf_leaf_*] 0]
set inst [[ord::get_db_block] findInst $leaf]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 480}] $y
