module fbd_hadamard4 #(
  parameter int WIDTH = 16
) (
  input  logic [3:0][WIDTH-1:0] x,
  output logic [3:0][WIDTH+1:0] y
);

  logic [WIDTH:0] sum_low;
  logic [WIDTH:0] difference_low;
  logic [WIDTH:0] sum_high;
  logic [WIDTH:0] difference_high;

  // first butterfly
  assign sum_low = {x[0][WIDTH-1], x[0]} + {x[1][WIDTH-1], x[1]};
  assign difference_low = {x[0][WIDTH-1], x[0]} - {x[1][WIDTH-1], x[1]};
  assign sum_high = {x[2][WIDTH-1], x[2]} + {x[3][WIDTH-1], x[3]};
  assign difference_high = {x[2][WIDTH-1], x[2]} - {x[3][WIDTH-1], x[3]};

  // second butterfly
  assign y[0] = {sum_low[WIDTH], sum_low} + {sum_high[WIDTH], sum_high};
  assign y[1] = {difference_low[WIDTH], difference_low} + {difference_high[WIDTH], difference_high};
  assign y[2] = {sum_low[WIDTH], sum_low} - {sum_high[WIDTH], sum_high};
  assign y[3] = {difference_low[WIDTH], difference_low} - {difference_high[WIDTH], difference_high};

endmodule
