`timescale 1ns/1ps

module fbd_lane_tb;

  localparam int RANDOM_TILES = 1600;
  localparam int VECTOR_TILES = 88;
  localparam int EPOCH_TILES = 200;
  localparam int RING = 64;

  typedef logic [3:0][15:0][7:0] tile_lines_t;

  typedef struct packed {
    logic        valid;
    logic        half;
    logic        bank;
    logic [1:0]  line;
    logic [6:0]  x;
    logic        last;
    logic [63:0] data;
  } write_t;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic          tile_claim;
  logic          tile_beat;
  logic [127:0]  tile_data;
  logic [10:0]   tile_tag;
  logic [1663:0] profile_table;
  logic          wr_valid;
  logic          wr_half;
  logic          wr_bank;
  logic [1:0]    wr_line;
  logic [6:0]    wr_x;
  logic          wr_last;
  logic [63:0]   wr_data;

  fbd_lane dut (
    .clk(clk),
    .rst_n(rst_n),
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

  // random source, the same in every simulator
  logic [63:0] rng_state;

  function automatic logic [31:0] draw();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int below(int n);
    return int'(draw() % 32'(n));
  endfunction

  // reference decoder
  function automatic int clip(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic int dequantize(int q, int shift);
    if (q == 0) begin
      return 0;
    end
    if (shift == 0) begin
      return q;
    end
    if (q > 0) begin
      return q * (1 << shift) + (1 << (shift - 1));
    end
    return q * (1 << shift) - (1 << (shift - 1));
  endfunction

  function automatic tile_lines_t decode_tile(logic [255:0] word, logic error, logic [1663:0] table_bits);
    tile_lines_t lines;
    int          width [16];
    int          shift [16];
    int          offset [16];
    int          hadamard [4][4];
    int          coefficients [4][4];
    int          half_product [4][4];
    int          residual [4][4];
    int          edge_row [4];
    int          above [4];
    int          prediction [4];
    int          profile;
    int          position;
    int          raw;
    int          q;
    int          direction;
    int          mean;
    logic [55:0] field;
    logic [12:0] entry;

    lines = '0;
    if (error) begin
      return lines;
    end

    hadamard = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};

    profile = int'(word[10:8]);
    position = 0;
    for (int c = 0; c < 16; c++) begin
      entry = table_bits[13 * (16 * profile + c) +: 13];
      width[c] = int'(entry[3:0]);
      shift[c] = int'(entry[6:4]);
      offset[c] = position;
      position += width[c];
    end

    for (int x = 0; x < 4; x++) begin
      edge_row[x] = int'(word[7:0]);
    end

    for (int k = 0; k < 4; k++) begin
      field = word[32 + 56 * k +: 56];
      for (int c = 0; c < 16; c++) begin
        q = 0;
        if (width[c] > 0) begin
          raw = int'((field >> offset[c]) & ((56'd1 << width[c]) - 56'd1));
          q = (raw >= (1 << (width[c] - 1))) ? raw - (1 << width[c]) : raw;
        end
        coefficients[c % 4][c / 4] = dequantize(q, shift[c]);
      end

      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          half_product[i][j] = 0;
          for (int m = 0; m < 4; m++) begin
            half_product[i][j] += hadamard[i][m] * coefficients[m][j];
          end
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          residual[i][j] = 0;
          for (int m = 0; m < 4; m++) begin
            residual[i][j] += half_product[i][m] * hadamard[m][j];
          end
          residual[i][j] = (residual[i][j] + 8) >>> 4;
        end
      end

      direction = int'(word[16 + 2 * k +: 2]);
      above = edge_row;
      for (int i = 0; i < 4; i++) begin
        mean = (above[0] + above[1] + above[2] + above[3] + 2) >>> 2;
        for (int x = 0; x < 4; x++) begin
          case (direction)
            0: prediction[x] = above[x];
            1: prediction[x] = above[(x + 1 > 3) ? 3 : x + 1];
            2: prediction[x] = above[(x - 1 < 0) ? 0 : x - 1];
            default: prediction[x] = mean;
          endcase
        end
        for (int x = 0; x < 4; x++) begin
          above[x] = clip(prediction[x] + residual[i][x]);
          lines[i][4 * k + x] = 8'(above[x]);
        end
      end
      for (int x = 0; x < 4; x++) begin
        edge_row[x] = int'(lines[x][4 * k + 3]);
      end
    end
    return lines;
  endfunction

  // profile tables
  function automatic logic [1663:0] table_from_bytes(logic [7:0][127:0] payload);
    logic [1663:0] table_bits;
    int            position;
    table_bits = '0;
    for (int p = 0; p < 8; p++) begin
      position = 0;
      for (int c = 0; c < 16; c++) begin
        table_bits[13 * (16 * p + c) +: 4] = payload[p][8 * c +: 4];
        table_bits[13 * (16 * p + c) + 4 +: 3] = payload[p][8 * c + 4 +: 3];
        table_bits[13 * (16 * p + c) + 7 +: 6] = 6'(position);
        position += int'(payload[p][8 * c +: 4]);
      end
    end
    return table_bits;
  endfunction

  function automatic logic [127:0] random_profile(int kind);
    logic [127:0] bytes;
    int           width [16];
    int           total;
    int           c;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      case (kind)
        0: width[i] = 0;
        1: width[i] = (i < 7) ? 8 : 0;
        2: width[i] = 1 + below(3);
        default: width[i] = below(9);
      endcase
      total += width[i];
    end
    while (total > 56) begin
      c = below(16);
      if (width[c] > 0) begin
        width[c] -= 1;
        total -= 1;
      end
    end
    if (kind == 1) begin
      for (int i = 0; i < 16; i++) begin
        c = below(16);
        total = width[i];
        width[i] = width[c];
        width[c] = total;
      end
    end
    bytes = '0;
    for (int i = 0; i < 16; i++) begin
      bytes[8 * i +: 4] = 4'(width[i]);
      bytes[8 * i + 4 +: 3] = (kind == 1) ? 3'd7 : 3'(below(8));
    end
    return bytes;
  endfunction

  function automatic logic [255:0] random_tile();
    logic [255:0] word;
    for (int n = 0; n < 8; n++) begin
      word[32 * n +: 32] = draw();
    end
    for (int k = 0; k < 4; k++) begin
      case (below(8))
        0: word[32 + 56 * k +: 56] = '1;
        1: word[32 + 56 * k +: 56] = '0;
        2: word[32 + 56 * k +: 56] = {7{8'h80}};
        3: word[32 + 56 * k +: 56] = {7{8'h7F}};
        default: ;
      endcase
    end
    return word;
  endfunction

  // clock and reset
  initial begin
    clk = 1'b0;
    forever begin
      #4.3475 clk = ~clk;
    end
  end

  int           cycle;
  int           failures;
  int           writes_expected;
  int           writes_seen;
  int           tiles_sent;
  int           resets;
  int           lane_edges;
  int           lane_edges_seen;
  int           write_delay;
  int           idle_from;
  int           idle_until;
  int           last_claim;
  logic [255:0] current_tile;
  logic [10:0]  current_tag;
  write_t       expected [RING];
  logic [255:0] vector_tiles [VECTOR_TILES];
  logic [127:0] vector_lines [4 * VECTOR_TILES];
  logic [127:0] vector_profiles [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge dut.lane_clk) begin
    lane_edges <= lane_edges + 1;
  end

  task automatic fail(string what);
    failures += 1;
    if (failures <= 10) begin
      $display("LANE MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  // checks of the write port, once a cycle
  task automatic check_cycle();
    write_t want;
    want = expected[cycle % RING];
    expected[cycle % RING] = '0;
    if (wr_valid !== want.valid) begin
      fail($sformatf("wr_valid %b, expected %b", wr_valid, want.valid));
    end else if (want.valid) begin
      writes_seen += 1;
      if (wr_half !== want.half || wr_line !== want.line || wr_bank !== want.bank || wr_x !== want.x) begin
        fail($sformatf("address half %b line %0d bank %b x %0d, expected half %b line %0d bank %b x %0d",
                       wr_half, wr_line, wr_bank, wr_x, want.half, want.line, want.bank, want.x));
      end
      if (wr_data !== want.data) begin
        fail($sformatf("wr_data %h, expected %h", wr_data, want.data));
      end
    end
    if (wr_last !== (want.valid & want.last)) begin
      fail($sformatf("wr_last %b, expected %b", wr_last, want.valid & want.last));
    end
    if (lane_edges != lane_edges_seen && cycle - 1 >= idle_from && cycle - 1 <= idle_until) begin
      fail($sformatf("gated clock ran in idle cycle %0d", cycle - 1));
    end
    lane_edges_seen = lane_edges;
  endtask

  // one tile handed to the lane at the current cycle
  task automatic claim_tile(logic [255:0] word, logic [10:0] tag, logic [1663:0] table_bits);
    tile_lines_t lines;
    write_t      want;
    int          at;
    lines = decode_tile(word, tag[0], table_bits);
    for (int half = 0; half < 2; half++) begin
      for (int line = 0; line < 4; line++) begin
        at = cycle + write_delay + 8 * half + line;
        want.valid = 1'b1;
        want.half = 1'(half);
        want.bank = tag[1];
        want.line = 2'(line);
        want.x = tag[9:3];
        want.last = tag[2] && (half == 1) && (line == 3);
        want.data = lines[line][8 * half +: 8];
        if (expected[at % RING].valid) begin
          fail("two writes planned for one cycle");
        end
        expected[at % RING] = want;
        writes_expected += 1;
      end
    end
    current_tile = word;
    current_tag = tag;
    last_claim = cycle;
    tiles_sent += 1;
  endtask

  // inputs of the lane for the current cycle; other lanes' beats fill the shared bus
  task automatic drive_cycle(logic claim);
    tile_claim = claim;
    tile_beat = (cycle == last_claim + 2) || (cycle == last_claim + 3);
    tile_data = {draw(), draw(), draw(), draw()};
    tile_tag = 11'(draw());
    if (cycle == last_claim + 2) begin
      tile_data = current_tile[127:0];
      tile_tag = current_tag;
    end
    if (cycle == last_claim + 3) begin
      tile_data = current_tile[255:128];
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_cycle();
  endtask

  // a slot of 16 cycles, with a tile or empty
  task automatic run_slot(logic with_tile, logic [255:0] word, logic [10:0] tag);
    for (int n = 0; n < 16; n++) begin
      if (n == 0 && with_tile) begin
        claim_tile(word, tag, profile_table);
      end
      drive_cycle(n == 0 && with_tile);
      next_cycle();
    end
  endtask

  // idle slots: after the last tile has left, the lane's clock must stand
  task automatic run_idle(int slots);
    idle_from = last_claim + write_delay + 12;
    idle_until = cycle + 16 * slots - 1;
    for (int n = 0; n < slots; n++) begin
      run_slot(1'b0, '0, '0);
    end
  endtask

  // reset in the middle of a tile: its writes are dropped and the lane starts afresh
  task automatic run_reset(int hold);
    int dropped;
    dropped = 0;
    for (int n = 0; n < RING; n++) begin
      if (expected[n].valid) begin
        dropped += 1;
      end
      expected[n] = '0;
    end
    writes_expected -= dropped;
    resets += 1;
    last_claim = -100;
    rst_n = 1'b0;
    for (int n = 0; n < hold; n++) begin
      drive_cycle(1'b0);
      next_cycle();
    end
    rst_n = 1'b1;
    run_slot(1'b0, '0, '0);
  endtask

  function automatic logic [10:0] random_tag(logic allow_error);
    logic [10:0] tag;
    tag = 11'(draw());
    tag[10] = 1'b0;
    tag[0] = allow_error && (below(8) == 0);
    return tag;
  endfunction

  initial begin
    int          seed;
    int          epoch_left;
    tile_lines_t lines;
    logic [7:0][127:0] payload;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(draw());
    write_delay = dut.RECON_WRITE_DELAY;
    $display("lane test: seed %0d, RECON_WRITE_DELAY %0d", seed, write_delay);

    failures = 0;
    writes_expected = 0;
    writes_seen = 0;
    tiles_sent = 0;
    resets = 0;
    lane_edges_seen = 0;
    idle_from = 1 << 30;
    idle_until = 0;
    last_claim = -100;
    for (int n = 0; n < RING; n++) begin
      expected[n] = '0;
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    profile_table = '0;
    drive_cycle(1'b0);
    cycle = 0;
    lane_edges = 0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    next_cycle();
    if (wr_valid !== 1'b0 || wr_last !== 1'b0) begin
      fail("write port active after reset");
    end

    // project decode vectors
    for (int n = 0; n < VECTOR_TILES; n++) begin
      vector_tiles[n] = 'x;
    end
    $readmemh("tests/cases/decode_profiles.hex", vector_profiles);
    $readmemh("tests/cases/decode_tiles.hex", vector_tiles);
    $readmemh("tests/cases/decode_lines.hex", vector_lines);
    if ($isunknown(vector_tiles[VECTOR_TILES - 1]) || $isunknown(vector_lines[4 * VECTOR_TILES - 1])) begin
      fail("decode vectors missing");
    end
    for (int p = 0; p < 8; p++) begin
      payload[p] = vector_profiles[p];
    end
    profile_table = table_from_bytes(payload);
    for (int n = 0; n < VECTOR_TILES; n++) begin
      lines = decode_tile(vector_tiles[n], 1'b0, profile_table);
      for (int line = 0; line < 4; line++) begin
        if (lines[line] !== vector_lines[4 * n + line]) begin
          fail($sformatf("reference decoder and vector %0d line %0d differ", n, line));
        end
      end
      run_slot(1'b1, vector_tiles[n], random_tag(1'b0));
    end
    run_idle(3);

    // random profiles, tiles and gaps
    epoch_left = 0;
    for (int n = 0; n < RANDOM_TILES; n++) begin
      if (epoch_left == 0) begin
        run_idle(2);
        for (int p = 0; p < 8; p++) begin
          payload[p] = random_profile((p < 3) ? p : 3);
        end
        profile_table = table_from_bytes(payload);
        run_idle(1);
        epoch_left = EPOCH_TILES;
      end
      epoch_left -= 1;
      case (below(16))
        0: run_idle(2 + below(3));
        1: run_slot(1'b0, '0, '0);
        default: ;
      endcase
      run_slot(1'b1, random_tile(), random_tag(1'b1));
      if (below(100) == 0) begin
        for (int m = below(28); m > 0; m--) begin
          drive_cycle(1'b0);
          next_cycle();
        end
        run_reset(1 + below(3));
      end
    end
    run_idle(3);

    if (writes_seen != writes_expected || writes_expected < 7 * tiles_sent) begin
      fail($sformatf("%0d writes seen, %0d expected", writes_seen, writes_expected));
    end
    $display("lane test: %0d tiles, %0d resets, %0d writes, %0d mismatches", tiles_sent, resets, writes_seen, failures);
    if (failures == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL");
      $fatal(1, "lane test failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(8.695 * 60000);
    $fatal(1, "lane test watchdog");
  end

endmodule
