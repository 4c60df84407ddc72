source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
read_db $build/14_final.odb
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
    read_liberty $lib
}

# The timing model would count the driving cell of the clock port into every arc, so the views are
# made from a copy of the constraints without driving cells; the SoC sets its own.
set sdc $views/${::env(FLOW_TOP)}_$corner.sdc
set in [open [dict get $sdc_files func]]
set out [open $sdc w]
foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $out $line
    }
}
close $in
close $out
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
read_spef $build/14_final.spef

write_timing_model -library_name $::env(FLOW_TOP)_$corner $views/$::env(FLOW_TOP)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
    write_verilog $views/$::env(FLOW_TOP).v
    file copy -force $build/14_final.spef $views/$::env(FLOW_TOP).spef
    write_sdc $views/$::env(FLOW_TOP).sdc
}
