module fbd_tile_buf #(
  parameter int NUM_LANES = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,
  input  logic [6:0]           cfg_tiles,
  input  logic [7:0]           cfg_luma_rows,
  input  logic [6:0]           cfg_chroma_rows,
  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,
  input  logic                 beat_error,
  input  logic                 beat_ready,
  output logic                 beat_room,
  output logic                 slot_release,
  output logic                 tile_error,
  output logic [NUM_LANES-1:0] tile_claim,
  output logic [NUM_LANES-1:0] tile_beat,
  output logic [127:0]         tile_data,
  output logic [10:0]          tile_tag,
  output logic                 row_open,
  output logic                 row_bank,
  output logic                 row_first,
  output logic                 row_chroma,
  output logic                 row_final,
  input  logic [1:0]           bank_free
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_BITS = 3;

  function automatic logic [3:0] slot_start(int lane);
    if (NUM_LANES == 2) begin
      return 4'(8 * lane);
    end
    return 4'(5 * lane);
  endfunction

  function automatic logic phase_owned(logic [3:0] phase_value);
    logic owned;
    owned = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if ((phase_value == slot_start(lane)) || (phase_value == slot_start(lane) + 4'd1)) begin
        owned = 1'b1;
      end
    end
    return owned;
  endfunction

  function automatic logic phase_start(logic [3:0] phase_value);
    logic start;
    start = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (phase_value == slot_start(lane)) begin
        start = 1'b1;
      end
    end
    return start;
  endfunction

  // slot schedule, free running from reset release
  logic [3:0]           phase;
  logic [NUM_LANES-1:0] turn;
  logic                 write_open;
  logic                 claim_due;
  logic                 hand_active;
  logic [7:0]           ready_tiles;
  logic                 pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      turn <= '0;
      write_open <= 1'b0;
      claim_due <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        turn[lane] <= phase + 4'd2 == slot_start(lane);
      end
      write_open <= !phase_owned(phase + 4'd2);
      // a possible hand-out in the next cycle; on the free-running clock, as the
      // unit clock is closed while a ready tile waits for its turn
      claim_due <= phase_start(phase + 4'd2) && (hand_active || frame_start) && ((ready_tiles != 8'd0) || pop);
    end
  end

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
  logic unit_clk;
  logic unit_open;
  logic hand_busy;
  logic pin_men;

  assign unit_open = frame_start | beat_valid | queue_nonempty | pin_men | claim_due | hand_busy;

  fbd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_open | reset_hold),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  // write queue
  logic [128:0]          head;
  logic                  queue_nonempty;
  logic [COUNT_BITS-1:0] queue_count;
  logic [COUNT_BITS-1:0] fill_next;

  assign pop = queue_nonempty & write_open;

  fbd_queue #(
    .WIDTH(129),
    .DEPTH(QUEUE_DEPTH),
    .COUNT_BITS(COUNT_BITS)
  ) u_queue (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_open(reset_hold),
    .push(beat_valid),
    .push_data({beat_error, beat_data}),
    .pop(pop),
    .head_data(head),
    .nonempty(queue_nonempty),
    .count(queue_count)
  );

  // a beat accepted at the port reaches the queue two cycles later, so count
  // the one that the current ready may still bring
  assign fill_next = queue_count + COUNT_BITS'(beat_valid) - COUNT_BITS'(pop);
  assign beat_room = fill_next + COUNT_BITS'(beat_ready) <= COUNT_BITS'(QUEUE_DEPTH - 1);

  // slot error flags
  logic [7:0]   write_address;
  logic [127:0] slot_error;
  logic         flag_clk;

  fbd_clock_gate u_flag_gate (
    .clk(unit_clk),
    .enable(pop | reset_hold),
    .scan_en(scan_en),
    .gclk(flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_error <= '0;
    end else begin
      slot_error[write_address[7:1]] <= head[128] | (write_address[0] & slot_error[write_address[7:1]]);
    end
  end

  // hand-out
  logic [6:0] hand_x;
  logic [8:0] hand_row;
  logic [8:0] last_row;
  logic [6:0] read_slot;
  logic       second_read;
  logic       hand_bank;
  logic       row_start;
  logic       row_done;
  logic       claim_now;
  logic       tile_written;

  assign hand_bank = hand_row[0];
  assign row_start = hand_x == 7'd0;
  assign row_done = hand_x == cfg_tiles - 7'd1;
  assign tile_written = pop & write_address[0];

  // bank_free falls the cycle after row_open, and the bank's next row comes up
  // two hand-outs later at the earliest, so the filling bank needs no hold here
  assign claim_now = (|turn) && hand_active && (ready_tiles != 8'd0) && (!row_start || bank_free[hand_bank]);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_active <= 1'b0;
      hand_x <= '0;
      hand_row <= '0;
      last_row <= '0;
    end else if (frame_start) begin
      hand_active <= 1'b1;
      hand_x <= '0;
      hand_row <= '0;
      last_row <= 9'(cfg_luma_rows) + 9'(cfg_chroma_rows) - 9'd1;
    end else if (claim_now) begin
      if (row_done) begin
        hand_x <= '0;
        hand_row <= hand_row + 9'd1;
        if (hand_row == last_row) begin
          hand_active <= 1'b0;
        end
      end else begin
        hand_x <= hand_x + 7'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_tiles <= '0;
      write_address <= '0;
      read_slot <= '0;
      second_read <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      ready_tiles <= ready_tiles + 8'(tile_written) - 8'(claim_now);
      if (pop) begin
        write_address <= write_address + 8'd1;
      end
      if (second_read) begin
        read_slot <= read_slot + 7'd1;
      end
      second_read <= claim_now;
      tile_error <= pop & head[128];
    end
  end

  // row notice to the raster
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      row_bank <= 1'b0;
      row_first <= 1'b0;
      row_chroma <= 1'b0;
      row_final <= 1'b0;
    end else begin
      row_open <= claim_now & row_start;
      if (claim_now & row_start) begin
        row_bank <= hand_bank;
        row_first <= hand_row == 9'd0;
        row_chroma <= hand_row == 9'(cfg_luma_rows);
        row_final <= hand_row == last_row;
      end
    end
  end

  // claim pipeline and tags
  logic [NUM_LANES-1:0] claim_second;
  logic [NUM_LANES-1:0] claim_third;
  logic [9:0]           tag_first;
  logic [9:0]           tag_second;
  logic [9:0]           tag_held;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_claim <= '0;
      claim_second <= '0;
      claim_third <= '0;
      tile_beat <= '0;
      hand_busy <= 1'b0;
      slot_release <= 1'b0;
      tag_first <= '0;
      tag_second <= '0;
      tag_held <= '0;
    end else begin
      tile_claim <= turn & {NUM_LANES{claim_now}};
      hand_busy <= claim_now | second_read | (|claim_second) | (|claim_third);
      claim_second <= tile_claim;
      claim_third <= claim_second;
      tile_beat <= claim_second | claim_third;
      slot_release <= |claim_second;
      if (claim_now) begin
        tag_first <= {hand_x, row_done, hand_bank, slot_error[read_slot]};
      end
      tag_second <= tag_first;
      if (|claim_second) begin
        tag_held <= tag_second;
      end
    end
  end

  assign tile_tag = {1'b0, tag_held};

  // macro pins
  logic         pin_wen;
  logic         pin_ren;
  logic [7:0]   pin_addr;
  logic [127:0] pin_din;
  logic         din_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men <= 1'b0;
      pin_wen <= 1'b0;
      pin_ren <= 1'b0;
      pin_addr <= '0;
    end else begin
      pin_men <= claim_now | second_read | pop;
      pin_wen <= !claim_now && !second_read && pop;
      pin_ren <= claim_now | second_read;
      if (claim_now) begin
        pin_addr <= {read_slot, 1'b0};
      end else if (second_read) begin
        pin_addr <= {read_slot, 1'b1};
      end else if (pop) begin
        pin_addr <= write_address;
      end
    end
  end

  fbd_clock_gate u_din_gate (
    .clk(unit_clk),
    .enable(pop | reset_hold),
    .scan_en(scan_en),
    .gclk(din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_din <= '0;
    end else begin
      pin_din <= head[127:0];
    end
  end

  logic [63:0] dout_low;
  logic [63:0] dout_high;

  fbd_sram_256x64 u_ram0 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men),
    .wen(pin_wen),
    .ren(pin_ren),
    .addr(pin_addr),
    .din(pin_din[63:0]),
    .dout(dout_low)
  );

  fbd_sram_256x64 u_ram1 (
    .clk(clk),
    .scan_en(scan_en),
    .men(pin_men),
    .wen(pin_wen),
    .ren(pin_ren),
    .addr(pin_addr),
    .din(pin_din[127:64]),
    .dout(dout_high)
  );

  // read capture, straight from the macro outputs
  logic capture_open;
  logic capture_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_open <= 1'b0;
    end else begin
      capture_open <= pin_ren;
    end
  end

  fbd_clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(capture_open | reset_hold),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_data <= '0;
    end else begin
      tile_data <= {dout_high, dout_low};
    end
  end

`ifndef SYNTHESIS
  // a scan shift loads the flops outside the slot schedule, and their state means nothing until the
  // next reset, so the check pauses from the first shift edge until then.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on && !scan_en;
    end
  end

  // a lane read never meets a queue write
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(claim_now && pop));
    end
  end
`endif

endmodule
