// fails: scan_shift
// run: scan-shift MEASURE_NETLIST=tests/cases/measure/scan_shift_inverted.v MEASURE_CHAINS=tests/cases/measure/scan_shift_inverted.chains
// says: chain 5: 2 flops, first mismatch

// eight chains of two flops, with an inverter inside chain 5
module pierrot_fbd (clk, rst_n, scan_en, test_mode, scan_in, scan_out, m_axi_arready, m_axi_rdata,
    m_axi_rresp, m_axi_rlast, m_axi_rvalid, s_cmd_tdata, s_cmd_tuser, s_cmd_tlast, s_cmd_tvalid, m_pix_tready);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input m_axi_arready;
  input [127:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast;
  input m_axi_rvalid;
  input [31:0] s_cmd_tdata;
  input s_cmd_tuser;
  input s_cmd_tlast;
  input s_cmd_tvalid;
  input m_pix_tready;

  wire [7:0] middle;
  wire inverted;

  sg13g2_sdfrbpq_1 chain0_first (.Q(middle[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_second (.Q(scan_out[0]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_first (.Q(middle[1]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_second (.Q(scan_out[1]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain2_first (.Q(middle[2]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain2_second (.Q(scan_out[2]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[2]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain3_first (.Q(middle[3]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain3_second (.Q(scan_out[3]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[3]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain4_first (.Q(middle[4]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain4_second (.Q(scan_out[4]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[4]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain5_first (.Q(middle[5]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[5]), .SCE(scan_en));
  sg13g2_inv_1 flip (.Y(inverted), .A(middle[5]));
  sg13g2_sdfrbpq_1 chain5_second (.Q(scan_out[5]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(inverted), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain6_first (.Q(middle[6]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain6_second (.Q(scan_out[6]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[6]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain7_first (.Q(middle[7]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(scan_in[7]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain7_second (.Q(scan_out[7]), .CLK(clk), .D(1'b0), .RESET_B(rst_n), .SCD(middle[7]), .SCE(scan_en));
endmodule
