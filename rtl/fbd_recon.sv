module fbd_recon (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      step,
  input  logic            residual_valid,
  input  logic [3:0][8:0] residual,
  input  logic [7:0]      tile_base,
  input  logic [7:0]      tile_directions,
  input  logic [6:0]      tile_x,
  input  logic            tile_bank,
  input  logic            tile_last,
  output logic            wr_valid,
  output logic            wr_half,
  output logic            wr_bank,
  output logic [1:0]      wr_line,
  output logic [6:0]      wr_x,
  output logic            wr_last,
  output logic [63:0]     wr_data
);

  logic [7:0]            base;
  logic [7:0]            directions;
  logic                  edge_base;
  logic                  edge_left;
  logic                  last_tile;
  logic                  row_valid;
  logic                  row_clk;
  logic [3:0][7:0]       above;
  logic [9:0]            above_sum;
  logic [7:0]            mean;
  logic [3:0][7:0]       prediction;
  logic [3:0][9:0]       total;
  logic [3:0][7:0]       sample;
  logic [3:0][7:0]       row;
  logic [3:0][3:0][7:0]  history;
  logic [3:0][7:0]       paired;

  // edges, directions and tag of the tile in reconstruction
  // Row i of sub-block k is made in step 8 + 4k + i, modulo 16.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 8'd0;
      directions <= 8'd0;
      edge_base <= 1'b0;
      edge_left <= 1'b0;
      wr_x <= 7'd0;
      wr_bank <= 1'b0;
      last_tile <= 1'b0;
    end else begin
      if (step == 4'd7) begin
        base <= tile_base;
        directions <= tile_directions;
      end else if (step[1:0] == 2'd3) begin
        directions <= {2'd0, directions[7:2]};
      end
      edge_base <= step == 4'd7;
      edge_left <= step[1:0] == 2'd3;
      if (step == 4'd11) begin
        wr_x <= tile_x;
        wr_bank <= tile_bank;
        last_tile <= tile_last;
      end
    end
  end

  // write control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      wr_valid <= 1'b0;
      wr_half <= 1'b0;
      wr_line <= 2'd0;
      wr_last <= 1'b0;
    end else begin
      row_valid <= residual_valid;
      wr_valid <= residual_valid & step[2];
      wr_half <= ~step[3];
      wr_line <= step[1:0];
      wr_last <= residual_valid & (step == 4'd7) & last_tile;
    end
  end

  // row above
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      if (edge_base) begin
        above[x] = base;
      end else if (edge_left) begin
        above[x] = history[x][3];
      end else begin
        above[x] = row[x];
      end
    end
    above[3] = edge_base ? base : row[3];
  end

  // prediction
  assign above_sum = {2'd0, above[0]} + {2'd0, above[1]} + {2'd0, above[2]} + {2'd0, above[3]} + 10'd2;
  assign mean = above_sum[9:2];

  always_comb begin
    case (directions[1:0])
      2'd0: prediction = above;
      2'd1: prediction = {above[3], above[3], above[2], above[1]};
      2'd2: prediction = {above[2], above[1], above[0], above[0]};
      default: prediction = {4{mean}};
    endcase
  end

  // residual add and clip
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      total[x] = {2'd0, prediction[x]} + {residual[x][8], residual[x]};
      if (total[x][9]) begin
        sample[x] = 8'd0;
      end else if (total[x][8]) begin
        sample[x] = 8'hFF;
      end else begin
        sample[x] = total[x][7:0];
      end
    end
  end

  // row staging
  fbd_clock_gate u_row_gate (
    .clk(clk),
    .enable(residual_valid),
    .scan_en(scan_en),
    .gclk(row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= sample;
    end
  end

  // Line i of the last sub-block stays in history[i] until line i of the next one replaces it, so
  // the write pairs the row just made with the same line of the sub-block before.
  for (genvar i = 0; i < 4; i++) begin : g_history
    logic line_clk;

    fbd_clock_gate u_gate (
      .clk(clk),
      .enable(row_valid & (wr_line == 2'(i))),
      .scan_en(scan_en),
      .gclk(line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
      if (!rst_n) begin
        history[i] <= '0;
      end else begin
        history[i] <= row;
      end
    end
  end

  assign paired = history[wr_line];
  assign wr_data = {row, paired};

endmodule
