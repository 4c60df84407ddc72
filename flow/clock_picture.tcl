source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# clock routes over the cells; every other net hidden
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Reset false} -display_option {Nets/Scan false} \
    -display_option {Instances/StdCells/Sequential false} \
    -display_option {Instances/Physical/Other false} -display_option {Instances/Physical/Welltap false} \
    $::env(PICTURE_PNG)
