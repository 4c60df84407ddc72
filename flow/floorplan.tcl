source [file dirname [info script]]/common.tcl

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# area to place
# The flops are counted at the size of their scan twins, which the swap brings in next, and the
# placement's own cells are allowed for.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap [$master getName]]]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
        incr flops
    }
}
set repair_growth [expr {($cell_area + $scan_growth) * $placement_growth}]
set placed_area [expr {$cell_area + $scan_growth + $repair_growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]
puts [format "floorplan: standard cells %.0f um2 + scan %.0f um2 (%d flops) + placement %.0f um2 (%.0f%%) + macros %.0f um2 = %.0f um2" \
    $cell_area $scan_growth $flops $repair_growth [expr {$placement_growth * 100}] $macro_area $placed_area]

# The outline was fixed at RTL freeze and stays, so that the block keeps its place in the SoC floorplan.
lassign $core_size core_width core_height
puts [format "floorplan: at %.0f%% the core would need %.0f um2; the fixed core of %.2f x %.2f um gives %.2f%%" \
    [expr {$utilization * 100}] $core_area $core_width $core_height [expr {100 * $placed_area / ($core_width * $core_height)}]]

lassign $core_margin margin_x margin_y
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

# tracks
lassign $track_pitch track_x track_y
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros
# Raster bank 0 sits in the north-west corner and bank 1 in the north-east corner, the tile buffer in the
# west above the south band. In each pair ram0 is on top with its pins down and ram1 below it flipped,
# so that both pin edges face the channel between them.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

set macro_places {}
proc place_pair {top bottom side top_y} {
    global core_x0 core_x1 macro_channel macro_places
    set top_inst [find_macro $top]
    set bottom_inst [find_macro $bottom]
    foreach {inst orient y} [list $top_inst R0 $top_y $bottom_inst MX {}] {
        set master [$inst getMaster]
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {$y eq ""} {
            set y [expr {$top_y - $macro_channel - $height}]
        } else {
            set y [expr {$top_y - $height}]
        }
        set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend macro_places [list $inst $orient $x $y $width $height]
        set top_y $y
    }
    return $top_y
}

set bank0_bottom [place_pair *u_raster.u_bank0_ram0.u_sram *u_raster.u_bank0_ram1.u_sram west $core_y1]
place_pair *u_raster.u_bank1_ram0.u_sram *u_raster.u_bank1_ram1.u_sram east $core_y1
set tile_height [um [[[find_macro *u_tile_buf.u_ram0.u_sram] getMaster] getHeight]]
set tile_top [expr {$core_y0 + $south_band + 2 * $tile_height + $macro_channel}]
place_pair *u_tile_buf.u_ram0.u_sram *u_tile_buf.u_ram1.u_sram west $tile_top
set west_gap [expr {$bank0_bottom - $tile_top}]
puts [format "floorplan: %.2f um between raster bank 0 and the tile buffer" $west_gap]
if {$west_gap < 2 * $halo_other_edges} {
    error "floorplan: the core is too low for the west column of macros"
}

# halos and blockages
# Each macro keeps standard cells away by a halo, narrow on its pin edge so that the capture flops sit
# close to the pins. Metal1 to Metal4 are blocked over the macros, short of the pin edge.
cut_rows
foreach place $macro_places {
    lassign $place inst orient x y width height
    set below [expr {$orient eq "R0" ? $halo_pin_edge : $halo_other_edges}]
    set above [expr {$orient eq "R0" ? $halo_other_edges : $halo_pin_edge}]
    set region [list [expr {max($core_x0, $x - $halo_other_edges)}] [expr {max($core_y0, $y - $below)}] \
        [expr {min($core_x1, $x + $width + $halo_other_edges)}] [expr {min($core_y1, $y + $height + $above)}]]
    create_blockage -region $region -inst [$inst getName]
    set pin_clearance 1.0
    set obstruction_y0 [expr {$orient eq "R0" ? $y + $pin_clearance : $y}]
    set obstruction_y1 [expr {$orient eq "R0" ? $y + $height : $y + $height - $pin_clearance}]
    foreach layer_name $macro_blocked_layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbObstruction_create $block $layer [dbu $x] [dbu $obstruction_y0] [dbu [expr {$x + $width}]] [dbu $obstruction_y1]
    }
}

# pins
proc ports_in_order {groups} {
    set ordered {}
    foreach group $groups {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {$name eq $group} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $group]\\\[(\\d+)\\\]$" $name -> bit]} {
                lappend bits [list $bit $name]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port matches $group"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

set die [$block getDieArea]
set die_top [um [$die yMax]]
set south [ports_in_order $south_pins]
set north [ports_in_order $north_pins]
set unplaced [expr {[llength [$block getBTerms]] - [llength $south] - [llength $north]}]
if {$unplaced} {
    error "floorplan: $unplaced ports have no side"
}
set south_pitch [expr {floor(($core_width - 2 * $south_pin_margin) / ([llength $south] - 1) / $track_x) * $track_x}]
set x [expr {ceil(($core_x0 + $south_pin_margin) / $track_x) * $track_x}]
foreach name $south {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}
set x [expr {round((($core_x0 + $core_x1) / 2 - ([llength $north] - 1) * $north_pin_pitch / 2) / $track_x) * $track_x}]
foreach name $north {
    place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $north_pin_pitch}]
}
puts [format "floorplan: %d pins on the south edge %.2f um apart, %d on the north edge" \
    [llength $south] $south_pitch [llength $north]]

save_stage 1_floorplan
