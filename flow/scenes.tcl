source [file dirname [info script]]/route_settings.tcl
source [file dirname [info script]]/extraction.tcl

# slow and fast corners, each with the memories' own view
set fast_libs [list $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach memory $memories {
    lappend fast_libs $::env(MEMORY_VIEWS)/${memory}_fast_1p32V_m55C.lib
}
set sdc_files [dict create func $::env(FLOW_SDC_FUNC) shift $::env(FLOW_SDC_SHIFT)]

# Each scene times a copy of its mode of its own, so that the output budgets can follow the port
# reference at that scene's corner.
proc read_modes {} {
    global sdc_files
    dict for {mode sdc} $sdc_files {
        foreach corner {slow fast} {
            read_sdc -mode ${mode}_$corner $sdc
            if {[info exists ::clock_tree_built] && $::clock_tree_built} {
                set_mode ${mode}_$corner
                set_propagated_clock [all_clocks]
            }
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [sta::scenes]] == 4} {
        dict for {mode sdc} $sdc_files {
            foreach corner {slow fast} {
                outputs_from_reference ${mode}_$corner
            }
        }
    }
    set_mode func_slow
}

# Output budgets against the reference pin's early arrival for hold and its late arrival for setup
# The timer here takes the reference's late arrival on an output hold check and its early one on output
# setup, the opposite ends from sign-off's timer (run record Clock network causes on release 1.2). Each
# output delay is moved by the gap between the two arrivals at the scene's corner, and on hold also by
# the reconvergence credit that this timer takes and sign-off's does not. Set against the ideal clock
# edge instead, the delays were reported right, but the hold repair padded output paths that met by
# 0.17 ns with 0.8 ns of delay cells (run record Area at the port hold repair).
proc outputs_from_reference {scene} {
    global build
    set_mode $scene
    set written $build/reports/modes/$scene.sdc
    file mkdir [file dirname $written]
    write_sdc -mode $scene $written
    set in [open $written]
    set lines [split [read $in] "\n"]
    close $in
    set delays {}
    set reference ""
    foreach line $lines {
        if {![string match set_output_delay* $line]} continue
        if {![regexp {^set_output_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$} \
                $line -> value clock side pin port]} {
            error "outputs_from_reference: $scene: unread output delay: $line"
        }
        if {$reference eq ""} {
            set reference $pin
        } elseif {$pin ne $reference} {
            error "outputs_from_reference: $scene: two reference pins, $reference and $pin"
        }
        dict lappend delays [list $clock $side $value] $port
    }
    if {![dict size $delays]} {
        error "outputs_from_reference: $scene: no output delay with a reference pin"
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 6 [get_pins $reference] }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "outputs_from_reference: $scene: no rising arrival at $reference"
    }

    # reconvergence credit of each output's worst hold path, as the signed line of its report
    set credits {}
    with_output_to_variable text {
        report_checks -path_delay min -to [all_outputs] -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 6
    }
    foreach path [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        if {![regexp -line {^Endpoint: (\S+) \(output port} $path -> port]} continue
        if {![regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $path -> credit]} {
            error "outputs_from_reference: $scene: no reconvergence line on the hold path to $port"
        }
        dict set credits $port $credit
    }

    dict for {key ports} $delays {
        lassign $key clock side value
        foreach port $ports {
            set credit [expr {$side eq "min" && [dict exists $credits $port] ? [dict get $credits $port] : 0.0}]
            set shift [expr {$side eq "min" ? $late - $early + $credit : $early - $late}]
            unset_output_delay -$side -clock $clock [get_ports $port]
            set_output_delay -$side -clock $clock -reference_pin [get_pins $reference] [expr {$value + $shift}] \
                [get_ports $port]
        }
    }
    puts "modes: $scene outputs timed from $reference at $early ns for hold and $late ns for setup"
}

# Every stage after placement times two modes at two corners, so that repair sees setup at the slow
# corner and hold at both, in shift mode too.
proc load_scenes {stage} {
    global build kit_platform dont_use_cells slow_libs fast_libs sdc_files
    read_db $build/$stage.odb
    foreach lib [concat $slow_libs $fast_libs] {
        read_liberty $lib
    }
    read_modes
    dict for {mode sdc} $sdc_files {
        define_scene ${mode}_slow -mode ${mode}_slow -liberty $slow_libs
        define_scene ${mode}_fast -mode ${mode}_fast -liberty $fast_libs
    }
    set_scene func_slow
    set_rc_corners
    set_dont_use $dont_use_cells
}

# The kit's wire values, with the capacitance scaled to each scene's corner
# Every via takes the kit's resistance in place of the platform's tenth of it, in the estimates and in the
# database that the extraction reads, so that the tree is balanced on the vias that sign-off sees (run
# record Release 1.4). Each metal layer takes the kit's sheet resistance at its default width: the
# platform's values, 1.3 to 5 times as high, with the kit's vias made the setup repair after the tree end
# worse than it began, and it was taken back with the 0.8% of area it recovers (run record Clock spread).
proc set_rc_corners {} {
    global kit_platform rc_scale
    set cuts [kit_cut_resistances]
    set wires [kit_wire_resistances]
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set in [open $kit_platform/setRC.tcl]
    set commands [read $in]
    close $in
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set scale [dict get $rc_scale [lindex [split $scene _] 1]]
        foreach line [split $commands "\n"] {
            set line [string trim $line]
            if {![regexp {^set_(layer|wire)_rc\s} $line]} continue
            set words [lrange $line 1 end]
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                incr index
                lset words $index [expr {[lindex $words $index] * $scale}]
            }
            set layer_index [lsearch -exact $words -layer]
            set index [lsearch -exact $words -resistance]
            if {$layer_index >= 0 && $index >= 0 && [dict exists $wires [lindex $words $layer_index+1]]} {
                lset words $index+1 [expr {[dict get $wires [lindex $words $layer_index+1]] / 1000.0}]
            }
            set via [lsearch -exact $words -via]
            set index [lsearch -exact $words -resistance]
            if {$via >= 0 && $index >= 0} {
                set layer [lindex $words $via+1]
                if {![dict exists $cuts $layer]} {
                    error "set_rc_corners: the kit gives no resistance for the cut layer $layer"
                }
                lset words $index+1 [expr {[dict get $cuts $layer] / 1000.0}]
            }
            [lindex $line 0] {*}$words -corner $scene
        }
    }
}

