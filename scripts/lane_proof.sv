// Cycle model of the kit's clock gate cell (latch_posedge_precontrol): the enable passes a latch that is
// open while CLK is low, and GCLK is CLK and the latched enable.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module lane_proof (
  input  logic          clk,
  input  logic          claim_request,
  input  logic [127:0]  tile_data,
  input  logic [10:0]   tile_tag,
  input  logic [1663:0] profile_table
);

  // tile buffer side
  // The reset is low in the first cycle only, and every register with a clear starts from it. The phase
  // starts free, so that the lane's slot can be any of the 16.
  logic       rst_n = 1'b0;
  logic [3:0] phase;
  logic       tile_claim;
  logic       claim_second = 1'b0;
  logic       claim_third = 1'b0;
  logic       tile_beat = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
    phase <= phase + 4'd1;
    claim_second <= tile_claim;
    claim_third <= claim_second;
    tile_beat <= claim_second | claim_third;
  end

  assign tile_claim = rst_n & claim_request & (phase == 4'd0);

  // two copies
  logic        wr_valid_a, wr_valid_b;
  logic        wr_half_a, wr_half_b;
  logic        wr_bank_a, wr_bank_b;
  logic [1:0]  wr_line_a, wr_line_b;
  logic [6:0]  wr_x_a, wr_x_b;
  logic        wr_last_a, wr_last_b;
  logic [63:0] wr_data_a, wr_data_b;

  fbd_lane u_lane_a (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .tile_claim(tile_claim), .tile_beat(tile_beat), .tile_data(tile_data), .tile_tag(tile_tag),
    .profile_table(profile_table),
    .wr_valid(wr_valid_a), .wr_half(wr_half_a), .wr_bank(wr_bank_a), .wr_line(wr_line_a),
    .wr_x(wr_x_a), .wr_last(wr_last_a), .wr_data(wr_data_a)
  );

  fbd_lane u_lane_b (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .tile_claim(tile_claim), .tile_beat(tile_beat), .tile_data(tile_data), .tile_tag(tile_tag),
    .profile_table(profile_table),
    .wr_valid(wr_valid_b), .wr_half(wr_half_b), .wr_bank(wr_bank_b), .wr_line(wr_line_b),
    .wr_x(wr_x_b), .wr_last(wr_last_b), .wr_data(wr_data_b)
  );

  // property
  // The raster reads every other output only with wr_valid.
  always_comb begin
    write_valid: assert (wr_valid_a == wr_valid_b);
    if (wr_valid_a) begin
      write_fields: assert ({wr_half_a, wr_bank_a, wr_line_a, wr_x_a, wr_last_a, wr_data_a}
          == {wr_half_b, wr_bank_b, wr_line_b, wr_x_b, wr_last_b, wr_data_b});
    end
  end

  // loads since the reset
  // Each flag is set by the first load of its registers after the reset. The copies must agree on the
  // registers of every flag that is set, and the valid bits must only read registers whose flag is set.
  logic                  lane_edge;
  logic                  beat0_seen = 1'b0;
  logic                  beat1_seen = 1'b0;
  logic                  entry_seen = 1'b0;
  logic [3:0]            coefficient_seen = '0;
  logic                  nonzero_seen = 1'b0;
  logic                  dequantized_seen = 1'b0;
  logic                  residual_seen = 1'b0;
  logic [3:0][3:0]       transpose_seen = '0;

  assign lane_edge = u_lane_a.busy;

  always_ff @(posedge clk) begin
    if (lane_edge) begin
      if (u_lane_a.first_beat_load) beat0_seen <= 1'b1;
      if (u_lane_a.second_beat_load) beat1_seen <= 1'b1;
      if (u_lane_a.fetch_valid) entry_seen <= 1'b1;
      coefficient_seen <= coefficient_seen | u_lane_a.coefficient_load;
      if (entry_seen) nonzero_seen <= 1'b1;
      if (u_lane_a.coefficient_valid) dequantized_seen <= 1'b1;
      if (u_lane_a.column_valid) residual_seen <= 1'b1;
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 4; k++) begin
          if (u_lane_a.transpose_row[r] || u_lane_a.transpose_column[k]) begin
            transpose_seen[r][k] <= dequantized_seen;
          end
        end
      end
    end
  end

  // agreement of the copies
  always_comb begin
    stage_control: assert ({u_lane_a.claim_held, u_lane_a.idle, u_lane_a.second_beat, u_lane_a.step, u_lane_a.fetch_valid,
        u_lane_a.entry_valid, u_lane_a.coefficient_valid, u_lane_a.dequantized_valid, u_lane_a.column_valid,
        u_lane_a.residual_valid, u_lane_a.vertical, u_lane_a.transpose_row, u_lane_a.transpose_column,
        u_lane_a.u_recon.edge_base, u_lane_a.u_recon.edge_left, u_lane_a.u_recon.row_valid, u_lane_a.u_recon.wr_line}
        == {u_lane_b.claim_held, u_lane_b.idle, u_lane_b.second_beat, u_lane_b.step, u_lane_b.fetch_valid,
        u_lane_b.entry_valid, u_lane_b.coefficient_valid, u_lane_b.dequantized_valid, u_lane_b.column_valid,
        u_lane_b.residual_valid, u_lane_b.vertical, u_lane_b.transpose_row, u_lane_b.transpose_column,
        u_lane_b.u_recon.edge_base, u_lane_b.u_recon.edge_left, u_lane_b.u_recon.row_valid, u_lane_b.u_recon.wr_line});
    if (beat0_seen) begin
      first_beat: assert ({u_lane_a.tile_base, u_lane_a.tile_profile, u_lane_a.tile_directions, u_lane_a.payload_low,
          u_lane_a.tile_error, u_lane_a.tile_bank, u_lane_a.tile_last, u_lane_a.tile_x}
          == {u_lane_b.tile_base, u_lane_b.tile_profile, u_lane_b.tile_directions, u_lane_b.payload_low,
          u_lane_b.tile_error, u_lane_b.tile_bank, u_lane_b.tile_last, u_lane_b.tile_x});
    end
    if (beat1_seen) begin
      second_beat: assert (u_lane_a.payload_high == u_lane_b.payload_high);
    end
    if (entry_seen) begin
      profile_entries: assert ({u_lane_a.entry_width, u_lane_a.entry_shift, u_lane_a.entry_offset, u_lane_a.entry_nonzero,
          u_lane_a.entry_sub_block}
          == {u_lane_b.entry_width, u_lane_b.entry_shift, u_lane_b.entry_offset, u_lane_b.entry_nonzero,
          u_lane_b.entry_sub_block});
    end
    for (int i = 0; i < 4; i++) begin
      if (coefficient_seen[i]) begin
        assert ({u_lane_a.coefficient[i], u_lane_a.coefficient_shift[i]}
            == {u_lane_b.coefficient[i], u_lane_b.coefficient_shift[i]});
      end
    end
    if (nonzero_seen) begin
      nonzero_flags: assert (u_lane_a.coefficient_nonzero == u_lane_b.coefficient_nonzero);
    end
    if (dequantized_seen) begin
      dequantized: assert (u_lane_a.dequantized == u_lane_b.dequantized);
    end
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (transpose_seen[r][k]) begin
          assert (u_lane_a.transpose[r][k] == u_lane_b.transpose[r][k]);
        end
      end
    end
    if (residual_seen) begin
      residual: assert (u_lane_a.residual == u_lane_b.residual);
    end
    reconstruction: assert ({u_lane_a.u_recon.base, u_lane_a.u_recon.directions, u_lane_a.u_recon.row, u_lane_a.u_recon.history,
        u_lane_a.u_recon.wr_x, u_lane_a.u_recon.wr_bank, u_lane_a.u_recon.last_tile}
        == {u_lane_b.u_recon.base, u_lane_b.u_recon.directions, u_lane_b.u_recon.row, u_lane_b.u_recon.history,
        u_lane_b.u_recon.wr_x, u_lane_b.u_recon.wr_bank, u_lane_b.u_recon.last_tile});
  end

  // valid bits and what they read
  // These hold in every state reachable from the reset. They make the agreement above inductive.
  always_comb begin
    assert (!u_lane_a.fetch_valid || beat0_seen);
    assert (!u_lane_a.entry_valid || (entry_seen && beat1_seen));
    assert (!u_lane_a.coefficient_valid || nonzero_seen);
    assert (!u_lane_a.coefficient_valid || (u_lane_a.coefficient_nonzero & ~coefficient_seen) == 4'd0);
    assert (!(u_lane_a.dequantized_valid || u_lane_a.column_valid) || dequantized_seen);
    assert (!u_lane_a.residual_valid || residual_seen);
    if (!beat0_seen) begin
      assert ((u_lane_a.step == 4'd0 && !u_lane_a.idle && !claim_second && !claim_third && !tile_beat)
          || (u_lane_a.step == 4'd1 && u_lane_a.idle && !claim_second && !claim_third && !tile_beat)
          || (u_lane_a.step == 4'd1 && !u_lane_a.idle && claim_second)
          || (u_lane_a.step == 4'd2 && !u_lane_a.idle && claim_third && tile_beat));
    end
    assert (!entry_seen || beat0_seen);
    assert (!nonzero_seen || entry_seen);
    assert (coefficient_seen == 4'd0 || (entry_seen && beat1_seen));
    assert (!dequantized_seen || nonzero_seen);
    assert (transpose_seen == '0 || dequantized_seen);
    assert (!residual_seen || dequantized_seen);
    assert (!u_lane_a.column_valid || transpose_seen == '1);
    if (u_lane_a.dequantized_valid && !u_lane_a.column_valid) begin
      assert (u_lane_a.step >= 4'd3 && u_lane_a.step <= 4'd6);
      for (int r = 0; r < 4; r++) begin
        for (int k = 0; k < 4; k++) begin
          if ((u_lane_a.vertical ? r : k) + 4 <= u_lane_a.step) begin
            assert (transpose_seen[r][k]);
          end
        end
      end
    end


    // The array's write selects name the element index of the group in the dequantizer, rows or columns
    // as the orientation says.
    assert ((u_lane_a.transpose_row | u_lane_a.transpose_column)
        == (u_lane_a.dequantized_valid ? 4'(1) << 2'(u_lane_a.step[1:0] + 2'd1) : 4'd0));
    assert (u_lane_a.transpose_row == 4'd0 || u_lane_a.vertical);
    assert (u_lane_a.transpose_column == 4'd0 || !u_lane_a.vertical);

    // stage timing
    if (u_lane_a.step != 4'd0) begin
      assert (u_lane_a.entry_valid == u_lane_a.fetch_valid);
    end
    if (u_lane_a.step >= 4'd2) begin
      assert (u_lane_a.coefficient_valid == u_lane_a.entry_valid);
    end
    if (u_lane_a.step >= 4'd3) begin
      assert (u_lane_a.dequantized_valid == u_lane_a.coefficient_valid);
    end
    if (u_lane_a.step >= 4'd7) begin
      assert (!(u_lane_a.fetch_valid || u_lane_a.entry_valid || u_lane_a.coefficient_valid || u_lane_a.dequantized_valid)
          || u_lane_a.column_valid);
    end
    assert (!(u_lane_a.entry_valid && u_lane_a.step == 4'd0) || u_lane_a.column_valid);
    assert (!(u_lane_a.coefficient_valid && u_lane_a.step <= 4'd1) || u_lane_a.column_valid);
    assert (!(u_lane_a.dequantized_valid && u_lane_a.step <= 4'd2) || u_lane_a.column_valid);
    assert (!(u_lane_a.fetch_valid && u_lane_a.step == 4'd0) || u_lane_a.second_beat);
    if (u_lane_a.idle) begin
      assert (!(u_lane_a.fetch_valid || u_lane_a.entry_valid || u_lane_a.coefficient_valid
          || u_lane_a.dequantized_valid || u_lane_a.column_valid || u_lane_a.residual_valid));
    end
    if (u_lane_a.fetch_valid || u_lane_a.entry_valid || u_lane_a.coefficient_valid || u_lane_a.dequantized_valid
        || u_lane_a.column_valid || u_lane_a.residual_valid) begin
      assert (u_lane_a.step == phase - 4'd3);
    end


    // claims and beats
    assert (rst_n || {claim_second, claim_third, tile_beat, beat0_seen, beat1_seen, entry_seen, coefficient_seen,
        nonzero_seen, dequantized_seen, residual_seen, transpose_seen} == '0);
    assert (u_lane_a.claim_held == claim_second);
    assert (!claim_second || (!u_lane_a.idle && phase == 4'd1));
    assert (!claim_third || (!u_lane_a.idle && tile_beat && phase == 4'd2));
    assert (!tile_beat || !u_lane_a.idle);
    assert (u_lane_a.second_beat == (tile_beat && !claim_third));
    assert (!(tile_beat && !claim_third) || phase == 4'd3);
  end

endmodule
