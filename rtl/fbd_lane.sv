module fbd_lane (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tile_claim,
  input  logic          tile_beat,
  input  logic [127:0]  tile_data,
  input  logic [10:0]   tile_tag,
  input  logic [1663:0] profile_table,
  output logic          wr_valid,
  output logic          wr_half,
  output logic          wr_bank,
  output logic [1:0]    wr_line,
  output logic [6:0]    wr_x,
  output logic          wr_last,
  output logic [63:0]   wr_data
);

  // cycles from the claim to the first ram0 write, which the stages below fix
  localparam int RECON_WRITE_DELAY = 16;

  logic                  claim_held;
  logic                  idle;
  logic                  busy;
  logic                  lane_clk;
  logic                  second_beat;
  logic                  first_beat_load;
  logic                  second_beat_load;
  logic [3:0]            step;
  logic                  fetch_valid;
  logic                  entry_valid;
  logic                  coefficient_valid;
  logic                  dequantized_valid;
  logic                  column_valid;
  logic                  residual_valid;
  logic [3:0]            transpose_row;
  logic [3:0]            transpose_column;

  logic                  beat0_clk;
  logic                  beat1_clk;
  logic                  entry_clk;
  logic                  dequantized_clk;
  logic                  residual_clk;

  logic [7:0]            tile_base;
  logic [2:0]            tile_profile;
  logic [7:0]            tile_directions;
  logic                  tile_error;
  logic                  tile_bank;
  logic                  tile_last;
  logic [6:0]            tile_x;
  logic [95:0]           payload_low;
  logic [127:0]          payload_high;
  logic [3:0][55:0]      sub_blocks;
  logic [7:0]            start_base;

  logic [31:0][3:0][12:0] profile_groups;
  logic [3:0][12:0]      group_entries;
  logic [3:0][3:0]       entry_width;
  logic [3:0][2:0]       entry_shift;
  logic [3:0][5:0]       entry_offset;
  logic [3:0]            entry_nonzero;
  logic [1:0]            entry_sub_block;

  logic [55:0]           sub_block;
  logic [3:0][7:0]       window;
  logic [3:0]            window_sign;
  logic [3:0][7:0]       unpacked;
  logic [3:0]            coefficient_load;
  logic [3:0][7:0]       coefficient;
  logic [3:0][2:0]       coefficient_shift;
  logic [3:0]            coefficient_nonzero;

  logic [3:0][8:0]       rounded;
  logic [3:0][9:0]       mantissa;
  logic [3:0][16:0]      scaled;
  logic [3:0][15:0]      dequantized_next;
  logic [3:0][15:0]      dequantized;

  logic [3:0][17:0]      row_pass;
  logic                  vertical;
  logic [3:0]            position;
  logic [3:0][3:0][17:0] transpose;
  logic [3:0][17:0]      column_in;
  logic [3:0][19:0]      column_pass;
  logic [3:0][8:0]       residual_next;
  logic [3:0][8:0]       residual;

  // unit gate
  // Reset opens the gate: a simulation that starts with reset already low sees no reset edge,
  // and flops behind a closed gate would keep their start values. The flag is kept inverted
  // so that a flop with a clear pin holds it as written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_held <= 1'b0;
      idle <= 1'b0;
    end else begin
      claim_held <= tile_claim;
      idle <= ~(tile_claim | claim_held | tile_beat | fetch_valid | column_valid | residual_valid);
    end
  end

  assign busy = ~idle;

  fbd_clock_gate u_lane_gate (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  // stage control
  // Step 0 is the cycle after beat 0; group j of sub-block k is fetched in step 4k + j.
  assign first_beat_load = tile_beat & ~second_beat;
  assign second_beat_load = tile_beat & second_beat;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      step <= 4'd0;
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      coefficient_valid <= 1'b0;
      coefficient_nonzero <= 4'd0;
      dequantized_valid <= 1'b0;
      column_valid <= 1'b0;
      residual_valid <= 1'b0;
      vertical <= 1'b0;
      transpose_row <= 4'd0;
      transpose_column <= 4'd0;
    end else begin
      second_beat <= first_beat_load;
      step <= first_beat_load ? 4'd0 : step + 4'd1;
      fetch_valid <= first_beat_load | (fetch_valid & (step != 4'd15));
      entry_valid <= fetch_valid;
      coefficient_valid <= entry_valid;
      coefficient_nonzero <= entry_nonzero;
      dequantized_valid <= coefficient_valid;
      column_valid <= (step == 4'd6) ? dequantized_valid : column_valid;
      residual_valid <= column_valid;
      vertical <= vertical ^ (step[1:0] == 2'd2);
      transpose_row <= {4{coefficient_valid & (vertical ^ (step[1:0] == 2'd2))}} & position;
      transpose_column <= {4{coefficient_valid & ~(vertical ^ (step[1:0] == 2'd2))}} & position;
    end
  end

  // Group j of a sub-block is in the dequantizer in the step with step[1:0] = j + 3, so the
  // next cycle's array position is step[1:0] + 2.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      position[i] = 2'(step[1:0] + 2'd2) == 2'(i);
    end
  end

  // tile capture
  fbd_clock_gate u_beat0_gate (
    .clk(lane_clk),
    .enable(first_beat_load),
    .scan_en(scan_en),
    .gclk(beat0_clk)
  );

  fbd_clock_gate u_beat1_gate (
    .clk(lane_clk),
    .enable(second_beat_load),
    .scan_en(scan_en),
    .gclk(beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    tile_base <= tile_data[7:0];
    tile_profile <= tile_data[10:8];
    tile_directions <= tile_data[23:16];
    payload_low <= tile_data[127:32];
    tile_error <= tile_tag[0];
    tile_bank <= tile_tag[1];
    tile_last <= tile_tag[2];
    tile_x <= tile_tag[9:3];
  end

  always_ff @(posedge beat1_clk) begin
    payload_high <= tile_data;
  end

  assign sub_blocks = {payload_high, payload_low};
  assign start_base = tile_error ? 8'd0 : tile_base;

  // profile entries of one coefficient group
  assign profile_groups = profile_table;
  assign group_entries = profile_groups[{tile_profile, step[1:0]}];

  fbd_clock_gate u_entry_gate (
    .clk(lane_clk),
    .enable(fetch_valid),
    .scan_en(scan_en),
    .gclk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < 4; i++) begin
      entry_width[i] <= group_entries[i][3:0];
      entry_shift[i] <= group_entries[i][6:4];
      entry_offset[i] <= group_entries[i][12:7];
      entry_nonzero[i] <= (group_entries[i][3:0] != 4'd0) & ~tile_error;
    end
    entry_sub_block <= step[3:2];
  end

  // unpack
  assign sub_block = sub_blocks[entry_sub_block];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      window[i] = 8'(sub_block >> entry_offset[i]);
      window_sign[i] = window[i][3'(entry_width[i][2:0] - 3'd1)];
      for (int b = 0; b < 8; b++) begin
        unpacked[i][b] = (b < entry_width[i]) ? window[i][b] : window_sign[i];
      end
    end
  end

  // A zero-width coefficient leaves its register closed and is zeroed in the dequantizer.
  for (genvar i = 0; i < 4; i++) begin : g_coefficient
    logic       gated_clk;
    logic [7:0] value;
    logic [2:0] shift;

    assign coefficient_load[i] = entry_valid & entry_nonzero[i];

    fbd_clock_gate u_gate (
      .clk(lane_clk),
      .enable(coefficient_load[i]),
      .scan_en(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= unpacked[i];
      shift <= entry_shift[i];
    end

    assign coefficient[i] = value;
    assign coefficient_shift[i] = shift;
  end

  // dequantizer
  // q << s with its half step is (2q + 1) << s >> 1, or (2q - 1) << s >> 1 for negative q and s > 0.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rounded[i] = {coefficient[i][7], coefficient[i]} - {8'd0, coefficient[i][7] & (coefficient_shift[i] != 3'd0)};
      mantissa[i] = {rounded[i], coefficient[i] != 8'd0};
      scaled[i] = {{7{mantissa[i][9]}}, mantissa[i]} << coefficient_shift[i];
      dequantized_next[i] = coefficient_nonzero[i] ? scaled[i][16:1] : 16'd0;
    end
    // The rounding offset of the column pass enters as 8 on D[0][0], which adds 8 to every element of H x D x H.
    dequantized_next[0] = dequantized_next[0] + {12'd0, step[1:0] == 2'd2, 3'd0};
  end

  fbd_clock_gate u_dequantized_gate (
    .clk(lane_clk),
    .enable(coefficient_valid),
    .scan_en(scan_en),
    .gclk(dequantized_clk)
  );

  always_ff @(posedge dequantized_clk) begin
    dequantized <= dequantized_next;
  end

  // row pass
  fbd_hadamard4 #(
    .WIDTH(16)
  ) u_row_pass (
    .x(dequantized),
    .y(row_pass)
  );

  // transposing register array
  // The array is written and read in alternate orientation each sub-block: rows in one, columns in
  // the next, so the row just read is the one written in the same cycle. Every element has its own
  // gate and takes a clock only in the cycle that writes it.
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_element
      logic element_clk;

      fbd_clock_gate u_gate (
        .clk(lane_clk),
        .enable(transpose_row[r] | transpose_column[c]),
        .scan_en(scan_en),
        .gclk(element_clk)
      );

      always_ff @(posedge element_clk) begin
        transpose[r][c] <= vertical ? row_pass[c] : row_pass[r];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_in[k] = '0;
      for (int i = 0; i < 4; i++) begin
        if (2'(step[1:0] + 2'd1) == 2'(i)) begin
          column_in[k] = vertical ? transpose[i][k] : transpose[k][i];
        end
      end
    end
  end

  // column pass
  fbd_hadamard4 #(
    .WIDTH(18)
  ) u_column_pass (
    .x(column_in),
    .y(column_pass)
  );

  // Residuals beyond -256 to 255 clip the same way for any prediction, so saturate to nine bits.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (!column_pass[k][19] && column_pass[k][18:12] != 7'h00) begin
        residual_next[k] = 9'h0FF;
      end else if (column_pass[k][19] && column_pass[k][18:12] != 7'h7F) begin
        residual_next[k] = 9'h100;
      end else begin
        residual_next[k] = column_pass[k][12:4];
      end
    end
  end

  fbd_clock_gate u_residual_gate (
    .clk(lane_clk),
    .enable(column_valid),
    .scan_en(scan_en),
    .gclk(residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= residual_next;
  end

  // reconstruction
  fbd_recon u_recon (
    .clk(lane_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .step(step),
    .residual_valid(residual_valid),
    .residual(residual),
    .tile_base(start_base),
    .tile_directions(tile_directions),
    .tile_x(tile_x),
    .tile_bank(tile_bank),
    .tile_last(tile_last),
    .wr_valid(wr_valid),
    .wr_half(wr_half),
    .wr_bank(wr_bank),
    .wr_line(wr_line),
    .wr_x(wr_x),
    .wr_last(wr_last),
    .wr_data(wr_data)
  );

endmodule
