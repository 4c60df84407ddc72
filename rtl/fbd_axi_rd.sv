module fbd_axi_rd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_busy,
  input  logic [6:0]   cfg_tiles,
  input  logic [7:0]   cfg_luma_rows,
  input  logic [6:0]   cfg_chroma_rows,
  input  logic [31:0]  cfg_luma_base,
  input  logic [31:0]  cfg_chroma_base,
  input  logic [31:0]  cfg_pitch,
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
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_error,
  input  logic         beat_room,
  input  logic         slot_release
);

  localparam logic [2:0] BURST_SIZE = 3'b100;
  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [3:0] BURST_CACHE = 4'b0010;
  localparam logic [2:0] BURST_PROT = 3'b000;
  localparam logic [7:0] SLOTS = 8'd128;
  localparam logic [6:0] BURST_TILES = 7'd8;

  assign m_axi_arsize = BURST_SIZE;
  assign m_axi_arburst = BURST_INCR;
  assign m_axi_arcache = BURST_CACHE;
  assign m_axi_arprot = BURST_PROT;

  // open every gate while the reset is applied, so that gated flops take their
  // reset value in simulators where the reset arrives without a falling edge
  logic reset_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  // tile-row walker
  logic        walk_active;
  logic        walk_chroma;
  logic [31:5] walk_address;
  logic [31:5] walk_row_base;
  logic [6:0]  walk_tiles_left;
  logic [7:0]  walk_rows_left;
  logic        burst_ready;
  logic [3:0]  burst_tiles;
  logic [3:0]  burst_tiles_next;
  logic        burst_load;
  logic        burst_covered;
  logic [7:0]  credits;
  logic [7:0]  credits_next;
  logic        issue;
  logic        row_end;
  logic        plane_end;
  logic [31:5] next_row_base;
  logic [7:0]  tiles_to_page;
  logic [6:0]  tiles_limit;

  assign issue = burst_ready && !m_axi_arvalid && burst_covered;
  assign burst_load = walk_active && !burst_ready;

  // unit clock for the walker and the credits, open on activity
  logic unit_clk;

  fbd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(frame_start | burst_load | issue | slot_release | reset_hold),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  assign row_end = walk_tiles_left == 7'(burst_tiles);
  assign plane_end = walk_rows_left == 8'd1;

  // burst length: up to 8 tiles, within the row and the 4 KB page
  assign tiles_to_page = 8'd128 - 8'(walk_address[11:5]);

  always_comb begin
    tiles_limit = walk_tiles_left;
    if (tiles_limit > BURST_TILES) begin
      tiles_limit = BURST_TILES;
    end
    if (8'(tiles_limit) > tiles_to_page) begin
      tiles_limit = tiles_to_page[6:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_chroma <= 1'b0;
      walk_address <= '0;
      walk_row_base <= '0;
      walk_tiles_left <= '0;
      walk_rows_left <= '0;
      burst_ready <= 1'b0;
    end else if (frame_start) begin
      walk_active <= 1'b1;
      walk_chroma <= 1'b0;
      walk_address <= cfg_luma_base[31:5];
      walk_row_base <= cfg_luma_base[31:5];
      walk_tiles_left <= cfg_tiles;
      walk_rows_left <= cfg_luma_rows;
      burst_ready <= 1'b0;
    end else if (issue) begin
      burst_ready <= 1'b0;
      if (!row_end) begin
        walk_address <= walk_address + 27'(burst_tiles);
        walk_tiles_left <= walk_tiles_left - 7'(burst_tiles);
      end else if (!plane_end) begin
        walk_address <= next_row_base;
        walk_row_base <= next_row_base;
        walk_tiles_left <= cfg_tiles;
        walk_rows_left <= walk_rows_left - 8'd1;
      end else if (!walk_chroma) begin
        walk_chroma <= 1'b1;
        walk_address <= cfg_chroma_base[31:5];
        walk_row_base <= cfg_chroma_base[31:5];
        walk_tiles_left <= cfg_tiles;
        walk_rows_left <= {1'b0, cfg_chroma_rows};
      end else begin
        walk_active <= 1'b0;
      end
    end else if (burst_load) begin
      burst_ready <= 1'b1;
    end
  end

  assign burst_tiles_next = (burst_load && !frame_start) ? tiles_limit[3:0] : burst_tiles;

  // next row base, one cycle behind the row base; the burst load after each row
  // change clocks it, and no issue follows a row change sooner than two cycles later
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row_base <= '0;
    end else begin
      next_row_base <= walk_row_base + cfg_pitch[31:5];
    end
  end

  // slot credits and burst size, with the credit check one cycle ahead of the
  // issue, so that the issue is a gate enable
  assign credits_next = credits - (issue ? 8'(burst_tiles) : 8'd0) + 8'(slot_release);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= SLOTS;
      burst_tiles <= '0;
      burst_covered <= 1'b1;
    end else begin
      credits <= credits_next;
      burst_tiles <= burst_tiles_next;
      burst_covered <= credits_next >= 8'(burst_tiles_next);
    end
  end

  // address channel, loaded at each issue and held while valid
  logic address_clk;

  fbd_clock_gate u_address_gate (
    .clk(clk),
    .enable(issue | reset_hold),
    .scan_en(scan_en),
    .gclk(address_clk)
  );

  // a burst is whole tiles: address bits 4:0 are zero and arlen is odd
  logic [31:5] address_upper;
  logic [2:0]  last_tile;

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_upper <= '0;
      last_tile <= '0;
    end else begin
      address_upper <= walk_address;
      last_tile <= 3'(burst_tiles - 4'd1);
    end
  end

  assign m_axi_araddr = {address_upper, 5'd0};
  assign m_axi_arlen = {4'd0, last_tile, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
    end else begin
      m_axi_arvalid <= issue || (m_axi_arvalid && !m_axi_arready);
    end
  end

  // read data boundary registers, clocked on the handshake only; rvalid comes
  // from the fabric's register and passes one gate, within the AXI input budget
  logic data_clk;

  fbd_clock_gate u_data_gate (
    .clk(clk),
    .enable((m_axi_rvalid & m_axi_rready) | reset_hold),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_error <= 1'b0;
    end else begin
      beat_data <= m_axi_rdata;
      beat_error <= m_axi_rresp[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      beat_valid <= m_axi_rvalid && m_axi_rready;
      m_axi_rready <= beat_room && frame_busy;
    end
  end

endmodule
