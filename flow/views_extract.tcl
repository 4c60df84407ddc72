source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scenes.tcl

# parasitics of the views
# The layout's own extractor reads setup up to 90 ps apart from sign-off's, so the delivered SPEF comes
# from the open extractor with the kit's rules, as sign-off's does, scaled to each corner.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
foreach {corner copy} [write_corner_spefs $::env(EXTRACT_SPEF)] {
    puts "views: $copy at the $corner corner"
}
