source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scenes.tcl

set clock_tree_built 1
load_scenes 10_antennas

# Plain fill only: the decap cells break the kit's Metal1 spacing rule where they meet the routes.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage 11_fill