# Extracted wires at each scene's corner: the extraction's own SPEF, with copies whose capacitance unit
# carries the corner's scale (SPEF_max for the slow corner, SPEF_min for the fast one).
proc write_corner_spefs {spef} {
    global rc_scale
    set copies {}
    foreach {corner side} {slow max fast min} {
        set copy [file rootname $spef]_$side.spef
        set in [open $spef]
        set out [open $copy w]
        set unit_seen 0
        while {[gets $in line] >= 0} {
            if {!$unit_seen && [regexp {^\*C_UNIT\s+1\s+PF$} $line]} {
                set line "*C_UNIT [dict get $rc_scale $corner] PF"
                set unit_seen 1
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$unit_seen} {
            error "$spef has no capacitance unit of 1 PF"
        }
        lappend copies $corner $copy
    }
    return $copies
}

# The constraints are read again on the extracted wires, as sign-off reads them after its parasitics.
proc read_extracted {spef} {
    foreach {corner copy} [write_corner_spefs $spef] {
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner $copy
        }
    }
    read_modes_on_tree
}

# Port delays count from the mean register clock arrival once the tree stands, so the constraints
# are read again after every change of the tree.
proc read_modes_on_tree {} {
    set ::clock_tree_built 1
    read_modes
}

# Hold at the input ports is left to the ECO, on the extraction of the routes: on placement estimates the
# repair after the tree put delay cells at 155 input ports, where the routed block of release 1.3 had
# 0.113 ns in hand (run record Area at the port hold repair).
proc input_hold_on_routes {} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set_mode $scene
        set_false_path -hold -from [all_inputs -no_clocks]
    }
    set_mode func_slow
}

proc report_stage {stage} {
    global build
    set reports $build/reports
    file mkdir $reports
    with_output_to_variable summary {
        foreach scene {func_slow func_fast shift_slow shift_fast} {
            puts "$scene"
            report_checks -path_delay min_max -scenes $scene -format slack_only
        }
        report_tns -digits 3
        report_design_area
    }
    set out [open $reports/${stage}_summary.rpt w]
    puts $out $summary
    close $out
    puts $summary
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes {func_fast shift_fast func_slow} -group_path_count 20 \
        -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

# Signals stay on Metal1 to Metal5; TopMetal1 carries the grid and TopMetal2 is the SoC's.
proc route_globally {{congestion_report ""}} {
    global routing_layers routing_adjustments vertical_layers margin_adjustment
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_routing_layers -signal $routing_layers
    dict for {layers share} $routing_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }

    # die margins beside the macros
    # Metal1 to Metal4 are blocked over the macros, so nets from the south band squeezed up the narrow
    # margin between a flush macro and the die edge, which its tracks cannot carry. The vertical layers
    # of that margin are closed, and these nets go round the macro's inner edge.
    set core [$block getCoreArea]
    set die [$block getDieArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] == [$core xMin]} {
            set margin [list 0 [$box yMin] [$core xMin] [$box yMax]]
        } elseif {[$box xMax] == [$core xMax]} {
            set margin [list [$core xMax] [$box yMin] [$die xMax] [$box yMax]]
        } else {
            continue
        }
        set margin [lmap value $margin { expr {double($value) / $dbu} }]
        foreach layer $vertical_layers {
            set_global_routing_region_adjustment $margin -layer $layer -adjustment $margin_adjustment
        }
    }

    if {$congestion_report ne ""} {
        file mkdir [file dirname $congestion_report]
        global_route -congestion_report_file $congestion_report -verbose -allow_congestion
    } else {
        global_route -allow_congestion
    }
}

# Setup repair moves no cell once the tree stands, since its cell moves shift clock cells as well.
proc repair_after_tree {} {
    global design_slew_margin design_cap_margin setup_margin hold_margin
    repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
    repair_timing -setup -setup_margin $setup_margin -phases LEGACY
    repair_timing -hold -hold_margin $hold_margin
}
