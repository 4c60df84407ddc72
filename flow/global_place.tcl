source [file dirname [info script]]/common.tcl

load_stage 3_power_grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# Puts each flop under its x, in the first row from first_row on, stepping by step, where it fits without
# moving sideways by more than its width, and holds it there.
proc hold_in_rows {targets first_row step} {
    global core site_width row_orient
    set free {}
    set held {}
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target target_x flop
        set width [[$flop getMaster] getWidth]
        set x [expr {[$core xMin] + ($target_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
        for {set rank 0} {1} {incr rank} {
            if {$rank == [llength $free]} {
                lappend free [$core xMin]
            }
            set start [expr {max($x, [lindex $free $rank])}]
            if {$start - $x < $width && $start + $width <= [$core xMax]} break
        }
        lset free $rank [expr {$start + $width}]
        set y [expr {$first_row + $rank * $step}]
        $flop setOrient [dict get $row_orient $y]
        $flop setLocation $start $y
        $flop setPlacementStatus FIRM
        lappend held $flop
    }
    return $held
}

proc row_below {y} { expr {$::core_y0 + ($y - $::core_y0) / $::row_height * $::row_height - $::row_height} }
proc row_above {y} { expr {$::core_y0 + ($y - $::core_y0 + $::row_height - 1) / $::row_height * $::row_height} }
set core_y0 [$core yMin]

proc scan_flop_on {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[$iterm getInst] findITerm SCD] ne "NULL"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# read data capture flops
# The read path leaves little over the macro's clock-to-output, so each flop that A_DOUT drives goes under
# its pin, just outside the pin-edge halo, in the channel.
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set targets {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach flop [scan_flop_on [$iterm getNet] D] {
            lappend targets [list [[$iterm getBBox] xCenter] $flop]
        }
    }
    set box [$macro getBBox]
    set reach [expr {round($halo_pin_edge * $dbu)}]
    if {[$macro getOrient] eq "R0"} {
        lappend held {*}[hold_in_rows $targets [row_below [expr {[$box yMin] - $reach}]] -$row_height]
    } else {
        lappend held {*}[hold_in_rows $targets [row_above [expr {[$box yMax] + $reach}]] $row_height]
    }
}
puts "global placement: [llength $held] capture flops held under their pins"

# boundary flops
# The flop that takes an input or drives an output of the south edge goes under its pin in the south band.
set targets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [[$bterm getBBox] yMin] != [[$block getDieArea] yMin]} continue
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
    foreach flop [scan_flop_on $net $pin] {
        if {$flop ni $held} {
            lappend targets [list [[$bterm getBBox] xCenter] $flop]
        }
    }
}
set boundary [hold_in_rows $targets [$core yMin] $row_height]
puts "global placement: [llength $boundary] boundary flops held under their pins"
lappend held {*}$boundary

# reset synchronizer
# The two stages and the test bypass sit at the middle of the registers that drive the output ports,
# just above the south band, where the reset branch of those registers starts (placed stage). rst_n
# crosses the block to the first stage instead, within the maximum delay that the constraints give it.
lassign [output_reset $block] reset_net output_registers
set bypass [driver_of $reset_net]
set second ""
foreach iterm [$bypass getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [driver_of [$iterm getNet]]
        if {$source ne "" && [$source findITerm RESET_B] ne "NULL"} {
            set second $source
        }
    }
}
if {$second eq ""} {
    error "no synchronizer stage drives [$bypass getName]"
}
set first [driver_of [[$second findITerm D] getNet]]
set band_top 0
set x 0
foreach register $output_registers {
    lassign [$register getLocation] register_x register_y
    set band_top [expr {max($band_top, $register_y)}]
    set x [expr {$x + $register_x}]
}
set x [expr {$x / [llength $output_registers] / $site_width * $site_width}]
set y [expr {$band_top + 2 * $row_height}]
puts "global placement: reset synchronizer held at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
foreach cell [list $first $second $bypass] {
    $cell setOrient [dict get $row_orient $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend held $cell
    set x [expr {$x + [[$cell getMaster] getWidth]}]
}

global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

foreach flop $held {
    $flop setPlacementStatus PLACED
}

save_stage 4_global_place
