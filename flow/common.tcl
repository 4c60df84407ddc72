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

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
