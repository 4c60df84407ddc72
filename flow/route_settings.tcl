# clock tree
set clock_max_skew 0.15
# longest global route of a clock net, in um, beyond which the net takes a spacing rule and a strong
# driver; a branch net of 1,727 um coupled 0.245 of the supply into its far leaf, and nets of about 1 mm
# reached 0.21 to 0.23 (run record Clock network on release 1.3)
set clock_net_reach 600
# The nets above the leaves keep twice the spacing from their neighbours (run record Clock network on
# release 1.3).
set clock_spacing *2
# width and spacing of a net above the leaves that is routed over the reach; on the tracks of 0.42 um a
# spacing of three times the default moves no neighbour of a single-width wire, so the wire doubles too,
# which halves the resistance that holds the far end and puts the neighbours 0.96 um away
set clock_wide_width *2
set clock_wide_spacing *3
# leaf buffer sizes, smallest first; a leaf steps along them for the slew at its clock pins
set clock_leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# slew at register clock pins, slow corner, in ns: a leaf is made smaller at the clock tree stage only
# while the estimate stays within the aim, and larger above it; sign-off's limit is 0.15 ns at the typical
# corner, where slews are a third lower, and extraction added at most 22 ps to the estimate at any clock
# pin (run clock-ndr); the ECO sizes no leaf
set clock_leaf_slew_estimate 0.14
# arrival window of the registers behind one gate that leaf sizing may fill, in ns; with the branches
# balanced to 0.05 ns this keeps the register spread under the project's 0.25 ns
set clock_branch_spread 0.1

set memory_clock_buffer sg13g2_buf_8
# lead of the memory clock pins over the register leaves on the clock tree stage's estimates, in ns;
# extracted, the register leaves come some 0.07 ns later against the memory pins than estimated (run
# clock-ndr); on clock-long the routed lead came to 0.55 ns, within the plan's 0.5 +/- 0.15 ns
set memory_clock_lead 0.43

# clock balance: memory trunks and ladders, and delay ahead of early clock gates
# A ladder stage takes about 0.1 ns at the slow corner, so the taps land within about half of that.
set memory_trunk_cell sg13g2_buf_16
set memory_trunk_step $clock_net_reach
set memory_ladder_cell sg13g2_buf_2
set memory_ladder_stages 16
set branch_delay_cell sg13g2_buf_1
set branch_tolerance 0.05

# rc corners
# Sign-off extracts with the kit's rules and times the slow corner with every capacitance 12% over
# nominal and the fast corner 12% under it. Estimates and extracted wires here are scaled alike.
set rc_scale {slow 1.12 fast 0.88}

# repair after the tree
# Slew and load keep a share in hand for the detours of detailed routing round the memories.
set design_slew_margin 10
set design_cap_margin 10
# Hold slack kept in hand at every end. On four routed layouts the flow's worst hold lay at most 9 ps
# above sign-off's, so 0.02 ns covers its extraction twice over (run record Power recovery).
set hold_margin 0.02
# Guard band on setup over sign-off's slow corner, for what the estimates of later changes leave out.
set setup_margin 0.05

# global route
# Metal1 holds the cells' pins and rails and takes only short hops. The cuts on Metal2 and Metal3 are
# kept low: at higher cuts the mouths of the memory channels overflow.
set routing_adjustments {
    Metal1 0.8
    Metal2 0.3
    Metal3 0.15
    Metal4-Metal5 0.05
}
set vertical_layers {Metal2 Metal4}
# Metal1 kept clear round each macro, in um
set macro_metal1_band 1.0
set margin_adjustment 0.95

# antennas and fill
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# capacitance of each decap cell between the supplies at the typical corner, in F, from the kit's models
# (run record Decoupling cells)
set decap_cells {sg13g2_decap_8 35.47e-15 sg13g2_decap_4 17.92e-15}
