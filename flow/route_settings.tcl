# clock tree
set clock_max_skew 0.15
# slew at register clock pins that a smaller leaf buffer may reach, slow corner, in ns; the builder's own
# leaves reach 0.113 ns, and sign-off allows 0.15 ns at the typical corner, where slews are a third lower
set clock_leaf_slew 0.14
set memory_clock_buffer sg13g2_buf_8
# lead of the memory clock pins over the register leaves, in ns
set memory_clock_lead 0.5

# clock balance: memory trunks and ladders, and delay ahead of early clock gates
# A ladder stage takes about 0.1 ns at the slow corner, so the taps land within about half of that.
set memory_trunk_cell sg13g2_buf_16
set memory_trunk_step 500.0
set memory_ladder_cell sg13g2_buf_2
set memory_ladder_stages 16
set branch_delay_cell sg13g2_buf_1
set branch_tolerance 0.05
# A subtree whose registers all come later than this behind the mean on the routed block is hung from an
# earlier buffer of its branch, by an estimate of the clock wire's delay at the slow corner, in ns per um.
set late_subtree_tolerance 0.08
set clock_wire_delay_per_um 0.0004
set rehook_reach 600.0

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
# margin under the antenna ratios kept on the nets that the ECO routes again, in percent
set eco_antenna_margin 5
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
