# kit
# The views are those of the open flow's IHP platform, which sign-off reads too. Its technology LEF
# differs from the kit's in the TopMetal1 pitch and the names of the via rules. The memories' Liberty
# comes from a run-time copy whose read data capacitance limit is in the file's own unit (see the
# constraints); the kit's limit would put a buffer behind every read data pin.
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set cell_lefs [list $kit_platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach memory $memories {
    lappend cell_lefs $kit_platform/lef/$memory.lef
    lappend slow_libs $::env(MEMORY_VIEWS)/${memory}_slow_1p08V_125C.lib
}
set site CoreSite

# cells kept out of synthesis and repair
# Scan flops come in only by the flop swap. sg13g2_dfrbp_2 stays out as in the kit's own flow.
# Latches, tri-state drivers, the plain clock gate and the bus keeper have no place in this design.
set dont_use_cells {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# floorplan
set utilization 0.54
# share of the standard-cell area that placement adds before the placed check: tie cells for the
# tied macro pins, the port buffers, the trees of scan_en and the reset, and design-rule buffers
set placement_growth 0.07
set aspect_ratio 2.0
# core of the outline fixed at RTL freeze, on the 0.48 x 3.78 um grid, in um
set core_size {2386.08 1194.48}
set core_margin {9.6 7.56}
set macro_channel 100.0
set south_band 150.0
set halo_pin_edge 10.0
set halo_other_edges 40.0
set macro_blocked_layers {Metal1 Metal2 Metal3 Metal4}
# farthest a read data capture flop may sit from its A_DOUT pin, and a boundary flop from its port's pin,
# centre to centre, in um
set capture_reach 60.0
set boundary_reach 60.0
set south_pin_layer Metal2
set north_pin_layer Metal2
set north_pin_pitch 4.8
set south_pin_margin 20.0

# tracks: Metal1 to Metal5 on the cells' grid
set track_pitch {0.48 0.42}
set routing_layers Metal1-Metal5
set unused_layers {TopMetal2}

# power grid
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 15.0
set macro_strap_offset 4.0

# placement
set place_density 0.60
set thread_count 8

# spare cells
# A cluster holds the functions that a metal-only change would need, the common gates at two drives,
# with two scan flops and a clock gate of the kinds the design uses (run record Spare cells); the clock
# gate clocks the two flops.
set spare_prefix spare_
set spare_cluster {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_8
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_nor2_2
    sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_nand3_1 sg13g2_nor3_1
    sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_mux2_1
    sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1
}
set spare_pitch {400.0 300.0}
# farthest register from a cluster, along x and y, in um
set spare_reach 350.0

# scan
set scan_chains 8
set reset_synchronizer u_reset_sync
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# pin order, west to east, each bus in ascending bit order
set south_pins {
    m_axi_araddr m_axi_arlen m_axi_arsize m_axi_arburst m_axi_arcache m_axi_arprot m_axi_arvalid m_axi_arready
    m_axi_rdata m_axi_rresp m_axi_rlast m_axi_rvalid m_axi_rready
    s_cmd_tdata s_cmd_tuser s_cmd_tlast s_cmd_tvalid s_cmd_tready
    m_pix_tdata m_pix_tuser m_pix_tlast m_pix_tdest m_pix_tvalid m_pix_tready
}
set north_pins {clk rst_n scan_en test_mode scan_in scan_out}
