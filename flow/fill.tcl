source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl
source [file dirname [info script]]/clock_taps.tcl

set clock_tree_built 1
load_scenes 10_antennas
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# decoupling cells
# They go in before detailed routing, so that the router keeps its wires off their Metal1 supply fingers
# (run record Decoupling cells). Every gap first takes decap cells; those nearest the cells that switch
# most, the clock network, the lanes and the port registers, stay up to the total, and the rest make way
# for plain fill. Each cell's capacitance between the supplies is the typical corner's, from the kit's
# models (decap_cells), and the total holds the droop at the rising clock edge to 5% of the supply.
set decap_target 1.55e-9
set decap_reach 200.0
set decap_raster 5.0

set switching {}
foreach cell [clock_cells] {
    dict set switching $cell 1
}
foreach inst [$block getInsts] {
    if {[string match {u_lane*} [$inst getName]]} {
        dict set switching $inst 1
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        set pin [$buffer findITerm [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "X"}]]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
        set inner [$pin getNet]
        foreach register [$inner getITerms] {
            if {[[$register getInst] findITerm CLK] ne "NULL" && [$register getInst] ne $buffer} {
                dict set switching [$register getInst] 1
            }
        }
    }
}

# distance to the nearest switching cell, along x and y, on a raster of the core
set core [$block getCoreArea]
set step [expr {round($decap_raster * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $step + 1}]
set lines [expr {([$core yMax] - [$core yMin]) / $step + 1}]
set far [expr {$columns + $lines}]
set distances [lrepeat [expr {$columns * $lines}] $far]
foreach cell [dict keys $switching] {
    set box [$cell getBBox]
    lset distances [expr {(([$box yCenter] - [$core yMin]) / $step) * $columns + ([$box xCenter] - [$core xMin]) / $step}] 0
}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set index [expr {$line * $columns + $column}]
        set value [lindex $distances $index]
        if {$column > 0} {
            set value [expr {min($value, [lindex $distances [expr {$index - 1}]] + 1)}]
        }
        if {$line > 0} {
            set value [expr {min($value, [lindex $distances [expr {$index - $columns}]] + 1)}]
        }
        lset distances $index $value
    }
}
for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
    for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
        set index [expr {$line * $columns + $column}]
        set value [lindex $distances $index]
        if {$column < $columns - 1} {
            set value [expr {min($value, [lindex $distances [expr {$index + 1}]] + 1)}]
        }
        if {$line < $lines - 1} {
            set value [expr {min($value, [lindex $distances [expr {$index + $columns}]] + 1)}]
        }
        lset distances $index $value
    }
}

filler_placement -prefix DECAP_ [concat [dict keys $decap_cells] sg13g2_fill_2 sg13g2_fill_1]
set placed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* $master]} {
        odb::dbInst_destroy $inst
        continue
    }
    if {![dict exists $decap_cells $master]} continue
    set box [$inst getBBox]
    set distance [lindex $distances [expr {(([$box yCenter] - [$core yMin]) / $step) * $columns + ([$box xCenter] - [$core xMin]) / $step}]]
    if {$distance * $decap_raster > $decap_reach} {
        odb::dbInst_destroy $inst
        continue
    }
    lappend placed [list $distance $inst [dict get $decap_cells $master]]
}
set kept 0
set farthest 0
set capacitance 0.0
set area 0
foreach entry [lsort -integer -index 0 $placed] {
    lassign $entry distance inst farads
    if {$capacitance >= $decap_target} {
        odb::dbInst_destroy $inst
        continue
    }
    set capacitance [expr {$capacitance + $farads}]
    set farthest [expr {max($farthest, $distance * $decap_raster)}]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    $inst setPlacementStatus FIRM
    incr kept
}
puts [format "fill: %d decap cells of %.1f pF (target %.1f pF) in %.1f um2, within %.1f um of one of %d switching cells" \
    $kept [expr {$capacitance * 1e12}] [expr {$decap_target * 1e12}] [expr {double($area) / $dbu / $dbu}] $farthest \
    [dict size $switching]]
if {$capacitance < $decap_target} {
    error "fill: room for [format %.1f [expr {$capacitance * 1e12}]] pF of decap cells only"
}

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_fill
