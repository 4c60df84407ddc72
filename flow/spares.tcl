# spare cells
# Clusters of spare cells stand on a grid over the rows, and at each memory's pin edge, in each lane and
# the command parser and beside the output registers, so that a change of logic after the base masks can
# be made in metal. Inputs are tied low on shared tie cells and the flops' clears high, outputs are left
# open, and the cells are fixed and kept from every repair. The spare flops hang behind a clock gate of
# their cluster, whose clock pin is a sink of the register tree and whose enable is tied low, so that they
# draw no clock power and one goes into service without a change of the clock network once the enable is
# tied high; they stay out of the scan chains (specification, section Clock network and ECO readiness).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# rows of one cluster, widest cells first into the shortest row, with the tie cells last
set cluster_rows 3
set rows [lrepeat $cluster_rows {}]
set widths [lrepeat $cluster_rows 0]
set masters [lmap name $spare_cluster { [ord::get_db] findMaster $name }]
foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $shortest [concat [lindex $rows $shortest] [list $master]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [$master getWidth]}]
}
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
# a tie keeps two pins free of the kit's fanout limit of 8, for the gates that a change frees
set tie_fanout 6
set inputs 0
foreach master $masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ne "RESET_B"
                && !([$mterm getName] eq "CLK" && [$master findMTerm SCD] ne "NULL")} {
            incr inputs
        }
    }
}
# the flops' gate takes the clock on its clock pin
incr inputs -1
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set tie 0} {$tie < $ties} {incr tie} {
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $shortest [concat [lindex $rows $shortest] [list $tie_master]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [$tie_master getWidth]}]
}
set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
lset rows $shortest [concat [lindex $rows $shortest] [list $high_master]]
lset widths $shortest [expr {[lindex $widths $shortest] + [$high_master getWidth]}]
set cluster_width [tcl::mathfunc::max {*}$widths]
set cluster_height [expr {$cluster_rows * $row_height}]

# places that a cluster may not take: macros with their halos, and clusters already placed
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc row_at {y x0 x1} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
            return $row
        }
    }
    return ""
}

# lower left corner of a free place for a cluster near x y, or nothing within reach
proc cluster_place {x y reach} {
    global core dbu site_width row_height cluster_width cluster_height cluster_rows keepouts
    set step [expr {round(10 * $dbu)}]
    set margin [expr {round(2 * $dbu)}]
    set best ""
    set best_distance ""
    for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
        for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} continue
            set x0 [expr {$x + $dx - $cluster_width / 2}]
            set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
            set y0 [expr {$y + $dy - $cluster_height / 2}]
            set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
            set x1 [expr {$x0 + $cluster_width}]
            set y1 [expr {$y0 + $cluster_height}]
            if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
            set clear 1
            foreach keepout $keepouts {
                lassign $keepout kx0 ky0 kx1 ky1
                if {$x0 - $margin < $kx1 && $kx0 < $x1 + $margin && $y0 - $margin < $ky1 && $ky0 < $y1 + $margin} {
                    set clear 0
                    break
                }
            }
            for {set row 0} {$clear && $row < $cluster_rows} {incr row} {
                if {[row_at [expr {$y0 + $row * $row_height}] $x0 $x1] eq ""} {
                    set clear 0
                }
            }
            if {$clear} {
                set best [list $x0 $y0]
                set best_distance $distance
            }
        }
    }
    return $best
}

