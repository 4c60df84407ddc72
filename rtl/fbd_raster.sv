module fbd_raster #(
  parameter int NUM_LANES = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_start,
  input  logic [6:0]              cfg_tiles,
  input  logic                    cfg_dest,
  input  logic                    packet_error,
  input  logic                    tile_error,
  input  logic                    row_open,
  input  logic                    row_bank,
  input  logic                    row_first,
  input  logic                    row_chroma,
  input  logic                    row_final,
  output logic [1:0]              bank_free,
  input  logic [NUM_LANES-1:0]    wr_valid,
  input  logic [NUM_LANES-1:0]    wr_half,
  input  logic [NUM_LANES-1:0]    wr_bank,
  input  logic [2*NUM_LANES-1:0]  wr_line,
  input  logic [7*NUM_LANES-1:0]  wr_x,
  input  logic [NUM_LANES-1:0]    wr_last,
  input  logic [64*NUM_LANES-1:0] wr_data,
  output logic [127:0]            m_pix_tdata,
  output logic [2:0]              m_pix_tuser,
  output logic                    m_pix_tlast,
  output logic                    m_pix_tdest,
  output logic                    m_pix_tvalid,
  input  logic                    m_pix_tready,
  output logic                    frame_done
);

  localparam int OUT_DEPTH = 6;
  localparam int MARK_BITS = 5;
  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_DRAINING = 2'd3;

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

  // unit clock, open on activity
  logic       unit_clk;
  logic       unit_open;
  logic       pins_written;
  logic       full_pending;
  logic       draining;
  logic [2:0] valid_pipe;
  logic       out_nonempty;

  assign unit_open = frame_start | row_open | (|wr_valid) | pins_written | full_pending | draining
                     | (|valid_pipe) | out_nonempty | m_pix_tvalid;

  fbd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_open | reset_hold),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  // line bases, set at frame start
  logic       base_clk;
  logic [8:0] line_base [4];
  logic [8:0] base_three;
  logic [8:0] read_end;
  logic [6:0] last_x;

  fbd_clock_gate u_base_gate (
    .clk(unit_clk),
    .enable(frame_start | reset_hold),
    .scan_en(scan_en),
    .gclk(base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_three <= '0;
      read_end <= '0;
      last_x <= '0;
    end else begin
      base_three <= {1'b0, cfg_tiles, 1'b0} + 9'(cfg_tiles);
      read_end <= {cfg_tiles, 2'b00} - 9'd1;
      last_x <= cfg_tiles - 7'd1;
    end
  end

  always_comb begin
    line_base[0] = '0;
    line_base[1] = 9'(cfg_tiles);
    line_base[2] = {1'b0, cfg_tiles, 1'b0};
    line_base[3] = base_three;
  end

  // bank states
  logic [1:0] bank_state [2];
  logic [1:0] bank_first;
  logic [1:0] bank_chroma;
  logic [1:0] bank_final;
  logic [1:0] bank_written;
  logic [1:0] bank_state_next [2];
  logic       drain_bank;
  logic       next_bank;
  logic       start_drain;
  logic       issue;
  logic       issue_end;
  logic [8:0] read_address;
  logic [6:0] read_x;
  logic [2:0] outstanding;
  logic       out_pop;

  assign start_drain = !draining && (bank_state[next_bank] == BANK_FULL);
  assign issue = draining && (outstanding != 3'(OUT_DEPTH));
  assign issue_end = issue && (read_address == read_end);

  always_comb begin
    bank_written = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (wr_valid[lane] && wr_last[lane]) begin
        bank_written[wr_bank[lane]] = 1'b1;
      end
    end
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      case (bank_state[b])
        BANK_FREE: begin
          if (row_open && (row_bank == 1'(b))) begin
            bank_state_next[b] = BANK_FILLING;
          end
        end
        BANK_FILLING: begin
          if (bank_written[b]) begin
            bank_state_next[b] = BANK_FULL;
          end
        end
        BANK_FULL: begin
          if (start_drain && (next_bank == 1'(b))) begin
            bank_state_next[b] = BANK_DRAINING;
          end
        end
        BANK_DRAINING: begin
          if (issue_end && (drain_bank == 1'(b))) begin
            bank_state_next[b] = BANK_FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      bank_free <= 2'b11;
      bank_first <= '0;
      bank_chroma <= '0;
      bank_final <= '0;
      pins_written <= 1'b0;
      full_pending <= 1'b0;
    end else begin
      pins_written <= |wr_valid;
      full_pending <= (bank_state[0] == BANK_FULL) || (bank_state[1] == BANK_FULL);
      for (int b = 0; b < 2; b++) begin
        bank_state[b] <= bank_state_next[b];
        bank_free[b] <= bank_state_next[b] == BANK_FREE;
        if (row_open && (row_bank == 1'(b))) begin
          bank_first[b] <= row_first;
          bank_chroma[b] <= row_chroma;
          bank_final[b] <= row_final;
        end
      end
    end
  end

  // drain in row order
  logic [MARK_BITS-1:0] issue_marks;
  logic                 pending_error;
  logic                 row_begin;
  logic                 row_end_beat;

  assign row_begin = read_address == 9'd0;
  assign row_end_beat = read_address == read_end;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_bank <= 1'b0;
      next_bank <= 1'b0;
      read_address <= '0;
      read_x <= '0;
      outstanding <= '0;
    end else begin
      if (frame_start) begin
        next_bank <= 1'b0;
      end else if (issue_end) begin
        next_bank <= !next_bank;
      end
      if (start_drain) begin
        draining <= 1'b1;
        drain_bank <= next_bank;
        read_address <= '0;
        read_x <= '0;
      end else if (issue) begin
        read_address <= read_address + 9'd1;
        read_x <= (read_x == last_x) ? 7'd0 : read_x + 7'd1;
        if (issue_end) begin
          draining <= 1'b0;
        end
      end
      outstanding <= outstanding + 3'(issue) - 3'(out_pop);
    end
  end

  // markers: final, error, chroma, first, line end
  assign issue_marks = {
    bank_final[drain_bank] & row_end_beat,
    bank_final[drain_bank] & row_end_beat & pending_error,
    bank_chroma[drain_bank] & row_begin,
    bank_first[drain_bank] & row_begin,
    read_x == last_x
  };

  // pending error, read and cleared with the frame's last read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_error <= 1'b0;
    end else begin
      pending_error <= packet_error || tile_error || (pending_error && !(issue && issue_marks[4]));
    end
  end

  // macro pins and capture, macro m = 2 x bank + half
  logic [1:0]   read_bank;
  logic [127:0] capture_data [2];
  logic [3:0]   pin_men;
  logic [3:0]   pin_wen;
  logic [3:0]   pin_ren;
  logic [8:0]   pin_addr [4];
  logic [63:0]  pin_din [4];
  logic [63:0]  dout [4];

  assign read_bank[0] = issue && !drain_bank;
  assign read_bank[1] = issue && drain_bank;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam int BANK = m / 2;
    localparam int HALF = m % 2;

    logic [NUM_LANES-1:0] select;
    logic                 write_any;
    logic [1:0]           write_line;
    logic [6:0]           write_x;
    logic [63:0]          write_data;
    logic [8:0]           write_address;
    logic                 din_clk;
    logic                 macro_men;
    logic                 macro_wen;
    logic                 macro_ren;
    logic [8:0]           macro_addr;
    logic [63:0]          macro_din;

    // write port select, one-hot by the slot schedule
    always_comb begin
      write_line = '0;
      write_x = '0;
      write_data = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        select[lane] = wr_valid[lane] && (wr_bank[lane] == 1'(BANK)) && (wr_half[lane] == 1'(HALF));
        write_line = write_line | (wr_line[2*lane +: 2] & {2{select[lane]}});
        write_x = write_x | (wr_x[7*lane +: 7] & {7{select[lane]}});
        write_data = write_data | (wr_data[64*lane +: 64] & {64{select[lane]}});
      end
    end

    assign write_any = |select;
    assign write_address = line_base[write_line] + 9'(write_x);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_men <= 1'b0;
        macro_wen <= 1'b0;
        macro_ren <= 1'b0;
        macro_addr <= '0;
      end else begin
        macro_men <= write_any | read_bank[BANK];
        macro_wen <= write_any;
        macro_ren <= read_bank[BANK];
        macro_addr <= read_bank[BANK] ? read_address : write_address;
      end
    end

    fbd_clock_gate u_din_gate (
      .clk(unit_clk),
      .enable(write_any | reset_hold),
      .scan_en(scan_en),
      .gclk(din_clk)
    );

    always_ff @(posedge din_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_din <= '0;
      end else begin
        macro_din <= write_data;
      end
    end

    assign pin_men[m] = macro_men;
    assign pin_wen[m] = macro_wen;
    assign pin_ren[m] = macro_ren;
    assign pin_addr[m] = macro_addr;
    assign pin_din[m] = macro_din;

`ifndef SYNTHESIS
    // a scan shift loads the flops outside the slot schedule, and their state means nothing until the
    // next reset, so the checks pause from the first shift edge until then.
    logic checks_on;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        checks_on <= 1'b1;
      end else begin
        checks_on <= checks_on && !scan_en;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ((select & (select - 1'b1)) == '0);
        assert (!(write_any && read_bank[BANK]));
      end
    end
`endif
  end

  fbd_sram_512x64 u_bank0_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men[0]),
    .wen(pin_wen[0]),
    .ren(pin_ren[0]),
    .addr(pin_addr[0]),
    .din(pin_din[0]),
    .dout(dout[0])
  );

  fbd_sram_512x64 u_bank0_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men[1]),
    .wen(pin_wen[1]),
    .ren(pin_ren[1]),
    .addr(pin_addr[1]),
    .din(pin_din[1]),
    .dout(dout[1])
  );

  fbd_sram_512x64 u_bank1_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men[2]),
    .wen(pin_wen[2]),
    .ren(pin_ren[2]),
    .addr(pin_addr[2]),
    .din(pin_din[2]),
    .dout(dout[2])
  );

  fbd_sram_512x64 u_bank1_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men[3]),
    .wen(pin_wen[3]),
    .ren(pin_ren[3]),
    .addr(pin_addr[3]),
    .din(pin_din[3]),
    .dout(dout[3])
  );

  for (genvar b = 0; b < 2; b++) begin : g_capture
    logic capture_clk;
    logic capture_enable;
    logic [127:0] data;

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_enable <= 1'b0;
      end else begin
        capture_enable <= pin_ren[2*b];
      end
    end

    fbd_clock_gate u_capture_gate (
      .clk(unit_clk),
      .enable(capture_enable | reset_hold),
      .scan_en(scan_en),
      .gclk(capture_clk)
    );

    // read data goes straight from the macro outputs into these flops: the
    // 512x64 read leaves no time in the cycle for logic
    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= {dout[2*b+1], dout[2*b]};
      end
    end
    assign capture_data[b] = data;
  end

  // marker pipeline beside the read
  logic [MARK_BITS-1:0] marks_pins;
  logic [MARK_BITS-1:0] marks_dout;
  logic [MARK_BITS-1:0] marks_capture;
  logic [2:0]           bank_pipe;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      marks_pins <= '0;
      marks_dout <= '0;
      marks_capture <= '0;
      valid_pipe <= '0;
      bank_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      bank_pipe <= {bank_pipe[1:0], drain_bank};
      if (issue) begin
        marks_pins <= issue_marks;
      end
      marks_dout <= marks_pins;
      marks_capture <= marks_dout;
    end
  end

  // output queue, reads issued only against its free entries
  logic [MARK_BITS+127:0] out_head;
  logic [2:0]             out_count;
  logic [127:0]           push_data;

  assign push_data = bank_pipe[2] ? capture_data[1] : capture_data[0];
  assign out_pop = out_nonempty && (!m_pix_tvalid || m_pix_tready);

  fbd_queue #(
    .WIDTH(MARK_BITS + 128),
    .DEPTH(OUT_DEPTH)
  ) u_out_queue (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_open(reset_hold),
    .push(valid_pipe[2]),
    .push_data({marks_capture, push_data}),
    .pop(out_pop),
    .head_data(out_head),
    .nonempty(out_nonempty),
    .count(out_count)
  );

  // output stream registers
  logic out_clk;
  logic out_final;

  fbd_clock_gate u_out_gate (
    .clk(unit_clk),
    .enable(out_nonempty | reset_hold),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tdata <= '0;
      m_pix_tuser <= '0;
      m_pix_tlast <= 1'b0;
      m_pix_tdest <= 1'b0;
      out_final <= 1'b0;
    end else if (out_pop) begin
      m_pix_tdata <= out_head[127:0];
      m_pix_tlast <= out_head[128];
      m_pix_tuser <= {out_head[131], out_head[130], out_head[129]};
      m_pix_tdest <= cfg_dest;
      out_final <= out_head[132];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_pix_tvalid <= 1'b0;
    end else begin
      m_pix_tvalid <= out_pop || (m_pix_tvalid && !m_pix_tready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= m_pix_tvalid && m_pix_tready && out_final;
    end
  end

endmodule
