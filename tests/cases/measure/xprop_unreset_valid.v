// fails: xprop
// run: xprop MEASURE_NETLIST=tests/cases/measure/xprop_unreset_valid.v
// says: not low in reset: m_pix_tvalid=x

// every output tied low but m_pix_tvalid, which comes from a flop without reset that holds its own value
module pierrot_fbd (clk, rst_n, scan_en, test_mode, scan_in, scan_out, m_axi_araddr, m_axi_arlen, m_axi_arsize,
    m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_arvalid, m_axi_arready, m_axi_rdata, m_axi_rresp, m_axi_rlast,
    m_axi_rvalid, m_axi_rready, s_cmd_tdata, s_cmd_tuser, s_cmd_tlast, s_cmd_tvalid, s_cmd_tready, m_pix_tdata,
    m_pix_tuser, m_pix_tlast, m_pix_tdest, m_pix_tvalid, m_pix_tready);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;
  output [31:0] m_axi_araddr;
  output [7:0] m_axi_arlen;
  output [2:0] m_axi_arsize;
  output [1:0] m_axi_arburst;
  output [3:0] m_axi_arcache;
  output [2:0] m_axi_arprot;
  output m_axi_arvalid;
  input m_axi_arready;
  input [127:0] m_axi_rdata;
  input [1:0] m_axi_rresp;
  input m_axi_rlast;
  input m_axi_rvalid;
  output m_axi_rready;
  input [31:0] s_cmd_tdata;
  input s_cmd_tuser;
  input s_cmd_tlast;
  input s_cmd_tvalid;
  output s_cmd_tready;
  output [127:0] m_pix_tdata;
  output [2:0] m_pix_tuser;
  output m_pix_tlast;
  output m_pix_tdest;
  output m_pix_tvalid;
  input m_pix_tready;

  wire low;
  wire high;

  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_dfrbpq_1 valid (.Q(m_pix_tvalid), .CLK(clk), .D(m_pix_tvalid), .RESET_B(high));

  assign scan_out = {8{low}};
  assign m_axi_araddr = {32{low}};
  assign m_axi_arlen = {8{low}};
  assign m_axi_arsize = {3{low}};
  assign m_axi_arburst = {2{low}};
  assign m_axi_arcache = {4{low}};
  assign m_axi_arprot = {3{low}};
  assign m_axi_arvalid = low;
  assign m_axi_rready = low;
  assign s_cmd_tready = low;
  assign m_pix_tdata = {128{low}};
  assign m_pix_tuser = {3{low}};
  assign m_pix_tlast = low;
  assign m_pix_tdest = low;
endmodule
