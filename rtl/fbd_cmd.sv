module fbd_cmd (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [31:0]   s_cmd_tdata,
  input  logic          s_cmd_tuser,
  input  logic          s_cmd_tlast,
  input  logic          s_cmd_tvalid,
  output logic          s_cmd_tready,
  input  logic          frame_done,
  output logic          frame_start,
  output logic          frame_busy,
  output logic [6:0]    cfg_tiles,
  output logic [7:0]    cfg_luma_rows,
  output logic [6:0]    cfg_chroma_rows,
  output logic [31:0]   cfg_luma_base,
  output logic [31:0]   cfg_chroma_base,
  output logic [31:0]   cfg_pitch,
  output logic          cfg_dest,
  output logic [1663:0] profile_table,
  output logic          packet_error
);

  localparam logic [7:0] OPCODE_GEOMETRY = 8'h01;
  localparam logic [7:0] OPCODE_BASES = 8'h02;
  localparam logic [7:0] OPCODE_PROFILE = 8'h03;
  localparam logic [7:0] OPCODE_FRAME = 8'h04;
  localparam logic [7:0] LENGTH_GEOMETRY = 8'd2;
  localparam logic [7:0] LENGTH_BASES = 8'd4;
  localparam logic [7:0] LENGTH_PROFILE = 8'd5;
  localparam logic [7:0] LENGTH_FRAME = 8'd1;
  localparam logic [10:0] MAX_WIDTH = 11'd1920;
  localparam logic [10:0] MAX_HEIGHT = 11'd720;
  localparam logic [7:0] MAX_WIDTH_SUM = 8'd56;
  localparam int ENTRY_BITS = 13;
  localparam int PROFILE_BITS = 16 * ENTRY_BITS;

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

  // word capture
  logic        take;
  logic        word_clk;
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_user;
  logic        word_last;

  assign take = s_cmd_tvalid & s_cmd_tready;

  // word registers, clocked on the handshake only; tvalid passes one gate,
  // within the command input budget
  fbd_clock_gate u_word_gate (
    .clk(clk),
    .enable(take | reset_hold),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_user <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_data <= s_cmd_tdata;
      word_user <= s_cmd_tuser;
      word_last <= s_cmd_tlast;
    end
  end

  // header fields
  logic [7:0] head_opcode;
  logic [7:0] head_length;
  logic [7:0] expected_length;
  logic       head_known;
  logic       head_single;
  logic [3:0] head_final_slot;

  assign head_opcode = word_data[7:0];
  assign head_length = word_data[15:8];
  assign head_single = head_opcode == OPCODE_FRAME;

  always_comb begin
    head_known = 1'b1;
    expected_length = LENGTH_FRAME;
    head_final_slot = 4'b0000;
    case (head_opcode)
      OPCODE_GEOMETRY: begin
        expected_length = LENGTH_GEOMETRY;
        head_final_slot = 4'b0001;
      end
      OPCODE_BASES: begin
        expected_length = LENGTH_BASES;
        head_final_slot = 4'b0100;
      end
      OPCODE_PROFILE: begin
        expected_length = LENGTH_PROFILE;
        head_final_slot = 4'b1000;
      end
      OPCODE_FRAME: begin
        expected_length = LENGTH_FRAME;
      end
      default: begin
        head_known = 1'b0;
      end
    endcase
  end

  // payload checks
  logic [10:0] geometry_width;
  logic [10:0] geometry_height;
  logic        geometry_ok;
  logic        base_ok;
  logic [3:0]  byte_width [4];
  logic [2:0]  byte_shift [4];
  logic [7:0]  byte_offset [4];
  logic [7:0]  word_width_sum;
  logic        bytes_ok;
  logic [7:0]  width_sum;

  assign geometry_width = word_data[10:0];
  assign geometry_height = word_data[26:16];
  assign geometry_ok = (geometry_width[3:0] == 4'd0) && (geometry_width != 11'd0)
                       && (geometry_width <= MAX_WIDTH) && (geometry_height[2:0] == 3'd0)
                       && (geometry_height != 11'd0) && (geometry_height <= MAX_HEIGHT);
  assign base_ok = word_data[4:0] == 5'd0;

  always_comb begin
    bytes_ok = 1'b1;
    word_width_sum = width_sum;
    for (int k = 0; k < 4; k++) begin
      byte_width[k] = word_data[8*k +: 4];
      byte_shift[k] = word_data[8*k+4 +: 3];
      byte_offset[k] = word_width_sum;
      word_width_sum = word_width_sum + 8'(byte_width[k]);
      if (word_data[8*k+7] || (byte_width[k] > 4'd8)) begin
        bytes_ok = 1'b0;
      end
    end
  end

  // packet state
  logic       in_body;
  logic [7:0] opcode;
  logic [2:0] profile_index;
  logic [3:0] body_slot;
  logic [3:0] final_slot;
  logic       payload_bad;
  logic       opcode_profile;

  logic       body_final;
  logic       word_ok;
  logic       start_header;
  logic       reject_body;
  logic       reject_header;
  logic       accept_body;
  logic       accept_frame;
  logic       bases_loaded;
  logic       enter_body;
  logic       leave_body;

  assign opcode_profile = opcode == OPCODE_PROFILE;
  assign body_final = |(body_slot & final_slot);

  always_comb begin
    case (opcode)
      OPCODE_GEOMETRY: word_ok = geometry_ok;
      OPCODE_BASES: word_ok = base_ok;
      default: word_ok = bytes_ok && (!body_final || (word_width_sum <= MAX_WIDTH_SUM));
    endcase
  end

  always_comb begin
    start_header = 1'b0;
    reject_body = 1'b0;
    reject_header = 1'b0;
    accept_body = 1'b0;
    accept_frame = 1'b0;
    enter_body = 1'b0;
    leave_body = 1'b0;
    if (word_valid) begin
      if (word_user) begin
        start_header = 1'b1;
        reject_body = in_body;
        leave_body = in_body;
      end else if (in_body) begin
        if (body_final || word_last) begin
          leave_body = 1'b1;
          accept_body = body_final && word_last && word_ok && !payload_bad;
          reject_body = !accept_body;
        end
      end
      if (start_header) begin
        if (!head_known || (head_length != expected_length) || (head_single != word_last)) begin
          reject_header = 1'b1;
        end else if (head_single) begin
          accept_frame = (cfg_tiles != 7'd0) && bases_loaded;
          reject_header = !accept_frame;
        end else begin
          enter_body = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      in_body <= 1'b0;
      opcode <= '0;
      profile_index <= '0;
      body_slot <= '0;
      final_slot <= '0;
      payload_bad <= 1'b0;
      width_sum <= '0;
    end else begin
      word_valid <= take;
      if (enter_body) begin
        in_body <= 1'b1;
        opcode <= head_opcode;
        profile_index <= word_data[18:16];
        body_slot <= 4'b0001;
        final_slot <= head_final_slot;
        payload_bad <= 1'b0;
        width_sum <= '0;
      end else if (leave_body) begin
        in_body <= 1'b0;
        body_slot <= '0;
      end else if (word_valid && in_body) begin
        body_slot <= {body_slot[2:0], 1'b0};
        payload_bad <= payload_bad | !word_ok;
        width_sum <= word_width_sum;
      end
    end
  end

  // rejections, at most two in one word
  logic error_carry;
  logic [1:0] rejects;

  assign rejects = 2'(reject_body) + 2'(reject_header) + 2'(error_carry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error <= 1'b0;
      error_carry <= 1'b0;
    end else begin
      packet_error <= rejects != 2'd0;
      error_carry <= rejects[1];
    end
  end

  // frame state and stream ready
  logic commit_geometry;
  logic commit_bases;
  logic [7:0] commit_profile;
  logic frame_busy_next;

  assign frame_busy_next = accept_frame || (frame_busy && !frame_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_busy <= 1'b0;
      cfg_dest <= 1'b0;
      s_cmd_tready <= 1'b0;
      commit_geometry <= 1'b0;
      commit_bases <= 1'b0;
      bases_loaded <= 1'b0;
      commit_profile <= '0;
    end else begin
      frame_start <= accept_frame;
      frame_busy <= frame_busy_next;
      if (accept_frame) begin
        cfg_dest <= word_data[16];
      end
      s_cmd_tready <= !frame_busy_next && !(take && s_cmd_tlast);
      commit_geometry <= accept_body && (opcode == OPCODE_GEOMETRY);
      commit_bases <= accept_body && (opcode == OPCODE_BASES);
      if (commit_bases) begin
        bases_loaded <= 1'b1;
      end
      for (int p = 0; p < 8; p++) begin
        commit_profile[p] <= accept_body && opcode_profile && (profile_index == 3'(p));
      end
    end
  end

  // staging of body words
  logic [31:4] stage_word [1:3];
  logic [4*ENTRY_BITS-1:0] stage_entries [1:4];

  for (genvar i = 1; i <= 3; i++) begin : g_stage_word
    logic stage_clk;
    logic [31:4] data;

    fbd_clock_gate u_gate (
      .clk(clk),
      .enable((word_valid & body_slot[i-1]) | reset_hold),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= word_data[31:4];
      end
    end

    assign stage_word[i] = data;
  end

  for (genvar i = 1; i <= 4; i++) begin : g_stage_entries
    logic stage_clk;
    logic [4*ENTRY_BITS-1:0] entries;
    logic [4*ENTRY_BITS-1:0] data;

    fbd_clock_gate u_gate (
      .clk(clk),
      .enable((word_valid & body_slot[i-1] & opcode_profile) | reset_hold),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        entries[ENTRY_BITS*k +: ENTRY_BITS] = {byte_offset[k][5:0], byte_shift[k], byte_width[k]};
      end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= entries;
      end
    end

    assign stage_entries[i] = data;
  end

  // configuration registers
  logic geometry_clk;
  logic bases_clk;

  fbd_clock_gate u_geometry_gate (
    .clk(clk),
    .enable(commit_geometry | reset_hold),
    .scan_en(scan_en),
    .gclk(geometry_clk)
  );

  fbd_clock_gate u_bases_gate (
    .clk(clk),
    .enable(commit_bases | reset_hold),
    .scan_en(scan_en),
    .gclk(bases_clk)
  );

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tiles <= '0;
      cfg_luma_rows <= '0;
      cfg_chroma_rows <= '0;
    end else begin
      cfg_tiles <= stage_word[1][10:4];
      cfg_luma_rows <= stage_word[1][25:18];
      cfg_chroma_rows <= stage_word[1][25:19];
    end
  end

  // bases and pitch are whole tiles, bits 4:0 zero
  logic [31:5] luma_base_upper;
  logic [31:5] chroma_base_upper;
  logic [31:5] pitch_upper;

  always_ff @(posedge bases_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_base_upper <= '0;
      chroma_base_upper <= '0;
      pitch_upper <= '0;
    end else begin
      luma_base_upper <= stage_word[1][31:5];
      chroma_base_upper <= stage_word[2][31:5];
      pitch_upper <= stage_word[3][31:5];
    end
  end

  assign cfg_luma_base = {luma_base_upper, 5'd0};
  assign cfg_chroma_base = {chroma_base_upper, 5'd0};
  assign cfg_pitch = {pitch_upper, 5'd0};

  // profile table, one gate a profile
  logic [PROFILE_BITS-1:0] stage_profile;

  assign stage_profile = {stage_entries[4], stage_entries[3], stage_entries[2], stage_entries[1]};

  for (genvar p = 0; p < 8; p++) begin : g_profile
    logic profile_clk;
    logic [PROFILE_BITS-1:0] entries;

    fbd_clock_gate u_gate (
      .clk(clk),
      .enable(commit_profile[p] | reset_hold),
      .scan_en(scan_en),
      .gclk(profile_clk)
    );

    always_ff @(posedge profile_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        entries <= stage_profile;
      end
    end

    assign profile_table[PROFILE_BITS*p +: PROFILE_BITS] = entries;
  end

endmodule
