# clock tree
set clock_max_skew 0.15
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

# repair after the tree
# Sign-off's extraction reads long wires slower than the estimates, and a memory data pin whose
# route detoured round its macro passed here and failed there; slew and load keep this share in hand.
set design_slew_margin 25
set design_cap_margin 20
# hold slack kept in hand at every end; the memories' inputs need it
set hold_margin 0.1
# Sign-off times the slow corner on its largest RC, about 12% over the flow's extraction; on the reset's
# recovery paths, long chains of buffers and wire, that came to 0.35 ns.
set setup_margin 0.35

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
