// fails: gated_share
// run: gated-share MEASURE_NETLIST=tests/cases/measure/gated_share_ungated.v
// says: 25.0% of flops behind clock gates

// one flop of four behind a clock gate, two straight on clk, one on a clock made by a gate
module pierrot_fbd (clk, rst_n, scan_en, enable, d, q);
  input clk;
  input rst_n;
  input scan_en;
  input enable;
  input d;
  output [3:0] q;

  wire gated_clk;
  wire buffered_clk;
  wire derived_clk;

  sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(scan_en));
  sg13g2_buf_2 tree (.X(buffered_clk), .A(clk));
  sg13g2_nand2_1 derive (.Y(derived_clk), .A(clk), .B(enable));
  sg13g2_dfrbpq_1 behind_gate (.Q(q[0]), .D(d), .RESET_B(rst_n), .CLK(gated_clk));
  sg13g2_dfrbpq_1 on_clk (.Q(q[1]), .D(d), .RESET_B(rst_n), .CLK(clk));
  sg13g2_dfrbpq_1 on_tree (.Q(q[2]), .D(d), .RESET_B(rst_n), .CLK(buffered_clk));
  sg13g2_dfrbpq_1 on_derived (.Q(q[3]), .D(d), .RESET_B(rst_n), .CLK(derived_clk));
endmodule
