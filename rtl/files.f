rtl/fbd_reset_sync.sv
rtl/fbd_clock_gate.sv
rtl/fbd_sram_256x64.sv
rtl/fbd_sram_512x64.sv
rtl/fbd_queue.sv
rtl/fbd_cmd.sv
rtl/fbd_axi_rd.sv
rtl/fbd_tile_buf.sv
rtl/fbd_hadamard4.sv
rtl/fbd_recon.sv
rtl/fbd_lane.sv
rtl/fbd_raster.sv
rtl/pierrot_fbd.sv
