`timescale 1ns/1ps

module tb_cmd;

  logic          clk;
  logic          rst_n;
  logic [31:0]   s_cmd_tdata;
  logic          s_cmd_tuser;
  logic          s_cmd_tlast;
  logic          s_cmd_tvalid;
  logic          s_cmd_tready;
  logic          frame_done;
  logic          frame_start;
  logic          frame_busy;
  logic [6:0]    cfg_tiles;
  logic [7:0]    cfg_luma_rows;
  logic [6:0]    cfg_chroma_rows;
  logic [31:0]   cfg_luma_base;
  logic [31:0]   cfg_chroma_base;
  logic [31:0]   cfg_pitch;
  logic          cfg_dest;
  logic [1663:0] profile_table;
  logic          packet_error;

  fbd_cmd dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  int errors_seen;
  int frames_seen;
  int failures;
  int words_taken;

  always @(posedge clk) begin
    if (packet_error) begin
      errors_seen++;
    end
    if (frame_start) begin
      frames_seen++;
      if (!frame_busy) begin
        $display("FAIL: frame start without busy");
        failures++;
      end
    end
    if (s_cmd_tvalid && s_cmd_tready) begin
      words_taken++;
      if (frame_busy) begin
        $display("FAIL: word taken during a frame");
        failures++;
      end
    end
  end

  // one word, held until taken
  task automatic send_word(logic [31:0] data, logic user, logic last);
    bit taken;
    @(negedge clk);
    s_cmd_tdata = data;
    s_cmd_tuser = user;
    s_cmd_tlast = last;
    s_cmd_tvalid = 1'b1;
    taken = 1'b0;
    while (!taken) begin
      taken = s_cmd_tready;
      @(posedge clk);
      if (!taken) begin
        @(negedge clk);
      end
    end
    @(negedge clk);
    s_cmd_tvalid = 1'b0;
  endtask

  task automatic send_packet(logic [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      send_word(words[i], i == 0, i == words.size() - 1);
    end
  endtask

  task automatic settle();
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_errors(int count, string what);
    settle();
    if (errors_seen != count) begin
      $display("FAIL: %s: %0d packet errors, expected %0d", what, errors_seen, count);
      failures++;
    end
    errors_seen = 0;
  endtask

  task automatic expect_geometry(int tiles, int luma_rows, int chroma_rows, string what);
    settle();
    if (cfg_tiles != 7'(tiles) || cfg_luma_rows != 8'(luma_rows) || cfg_chroma_rows != 7'(chroma_rows)) begin
      $display("FAIL: %s: geometry %0d %0d %0d", what, cfg_tiles, cfg_luma_rows, cfg_chroma_rows);
      failures++;
    end
  endtask

  task automatic expect_bases(logic [31:0] luma, logic [31:0] chroma, logic [31:0] pitch, string what);
    settle();
    if (cfg_luma_base != luma || cfg_chroma_base != chroma || cfg_pitch != pitch) begin
      $display("FAIL: %s: bases %h %h %h", what, cfg_luma_base, cfg_chroma_base, cfg_pitch);
      failures++;
    end
  endtask

  function automatic logic [31:0] geometry_word(int width, int height);
    return {5'd0, 11'(height), 5'd0, 11'(width)};
  endfunction

  function automatic logic [31:0] header(int opcode, int length, int argument);
    return {13'd0, 3'(argument), 8'(length), 8'(opcode)};
  endfunction

  // profile payload from widths and shifts
  logic [3:0] widths [16];
  logic [2:0] shifts [16];

  function automatic logic [31:0] profile_word(int index);
    logic [31:0] word;
    for (int k = 0; k < 4; k++) begin
      word[8*k +: 8] = {1'b0, shifts[4*index + k], widths[4*index + k]};
    end
    return word;
  endfunction

  task automatic expect_profile(int profile, string what);
    int offset;
    offset = 0;
    for (int c = 0; c < 16; c++) begin
      logic [12:0] entry;
      entry = profile_table[13*(16*profile + c) +: 13];
      if (entry != {6'(offset), shifts[c], widths[c]}) begin
        $display("FAIL: %s: profile %0d entry %0d is %h", what, profile, c, entry);
        failures++;
      end
      offset += widths[c];
    end
  endtask

  task automatic send_profile(int profile);
    send_packet('{header(3, 5, profile), profile_word(0), profile_word(1), profile_word(2), profile_word(3)});
  endtask

  initial begin
    logic [1663:0] table_before;
    failures = 0;
    errors_seen = 0;
    frames_seen = 0;
    words_taken = 0;
    frame_done = 1'b0;
    s_cmd_tvalid = 1'b0;
    s_cmd_tuser = 1'b0;
    s_cmd_tlast = 1'b0;
    s_cmd_tdata = '0;
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    if (s_cmd_tready) begin
      $display("FAIL: ready during reset");
      failures++;
    end

    // a word offered in the first cycle after reset is taken, and dropped
    // for want of tuser
    @(negedge clk);
    rst_n = 1'b1;
    s_cmd_tdata = geometry_word(64, 16);
    s_cmd_tuser = 1'b0;
    s_cmd_tlast = 1'b1;
    s_cmd_tvalid = 1'b1;
    @(posedge clk);
    while (!(s_cmd_tvalid && s_cmd_tready)) begin
      @(posedge clk);
    end
    @(negedge clk);
    s_cmd_tvalid = 1'b0;
    expect_errors(0, "dropped after reset");
    expect_geometry(0, 0, 0, "dropped after reset");

    // frame before any geometry
    send_packet('{header(4, 1, 0)});
    expect_errors(1, "frame without geometry");

    // accepted packets
    send_packet('{header(1, 2, 0), geometry_word(1920, 720)});
    send_packet('{header(2, 4, 0), 32'h1000_0000, 32'h2000_0020, 32'h0000_1000});
    expect_errors(0, "good packets");
    expect_geometry(120, 180, 90, "good geometry");
    expect_bases(32'h1000_0000, 32'h2000_0020, 32'h0000_1000, "good bases");
    send_packet('{header(1, 2, 0), geometry_word(16, 8) | 32'hf800_f800});
    expect_geometry(1, 2, 1, "small geometry, high bits ignored");

    for (int c = 0; c < 16; c++) begin
      widths[c] = (c < 7) ? 4'd8 : 4'd0;
      shifts[c] = 3'(c);
    end
    send_profile(5);
    expect_errors(0, "profile at 56 bits");
    expect_profile(5, "profile at 56 bits");
    for (int c = 0; c < 16; c++) begin
      widths[c] = 4'(c % 5);
      shifts[c] = 3'(7 - c % 8);
    end
    send_profile(0);
    expect_errors(0, "profile with holes");
    expect_profile(0, "profile with holes");

    // rejected payloads change nothing
    table_before = profile_table;
    widths[3] = 4'd9;
    send_profile(2);
    expect_errors(1, "width 9");
    widths[3] = 4'd3;
    send_packet('{header(3, 5, 2), profile_word(0) | 32'h0080_0000, profile_word(1), profile_word(2), profile_word(3)});
    expect_errors(1, "byte bit 7");
    for (int c = 0; c < 16; c++) begin
      widths[c] = (c < 7) ? 4'd8 : 4'd0;
    end
    widths[7] = 4'd1;
    send_profile(2);
    expect_errors(1, "widths sum 57");
    if (profile_table != table_before) begin
      $display("FAIL: rejected profile changed the table");
      failures++;
    end

    send_packet('{header(1, 2, 0), geometry_word(24, 8)});
    send_packet('{header(1, 2, 0), geometry_word(0, 8)});
    send_packet('{header(1, 2, 0), geometry_word(1936, 8)});
    send_packet('{header(1, 2, 0), geometry_word(16, 12)});
    send_packet('{header(1, 2, 0), geometry_word(16, 0)});
    send_packet('{header(1, 2, 0), geometry_word(16, 728)});
    expect_errors(6, "bad geometry");
    expect_geometry(1, 2, 1, "bad geometry");
    send_packet('{header(2, 4, 0), 32'h1000_0001, 32'h2000_0000, 32'h0000_1000});
    send_packet('{header(2, 4, 0), 32'h1000_0000, 32'h2000_0010, 32'h0000_1000});
    send_packet('{header(2, 4, 0), 32'h1000_0000, 32'h2000_0000, 32'h0000_1008});
    expect_errors(3, "bad bases");
    expect_bases(32'h1000_0000, 32'h2000_0020, 32'h0000_1000, "bad bases");

    // unknown opcodes and wrong lengths
    send_packet('{header(0, 1, 0)});
    send_packet('{header(5, 1, 0)});
    send_packet('{header(8'hff, 2, 0), 32'd0});
    send_packet('{header(1, 3, 0), geometry_word(32, 8), 32'd0});
    send_packet('{header(2, 3, 0), 32'd0, 32'd0});
    send_packet('{header(3, 4, 0), 32'd0, 32'd0, 32'd0});
    send_packet('{header(4, 2, 0), 32'd0});
    expect_errors(7, "opcode or length");
    expect_geometry(1, 2, 1, "opcode or length");

    // tlast early or missing, the remainder dropped until tuser
    send_word(header(2, 4, 0), 1'b1, 1'b0);
    send_word(32'h3000_0000, 1'b0, 1'b0);
    send_word(32'h3000_0000, 1'b0, 1'b1);
    send_word(32'h3000_0000, 1'b0, 1'b1);
    expect_errors(1, "early tlast");
    send_word(header(1, 2, 0), 1'b1, 1'b0);
    send_word(geometry_word(32, 8), 1'b0, 1'b0);
    send_word(geometry_word(48, 8), 1'b0, 1'b1);
    expect_errors(1, "missing tlast");
    send_word(header(1, 2, 0), 1'b1, 1'b1);
    send_word(geometry_word(32, 8), 1'b0, 1'b1);
    expect_errors(1, "tlast on the header");
    send_word(header(4, 1, 0), 1'b1, 1'b0);
    send_word(32'd0, 1'b0, 1'b1);
    expect_errors(1, "frame without tlast");
    expect_geometry(1, 2, 1, "tlast errors");
    expect_bases(32'h1000_0000, 32'h2000_0020, 32'h0000_1000, "tlast errors");
    if (frames_seen != 0) begin
      $display("FAIL: frame started by a rejected packet");
      failures++;
    end

    // tuser inside a packet: the packet is rejected and the word starts the next
    send_word(header(2, 4, 0), 1'b1, 1'b0);
    send_word(32'h4000_0000, 1'b0, 1'b0);
    send_packet('{header(1, 2, 0), geometry_word(32, 16)});
    expect_errors(1, "tuser inside");
    expect_geometry(2, 4, 2, "tuser inside");
    send_word(header(1, 2, 0), 1'b1, 1'b0);
    send_packet('{header(7, 1, 0)});
    expect_errors(2, "tuser inside, itself rejected");

    // reset in the middle of a packet
    send_word(header(2, 4, 0), 1'b1, 1'b0);
    send_word(32'h5000_0000, 1'b0, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    send_word(32'h5000_0000, 1'b0, 1'b0);
    send_word(32'h0000_1000, 1'b0, 1'b1);
    expect_errors(0, "reset in a packet");
    expect_bases(32'h0, 32'h0, 32'h0, "reset in a packet");
    expect_geometry(0, 0, 0, "reset in a packet");
    if (profile_table != '0) begin
      $display("FAIL: profiles survive reset");
      failures++;
    end

    // geometry alone after reset does not start a frame
    send_packet('{header(1, 2, 0), geometry_word(64, 8)});
    send_packet('{header(4, 1, 1)});
    settle();
    expect_errors(1, "frame without bases");
    if (frames_seen != 0 || frame_busy || !s_cmd_tready) begin
      $display("FAIL: frame without bases started or port held");
      failures++;
    end

    // a frame holds off the next packet until its last beat
    send_packet('{header(2, 4, 0), 32'h0000_0000, 32'h0000_0000, 32'h0000_0000});
    send_packet('{header(4, 1, 1)});
    settle();
    if (frames_seen != 1 || !frame_busy || !cfg_dest) begin
      $display("FAIL: frame not started");
      failures++;
    end
    fork
      send_packet('{header(1, 2, 0), geometry_word(128, 8)});
    join_none
    repeat (20) @(posedge clk);
    expect_geometry(4, 2, 1, "during a frame");
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    repeat (10) @(posedge clk);
    expect_geometry(8, 2, 1, "after the frame");
    if (frame_busy) begin
      $display("FAIL: busy after frame done");
      failures++;
    end
    send_packet('{header(4, 1, 0)});
    settle();
    expect_errors(0, "frames");
    if (frames_seen != 2 || cfg_dest) begin
      $display("FAIL: second frame");
      failures++;
    end

    if (failures == 0) begin
      $display("CMD PASS");
    end else begin
      $display("CMD FAIL: %0d", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("CMD FAIL: watchdog");
    $finish;
  end

endmodule
