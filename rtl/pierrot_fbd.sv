module pierrot_fbd #(
  parameter int NUM_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [31:0]  s_cmd_tdata,
  input  logic         s_cmd_tuser,
  input  logic         s_cmd_tlast,
  input  logic         s_cmd_tvalid,
  output logic         s_cmd_tready,
  output logic [127:0] m_pix_tdata,
  output logic [2:0]   m_pix_tuser,
  output logic         m_pix_tlast,
  output logic         m_pix_tdest,
  output logic         m_pix_tvalid,
  input  logic         m_pix_tready
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic rst_n_sync;

  fbd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_n_sync)
  );

  // command parser and configuration
  logic          frame_start;
  logic          frame_busy;
  logic          frame_done;
  logic [6:0]    cfg_tiles;
  logic [7:0]    cfg_luma_rows;
  logic [6:0]    cfg_chroma_rows;
  logic [31:0]   cfg_luma_base;
  logic [31:0]   cfg_chroma_base;
  logic [31:0]   cfg_pitch;
  logic          cfg_dest;
  logic [1663:0] profile_table;
  logic          packet_error;

  fbd_cmd u_cmd (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .s_cmd_tdata(s_cmd_tdata),
    .s_cmd_tuser(s_cmd_tuser),
    .s_cmd_tlast(s_cmd_tlast),
    .s_cmd_tvalid(s_cmd_tvalid),
    .s_cmd_tready(s_cmd_tready),
    .frame_done(frame_done),
    .frame_start(frame_start),
    .frame_busy(frame_busy),
    .cfg_tiles(cfg_tiles),
    .cfg_luma_rows(cfg_luma_rows),
    .cfg_chroma_rows(cfg_chroma_rows),
    .cfg_luma_base(cfg_luma_base),
    .cfg_chroma_base(cfg_chroma_base),
    .cfg_pitch(cfg_pitch),
    .cfg_dest(cfg_dest),
    .profile_table(profile_table),
    .packet_error(packet_error)
  );

  // read master
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_room;
  logic         slot_release;

  fbd_axi_rd u_axi_rd (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .frame_busy(frame_busy),
    .cfg_tiles(cfg_tiles),
    .cfg_luma_rows(cfg_luma_rows),
    .cfg_chroma_rows(cfg_chroma_rows),
    .cfg_luma_base(cfg_luma_base),
    .cfg_chroma_base(cfg_chroma_base),
    .cfg_pitch(cfg_pitch),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_room(beat_room),
    .slot_release(slot_release)
  );

  // tile buffer
  logic [NUM_LANES-1:0] tile_claim;
  logic [NUM_LANES-1:0] tile_beat;
  logic [127:0]         tile_data;
  logic [10:0]          tile_tag;
  logic                 tile_error;
  logic                 row_open;
  logic                 row_bank;
  logic                 row_first;
  logic                 row_chroma;
  logic                 row_final;
  logic [1:0]           bank_free;

  fbd_tile_buf #(
    .NUM_LANES(NUM_LANES)
  ) u_tile_buf (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .cfg_tiles(cfg_tiles),
    .cfg_luma_rows(cfg_luma_rows),
    .cfg_chroma_rows(cfg_chroma_rows),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_error(beat_error),
    .beat_ready(m_axi_rready),
    .beat_room(beat_room),
    .slot_release(slot_release),
    .tile_error(tile_error),
    .tile_claim(tile_claim),
    .tile_beat(tile_beat),
    .tile_data(tile_data),
    .tile_tag(tile_tag),
    .row_open(row_open),
    .row_bank(row_bank),
    .row_first(row_first),
    .row_chroma(row_chroma),
    .row_final(row_final),
    .bank_free(bank_free)
  );

  // decode lanes
  logic [NUM_LANES-1:0]    wr_valid;
  logic [NUM_LANES-1:0]    wr_half;
  logic [NUM_LANES-1:0]    wr_bank;
  logic [2*NUM_LANES-1:0]  wr_line;
  logic [7*NUM_LANES-1:0]  wr_x;
  logic [NUM_LANES-1:0]    wr_last;
  logic [64*NUM_LANES-1:0] wr_data;

  fbd_lane u_lane [NUM_LANES-1:0] (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .tile_claim(tile_claim),
    .tile_beat(tile_beat),
    .tile_data(tile_data),
    .tile_tag(tile_tag),
    .profile_table(profile_table),
    .wr_valid(wr_valid),
    .wr_half(wr_half),
    .wr_bank(wr_bank),
    .wr_line(wr_line),
    .wr_x(wr_x),
    .wr_last(wr_last),
    .wr_data(wr_data)
  );

  // raster banks and output stream
  fbd_raster #(
    .NUM_LANES(NUM_LANES)
  ) u_raster (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .cfg_tiles(cfg_tiles),
    .cfg_dest(cfg_dest),
    .packet_error(packet_error),
    .tile_error(tile_error),
    .row_open(row_open),
    .row_bank(row_bank),
    .row_first(row_first),
    .row_chroma(row_chroma),
    .row_final(row_final),
    .bank_free(bank_free),
    .wr_valid(wr_valid),
    .wr_half(wr_half),
    .wr_bank(wr_bank),
    .wr_line(wr_line),
    .wr_x(wr_x),
    .wr_last(wr_last),
    .wr_data(wr_data),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tdest(m_pix_tdest),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready),
    .frame_done(frame_done)
  );

endmodule
