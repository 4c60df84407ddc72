`timescale 1ns/1ps

module tb_top_smoke #(
  parameter int NUM_LANES = 3
);

  localparam int MAX_TILES = 4096;
  localparam int SHIFT_EDGES = 40;

  // run settings
  int width;
  int height;
  int latency;
  int stall_permille;
  int gap_permille;
  int error_tile;
  int frames;
  bit vectors;
  int seed;
  int min_rate;
  bit reset_in_frame;
  int scan_entry;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;

  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [31:0]  s_cmd_tdata;
  logic         s_cmd_tuser;
  logic         s_cmd_tlast;
  logic         s_cmd_tvalid;
  logic         s_cmd_tready;
  logic [127:0] m_pix_tdata;
  logic [2:0]   m_pix_tuser;
  logic         m_pix_tlast;
  logic         m_pix_tdest;
  logic         m_pix_tvalid;
  logic         m_pix_tready;
  logic [7:0]   scan_out;

  pierrot_fbd #(
    .NUM_LANES(NUM_LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .s_cmd_tdata(s_cmd_tdata),
    .s_cmd_tuser(s_cmd_tuser),
    .s_cmd_tlast(s_cmd_tlast),
    .s_cmd_tvalid(s_cmd_tvalid),
    .s_cmd_tready(s_cmd_tready),
    .m_pix_tdata(m_pix_tdata),
    .m_pix_tuser(m_pix_tuser),
    .m_pix_tlast(m_pix_tlast),
    .m_pix_tdest(m_pix_tdest),
    .m_pix_tvalid(m_pix_tvalid),
    .m_pix_tready(m_pix_tready)
  );

  realtime half_period = 4.3475ns;

  initial begin
    clk = 1'b0;
    forever #half_period clk = ~clk;
  end

  // frame layout
  logic [31:0] luma_base;
  logic [31:0] chroma_base;
  logic [31:0] pitch;
  int tiles;
  int luma_rows;
  int rows;
  logic [255:0] vector_tiles [12];
  logic [139:0] vector_beats [48];
  logic [127:0] vector_profiles [8];

  function automatic logic [31:0] tile_address(int row, int x);
    if (row < luma_rows) begin
      return luma_base + 32'(row) * pitch + 32'(32 * x);
    end
    return chroma_base + 32'(row - luma_rows) * pitch + 32'(32 * x);
  endfunction

  function automatic logic [255:0] tile_word(logic [31:0] address);
    logic [255:0] word;
    if (vectors) begin
      return vector_tiles[(address - luma_base) / 32 % 4 + 4 * ((address - luma_base) / 128)];
    end
    word = {address * 32'h9e3779b1, address ^ 32'h5bd1e995, address * 32'h85ebca6b, address,
            address * 32'hc2b2ae35, address ^ 32'h27d4eb2f, address * 32'h165667b1, 32'd0};
    word[7:0] = 8'(address[12:5] * 8'd37 + address[20:13]);
    word[10:8] = 3'd2;
    return word;
  endfunction

  // memory: bursts answered in order after the latency
  typedef struct {
    logic [31:0] address;
    int beats;
    longint due;
  } burst_t;

  burst_t bursts[$];
  longint cycle;
  int beat;
  int tiles_requested;
  logic [31:0] requested [MAX_TILES];
  int failures;
  bit checking = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      m_axi_rvalid <= 1'b0;
      m_axi_arready <= 1'b0;
    end else begin
      m_axi_arready <= 1'b1;
      if (m_axi_arvalid && m_axi_arready) begin
        bursts.push_back('{m_axi_araddr, 32'(m_axi_arlen) + 1, cycle + longint'(latency)});
        if (checking && (m_axi_arsize != 3'b100 || m_axi_arburst != 2'b01 || m_axi_arcache != 4'b0010
            || m_axi_arprot != 3'b000 || m_axi_arlen > 8'd15 || !m_axi_arlen[0])) begin
          $display("FAIL: burst attributes %h %0d", m_axi_araddr, m_axi_arlen);
          failures++;
        end
        if (checking && (m_axi_araddr & 32'hfff) + 16 * (32'(m_axi_arlen) + 1) > 4096) begin
          $display("FAIL: burst crosses 4 KB at %h", m_axi_araddr);
          failures++;
        end
        for (int t = 0; t < (32'(m_axi_arlen) + 1) / 2; t++) begin
          if (tiles_requested < MAX_TILES) begin
            requested[tiles_requested] = m_axi_araddr + 32'(32 * t);
          end
          tiles_requested++;
        end
      end
      if (m_axi_rvalid && m_axi_rready) begin
        beat++;
        if (beat == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat = 0;
        end
      end
      if (bursts.size() != 0 && bursts[0].due <= cycle && ($urandom_range(999) >= gap_permille)) begin
        logic [31:0] address;
        logic [255:0] word;
        address = bursts[0].address + 32'(16 * beat);
        word = tile_word({address[31:5], 5'd0});
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= address[4] ? word[255:128] : word[127:0];
        m_axi_rresp <= (error_tile >= 0 && {address[31:5], 5'd0} == tile_address(error_tile / tiles, error_tile % tiles)
                        && address[4]) ? 2'b10 : 2'b00;
        m_axi_rlast <= beat == bursts[0].beats - 1;
      end else begin
        m_axi_rvalid <= 1'b0;
      end
    end
  end

  // output stream: back-pressure, stability, expected beats
  int beats_seen;
  int frame_beats;
  longint first_beat_cycle;
  longint last_beat_cycle;
  logic held_valid;
  logic [133:0] held_beat;
  bit frame_error;
  bit frame_dest;
  bit frame_word_taken;

  function automatic logic [133:0] expected_beat(int index);
    int row;
    int line;
    int x;
    logic [127:0] data;
    logic [2:0] user;
    logic [31:0] address;
    logic [255:0] word;
    row = index / (4 * tiles);
    line = index / tiles % 4;
    x = index % tiles;
    if (vectors) begin
      return {frame_dest, vector_beats[index][134:132] | {frame_error && index == frame_beats - 1, 2'b00},
              vector_beats[index][128], vector_beats[index][127:0]};
    end
    address = tile_address(row, x);
    word = tile_word(address);
    data = {16{word[7:0]}};
    if (error_tile == row * tiles + x) begin
      data = '0;
    end
    user = {frame_error && index == frame_beats - 1, row == luma_rows && line == 0 && x == 0,
            row == 0 && line == 0 && x == 0};
    return {frame_dest, user, x == tiles - 1, data};
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      m_pix_tready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      m_pix_tready <= $urandom_range(999) >= stall_permille;
      held_valid <= m_pix_tvalid && !m_pix_tready;
      held_beat <= {m_pix_tdest, m_pix_tuser, m_pix_tlast, m_pix_tdata};
      if (checking && held_valid
          && (!m_pix_tvalid || held_beat != {m_pix_tdest, m_pix_tuser, m_pix_tlast, m_pix_tdata})) begin
        $display("FAIL: output changed while stalled");
        failures++;
      end
      if (checking && m_pix_tvalid && m_pix_tready) begin
        if (beats_seen == 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        if ({m_pix_tdest, m_pix_tuser, m_pix_tlast, m_pix_tdata} != expected_beat(beats_seen)) begin
          if (failures < 10) begin
            $display("FAIL: beat %0d got %h expected %h", beats_seen,
                     {m_pix_tdest, m_pix_tuser, m_pix_tlast, m_pix_tdata}, expected_beat(beats_seen));
          end
          failures++;
        end
        beats_seen++;
      end
    end
  end

  // command stream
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

  task automatic send_packet(logic [31:0] words [], int count);
    for (int i = 0; i < count; i++) begin
      send_word(words[i], i == 0, i == count - 1);
    end
  endtask

  task automatic run_frame(bit dest, bit error_before);
    logic [31:0] words [];
    words = new[5];
    words[0] = 32'h0000_0201;
    words[1] = {5'd0, 11'(height), 5'd0, 11'(width)};
    send_packet(words, 2);
    words[0] = 32'h0000_0402;
    words[1] = luma_base;
    words[2] = chroma_base;
    words[3] = pitch;
    send_packet(words, 4);
    if (vectors) begin
      for (int p = 0; p < 8; p++) begin
        words[0] = {13'd0, 3'(p), 16'h0503};
        for (int i = 0; i < 4; i++) begin
          words[i + 1] = vector_profiles[p][32*i +: 32];
        end
        send_packet(words, 5);
      end
    end
    if (error_before) begin
      words[0] = 32'h0000_0309;
      send_packet(words, 3);
    end
    frame_error = error_before || (error_tile >= 0);
    frame_dest = dest;
    words[0] = {15'd0, dest, 16'h0104};
    beats_seen = 0;
    frame_beats = rows * 4 * tiles;
    frame_word_taken = 1'b0;
    send_packet(words, 1);
    frame_word_taken = 1'b1;
    while (beats_seen < frame_beats) begin
      @(posedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("width=%d", width)) width = 64;
    if (!$value$plusargs("height=%d", height)) height = 8;
    if (!$value$plusargs("latency=%d", latency)) latency = 40;
    if (!$value$plusargs("stall=%d", stall_permille)) stall_permille = 0;
    if (!$value$plusargs("gap=%d", gap_permille)) gap_permille = 0;
    if (!$value$plusargs("error_tile=%d", error_tile)) error_tile = -1;
    if (!$value$plusargs("frames=%d", frames)) frames = 1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("min_rate=%d", min_rate)) min_rate = 0;
    if (!$value$plusargs("scan_entry=%d", scan_entry)) scan_entry = -1;
    reset_in_frame = $test$plusargs("reset_in_frame");
    vectors = $test$plusargs("vectors");
    void'($urandom(seed));
    if (vectors) begin
      $readmemh("tests/cases/frame_tiles.hex", vector_tiles);
      $readmemh("tests/cases/frame_beats.hex", vector_beats);
      $readmemh("tests/cases/decode_profiles.hex", vector_profiles);
      width = 64;
      height = 8;
      luma_base = 32'h0001_0000;
      chroma_base = 32'h0001_0100;
      pitch = 128;
    end else begin
      luma_base = 32'h0010_0f00;
      chroma_base = 32'h0020_0000;
      pitch = 32'(width * 2 + 64);
    end
    tiles = width / 16;
    luma_rows = height / 4;
    rows = luma_rows + height / 8;
    failures = 0;
    tiles_requested = 0;
    cycle = 0;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #1;
    rst_n = 1'b0;
    s_cmd_tvalid = 1'b0;
    s_cmd_tdata = '0;
    s_cmd_tuser = 1'b0;
    s_cmd_tlast = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (reset_in_frame) begin
      fork
        run_frame(1'b1, 1'b1);
      join_none
      while (beats_seen < 5) begin
        @(posedge clk);
      end
      disable fork;
      @(negedge clk);
      s_cmd_tvalid = 1'b0;
      rst_n = 1'b0;
      // two edges pass before the internal reset, and its outputs are low from the third
      repeat (2) @(posedge clk);
      repeat (3) begin
        @(posedge clk);
        if (m_pix_tvalid || m_axi_arvalid || m_axi_rready || s_cmd_tready) begin
          $display("FAIL: handshake output high in reset");
          failures++;
        end
      end
      @(negedge clk);
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
    end

    // scan test entered in mid-frame
    if (scan_entry >= 0) begin
      fork
        run_frame(1'b1, 1'b0);
      join_none
      wait (frame_word_taken);
      repeat (scan_entry) @(posedge clk);
      disable fork;

      // the cut frame leaves bursts and beats that the monitors must not judge
      @(negedge clk);
      checking = 1'b0;
      $display("scan entry %0d cycles after the frame word, %0d of %0d beats out", scan_entry, beats_seen,
               frame_beats);

      // test entry
      test_mode = 1'b1;
      @(posedge clk);
      half_period = 20ns;
      @(negedge clk);
      scan_en = 1'b1;

      // shift
      repeat (SHIFT_EDGES) begin
        scan_in = 8'($urandom);
        @(posedge clk);
        @(negedge clk);
      end

      // return to mission mode
      scan_en = 1'b0;
      scan_in = '0;
      @(posedge clk);
      @(negedge clk);
      test_mode = 1'b0;
      @(posedge clk);
      half_period = 4.3475ns;

      // reset, the shortest the return allows
      @(negedge clk);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      if (m_pix_tvalid || m_axi_arvalid || m_axi_rready || s_cmd_tready) begin
        $display("FAIL: handshake output high in reset");
        failures++;
      end
      rst_n = 1'b1;
      checking = 1'b1;
      repeat (3) @(posedge clk);
    end

    for (int f = 0; f < frames; f++) begin
      tiles_requested = 0;
      run_frame(1'(f), f == 1);
      for (int t = 0; t < rows * tiles && t < MAX_TILES; t++) begin
        if (requested[t] != tile_address(t / tiles, t % tiles)) begin
          $display("FAIL: tile %0d requested at %h", t, requested[t]);
          failures++;
          break;
        end
      end
      if (tiles_requested != rows * tiles) begin
        $display("FAIL: %0d tiles requested", tiles_requested);
        failures++;
      end
      $display("frame %0d: %0d beats in %0d cycles, %0d samples per 1000 cycles", f, beats_seen,
               last_beat_cycle - first_beat_cycle + 1,
               (16 * beats_seen * 1000) / (last_beat_cycle - first_beat_cycle + 1));
      if ((16 * beats_seen * 1000) / (last_beat_cycle - first_beat_cycle + 1) < min_rate) begin
        $display("FAIL: rate below %0d", min_rate);
        failures++;
      end
    end
    repeat (20) @(posedge clk);
    if (m_pix_tvalid || !s_cmd_tready) begin
      $display("FAIL: block not idle after the frames");
      failures++;
    end
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d", failures);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("SMOKE FAIL: watchdog, %0d beats", beats_seen);
    $finish;
  end

endmodule
