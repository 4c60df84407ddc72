source [file dirname [info script]]/settings.tcl

set build $::env(FLOW_BUILD)
set_thread_count $thread_count

proc read_libraries {} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_kit {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_libraries
}

proc load_stage {stage} {
    global build kit_platform dont_use_cells
    read_db $build/$stage.odb
    read_libraries
    read_sdc $::env(FLOW_SDC)
    source $kit_platform/setRC.tcl
    set_dont_use $dont_use_cells
}

proc pin_name {iterm} {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# the span of a net's pins along x and y, in database units
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the reset net that the registers driving the output ports share, with those registers
proc output_reset {block} {
    set registers {}
    set reset_net ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set register [driver_of [$bterm getNet]]
        if {$register eq "" || [$register findITerm RESET_B] eq "NULL"} continue
        set net [[$register findITerm RESET_B] getNet]
        if {$reset_net eq ""} {
            set reset_net $net
        } elseif {$net ne $reset_net} {
            error "output register [$register getName] is not on the reset net [$reset_net getName]"
        }
        dict set registers [$register getName] $register
    }
    if {[dict size $registers] < 150} {
        error "only [dict size $registers] output registers found on the reset net"
    }
    return [list $reset_net [dict values $registers]]
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
