# clock
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Functional mode holds the scan flops in capture and keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# spare clusters
# The two spare flops of a cluster are clocked through the cluster's gate, whose enable stays tied low
# until a change in metal ties it high. The gate is timed open, as it then is, so that the tree is built,
# balanced and checked through it.
set_case_analysis 1 [get_pins -quiet spare_*_gate/GATE]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# memories
# The kit's Liberty gives the read data outputs a capacitance limit of 6.4e-14 in a file whose unit is
# the picofarad, which no wire meets; this holds them to 64 fF, the end of their delay tables.
set_max_capacitance 0.064 [get_pins *u_sram/A_DOUT*]

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
# rst_n is asynchronous and reaches only the synchronizer's first stage here. Its delay is given as 0 so
# that the port counts as constrained; the maximum delay then bounds the wire across the block to that
# stage, and the hold check is dropped because the two stages absorb any arrival.
set reset_input [get_ports rst_n]
set_input_delay {*}$outside 0.0 $reset_input
set_max_delay 4.0 -ignore_clock_latency -from $reset_input
set_false_path -hold -from $reset_input

# axi read master
set axi_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*]
                            m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$outside -max 3.9 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 3.9 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# command stream
set command_inputs [get_ports {s_cmd_tdata[*] s_cmd_tuser s_cmd_tlast s_cmd_tvalid}]
set command_outputs [get_ports s_cmd_tready]
set_input_delay {*}$outside -max 4.35 $command_inputs
set_input_delay {*}$outside -min 0.0 $command_inputs
set_output_delay {*}$outside -max 4.35 $command_outputs
set_output_delay {*}$outside -min 0.0 $command_outputs

# output stream
set pixel_inputs [get_ports m_pix_tready]
set pixel_outputs [get_ports {m_pix_tdata[*] m_pix_tuser[*] m_pix_tlast m_pix_tdest m_pix_tvalid}]
set_input_delay {*}$outside -max 3.5 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.5 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# scan ports
# The chain ends are timed in functional mode too, with the output stream's budget.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.5 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
