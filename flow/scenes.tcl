source [file dirname [info script]]/route_settings.tcl

# slow and fast corners, each with the memories' own view
set fast_libs [list $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach memory $memories {
    lappend fast_libs $::env(MEMORY_VIEWS)/${memory}_fast_1p32V_m55C.lib
}
set sdc_files [dict create func $::env(FLOW_SDC_FUNC) shift $::env(FLOW_SDC_SHIFT)]

proc read_modes {} {
    global sdc_files
    dict for {mode sdc} $sdc_files {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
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
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    set_scene func_slow
    set_rc_corners
    set_dont_use $dont_use_cells
}

# The kit's wire values, with the capacitance scaled to each scene's corner.
proc set_rc_corners {} {
    global kit_platform rc_scale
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

proc repair_after_tree {} {
    global design_slew_margin design_cap_margin setup_margin hold_margin
    repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
}
