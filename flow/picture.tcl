source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; supply straps and rows would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# clock routes over the cells; every other net hidden
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) eq "clock"} {
    foreach control {Nets/Signal Nets/Reset Nets/Scan Instances/StdCells/Sequential Instances/Physical/Other
            Instances/Physical/Welltap} {
        lappend options -display_option [list $control false]
    }
}
save_image -width 2400 {*}$options $::env(PICTURE_PNG)
