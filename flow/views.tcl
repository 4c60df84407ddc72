source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set top $::env(FLOW_TOP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set_thread_count $::env(VIEWS_THREADS)
file mkdir $views $work

# one mode at one corner, with that corner's parasitics of the views
read_db $build/14_final.odb
if {$corner eq "slow"} {
    set libs $slow_libs
    set spef $views/${top}_max.spef
} else {
    set libs $fast_libs
    set spef $views/${top}_min.spef
}
foreach lib $libs {
    read_liberty $lib
}
source $kit_platform/setRC.tcl
read_spef $spef

# The timing model would count the driving cell of the clock port into every arc, so it is made from a
# copy of the constraints without driving cells; the SoC sets its own.
set drivers {}
set model_sdc $work/${mode}_$corner.sdc
set in [open [dict get $sdc_files $mode]]
set out [open $model_sdc w]
foreach line [split [read $in] "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        lappend drivers $line
    } else {
        puts $out $line
    }
}
close $in
close $out
if {![llength $drivers]} {
    error "no set_driving_cell line in [dict get $sdc_files $mode]"
}
# The constraints come after the parasitics, so that the reference pin near the mean arrival is chosen
# on the extracted clock tree, as sign-off chooses it.
set clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
puts "views: ${top}_${mode}_$corner.lib from $spef"
if {$corner ne "slow"} {
    exit
}

# constraints of the mode, as the timer holds them
# The driving cells go back in for the written file. It must stand alone, so a line that sources a
# file or names a path of this machine stops the views.
foreach line $drivers {
    eval $line
}
set sdc $views/${top}_$mode.sdc
write_sdc -no_timestamp $sdc
set in [open $sdc]
set text [read $in]
close $in
foreach pattern {{(^|[\s;\[])source\s} {/(opt|work|var|tmp|home|root|usr)/} {\$::?env}} {
    if {[regexp -line -- $pattern $text line]} {
        error "$sdc is not standalone: $line"
    }
}
puts "views: ${top}_$mode.sdc"
if {$mode ne "func"} {
    exit
}

# abstract
# Every layer that the block uses is closed over the whole die. TopMetal1 holds only the supply straps,
# which are the pins VDD and VSS, so its blockage is taken out and the SoC's vias land on the straps
# without touching an obstruction. A cell with a TopMetal1 obstruction stops the views; signal wires end
# on Metal5.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr straps [expr {[$box getTechLayer] eq $top_layer}]
        }
    }
}
if {!$straps} {
    error "no supply strap on TopMetal1"
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $top_layer} {
            error "cell $name has an obstruction on TopMetal1"
        }
    }
}

set raw $work/${top}_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw
set in [open $raw]
set lines [split [read $in] "\n"]
close $in
set out [open $views/$top.lef w]
set obstruction 0
set skip 0
set dropped 0
foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} {
        set obstruction 1
    } elseif {$obstruction && $word eq "END"} {
        set obstruction 0
        set skip 0
    } elseif {$obstruction && $word eq "LAYER"} {
        set skip [expr {[lindex $line 1] eq "TopMetal1"}]
        incr dropped $skip
    }
    if {!$skip} {
        puts $out $line
    }
}
close $out
if {$dropped != 1} {
    error "expected one TopMetal1 obstruction in the abstract, found $dropped"
}
puts "views: $top.lef, $straps supply strap shapes on TopMetal1"