# targets: the grid, the memories' pin edges, the lanes, the command parser and the output registers
set targets {}
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / ($pitch_x * $dbu)))}]
set lines [expr {int(ceil(([$core yMax] - [$core yMin]) / ($pitch_y * $dbu)))}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list grid \
            [expr {round([$core xMin] + ($column + 0.5) * ([$core xMax] - [$core xMin]) / $columns)}] \
            [expr {round([$core yMin] + ($line + 0.5) * ([$core yMax] - [$core yMin]) / $lines)}]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pins_y [expr {$pins_y + [[$iterm getBBox] yCenter]}]
        incr pins
    }
    set below [expr {$pins_y / $pins < [$box yCenter]}]
    set offset [expr {round(($halo_pin_edge + 5) * $dbu) + $cluster_height / 2}]
    lappend targets [list memory [$box xCenter] [expr {$below ? [$box yMin] - $offset : [$box yMax] + $offset}]]
}
set unit_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_lane\\?\[\d+\\?\]|u_cmd)\.} [$inst getName] -> unit] && [[$inst getMaster] getType] eq "CORE"
            && [$inst findITerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend unit_registers [string map {\\ {} [ {} ] {}} $unit] [list $x $y]
    }
}
dict for {unit places} $unit_registers {
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    lappend targets [list $unit [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set xs [lmap register $output_registers {lindex [$register getLocation] 0}]
set ys [lmap register $output_registers {lindex [$register getLocation] 1}]
set first_x [tcl::mathfunc::min {*}$xs]
set last_x [tcl::mathfunc::max {*}$xs]
set band_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set band_clusters [expr {int(ceil(($last_x - $first_x) / ($pitch_x * $dbu)))}]
for {set column 0} {$column < $band_clusters} {incr column} {
    lappend targets [list ports [expr {round($first_x + ($column + 0.5) * ($last_x - $first_x) / $band_clusters)}] $band_y]
}

# clusters
set clock_net [[$block findBTerm clk] getNet]
set reach [expr {round($pitch_y / 2 * $dbu)}]
set clusters {}
set spare_cells 0
set spare_area 0
foreach target $targets {
    lassign $target kind x y
    set place [cluster_place $x $y $reach]
    if {$place eq ""} {
        puts "spares: no room for a $kind cluster near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        continue
    }
    lassign $place x0 y0
    lappend keepouts [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
    set cluster [format %02d [llength $clusters]]
    set cells {}
    for {set row 0} {$row < $cluster_rows} {incr row} {
        set y [expr {$y0 + $row * $row_height}]
        set orient [[row_at $y $x0 [expr {$x0 + $cluster_width}]] getOrient]
        set x $x0
        foreach master [lindex $rows $row] {
            set name ${spare_prefix}${cluster}_[format %02d [llength $cells]]
            if {[$master getName] eq "sg13g2_slgcp_1" && [lsearch -glob [lmap cell $cells {$cell getName}] *_gate] < 0} {
                set name ${spare_prefix}${cluster}_gate
            } elseif {$master eq $tie_master} {
                set name ${spare_prefix}${cluster}_tie[format %02d [llength $cells]]
            } elseif {$master eq $high_master} {
                set name ${spare_prefix}${cluster}_high[format %02d [llength $cells]]
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend cells $inst
            set x [expr {$x + [$master getWidth]}]
            incr spare_cells
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }
    }

    # inputs low, six to a tie cell, and the flops' clears high, so that a spare flop serves as a register
    # without a clear as it stands
    set tie_cells [lmap inst $cells { expr {[$inst getMaster] eq $tie_master ? $inst : [continue]} }]
    set high [lmap inst $cells { expr {[$inst getMaster] eq $high_master ? $inst : [continue]} }]
    set pins {}
    set clears {}
    set flop_clocks {}
    foreach inst $cells {
        if {[$inst getMaster] in [list $tie_master $high_master]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend clears $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
                lappend flop_clocks $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *_gate [$inst getName]]} {
                $iterm connect $clock_net
            } else {
                lappend pins $iterm
            }
        }
    }
    set gate [lsearch -inline -glob [lmap cell $cells {$cell getName}] *_gate]
    set net [odb::dbNet_create $block ${spare_prefix}${cluster}_clock]
    [[$block findInst $gate] findITerm GCLK] connect $net
    foreach iterm $flop_clocks {
        $iterm connect $net
    }
    set net [odb::dbNet_create $block [$high getName]_net]
    [$high findITerm L_HI] connect $net
    foreach iterm $clears {
        $iterm connect $net
    }
    $net setDoNotTouch 1
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block [$tie getName]_net]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $pins 0 [expr {$tie_fanout - 1}]] {
            $iterm connect $net
        }
        set pins [lrange $pins $tie_fanout end]
        $net setDoNotTouch 1
    }
    if {[llength $pins]} {
        error "spares: cluster $cluster has [llength $pins] inputs without a tie"
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    lappend clusters [list $cluster $kind [expr {$x0 + $cluster_width / 2}] [expr {$y0 + $cluster_height / 2}]]
}
global_connect

# farthest register from a cluster, along the routes
set worst 0
set worst_register ""
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]
            || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set nearest ""
    foreach cluster $clusters {
        lassign $cluster - - x y
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
set kinds [lmap cluster $clusters {lindex $cluster 1}]
puts [format "spares: %d clusters (%s), %d cells, %.1f um2" [llength $clusters] \
    [join [lmap kind [lsort -unique $kinds] { format "%d %s" [llength [lsearch -all $kinds $kind]] $kind }] ", "] \
    $spare_cells [expr {double($spare_area) / $dbu / $dbu}]]
set box [[$block findInst $worst_register] getBBox]
puts [format "spares: farthest register %.1f um from a cluster (%s at %.1f %.1f um), bound %.1f um" \
    [expr {double($worst) / $dbu}] $worst_register [expr {double([$box xCenter]) / $dbu}] \
    [expr {double([$box yCenter]) / $dbu}] $spare_reach]
foreach cluster $clusters {
    lassign $cluster name kind x y
    puts [format "spares: cluster %s %s at %.1f %.1f um" $name $kind [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {$worst > $spare_reach * $dbu} {
    error "spares: $worst_register lies beyond the bound of $spare_reach um from a cluster"
}
