source [file dirname [info script]]/common.tcl

load_stage 3_power_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# read data capture flops
# The read path leaves little over the macro's clock-to-output, so each flop that A_DOUT drives is put
# under its pin, just outside the pin-edge halo, in the first row of the channel where it fits, and held
# there through global placement.
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_down [expr {[$macro getOrient] eq "R0"}]
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $macro && [[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"} {
                lappend captures [list [[$iterm getBBox] xCenter] [$load getInst]]
            }
        }
    }
    set free {}
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        for {set rank 0} {1} {incr rank} {
            if {$rank == [llength $free]} {
                lappend free [$core xMin]
            }
            set start [expr {max($x, [lindex $free $rank])}]
            if {$start - $x < $width && $start + $width <= [$core xMax]} break
        }
        lset free $rank [expr {$start + $width}]
        if {$pins_down} {
            set edge [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
            set y [expr {[$core yMin] + ($edge - [$core yMin]) / $row_height * $row_height - ($rank + 1) * $row_height}]
        } else {
            set edge [expr {[$box yMax] + round($halo_pin_edge * $dbu)}]
            set y [expr {[$core yMin] + ($edge - [$core yMin] + $row_height - 1) / $row_height * $row_height + $rank * $row_height}]
        }
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $start $y
        $flop setPlacementStatus FIRM
        lappend held $flop
    }
}
puts "global placement: [llength $held] capture flops held under their pins"

global_placement -timing_driven -density $place_density

foreach flop $held {
    $flop setPlacementStatus PLACED
}

save_stage 4_global_place
