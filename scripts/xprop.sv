`timescale 1ns/1ps

module xprop;

  localparam real PERIOD_NS = 8.695;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 64;

  logic clk = 0;
  logic rst_n = 0;

  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         s_cmd_tready;
  logic [127:0] m_pix_tdata;
  logic [2:0]   m_pix_tuser;
  logic         m_pix_tlast;
  logic         m_pix_tdest;
  logic         m_pix_tvalid;
  logic [7:0]   scan_out;

  // Every input is known from the start: no command, no read data, both readies high, scan off.
  pierrot_fbd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rdata   (128'h0),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .s_cmd_tdata   (32'h0),
    .s_cmd_tuser   (1'b0),
    .s_cmd_tlast   (1'b0),
    .s_cmd_tvalid  (1'b0),
    .s_cmd_tready  (s_cmd_tready),
    .m_pix_tdata   (m_pix_tdata),
    .m_pix_tuser   (m_pix_tuser),
    .m_pix_tlast   (m_pix_tlast),
    .m_pix_tdest   (m_pix_tdest),
    .m_pix_tvalid  (m_pix_tvalid),
    .m_pix_tready  (1'b1)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The handshakes must be low in reset and known after it; the markers and the fixed fields of the
  // read address must be known after reset. Address, length and pixel data are qualified by their
  // valid and are only reported.
  function automatic string handshakes_low();
    string found = "";
    if (s_cmd_tready !== 1'b0) found = {found, $sformatf(" s_cmd_tready=%b", s_cmd_tready)};
    if (m_axi_arvalid !== 1'b0) found = {found, $sformatf(" m_axi_arvalid=%b", m_axi_arvalid)};
    if (m_axi_rready !== 1'b0) found = {found, $sformatf(" m_axi_rready=%b", m_axi_rready)};
    if (m_pix_tvalid !== 1'b0) found = {found, $sformatf(" m_pix_tvalid=%b", m_pix_tvalid)};
    return found;
  endfunction

  function automatic string controls_unknown();
    string found = "";
    if ($isunknown(s_cmd_tready)) found = {found, " s_cmd_tready"};
    if ($isunknown(m_axi_arvalid)) found = {found, " m_axi_arvalid"};
    if ($isunknown(m_axi_rready)) found = {found, " m_axi_rready"};
    if ($isunknown(m_pix_tvalid)) found = {found, " m_pix_tvalid"};
    if ($isunknown(m_pix_tlast)) found = {found, " m_pix_tlast"};
    if ($isunknown(m_pix_tuser)) found = {found, $sformatf(" m_pix_tuser=%b", m_pix_tuser)};
    if ($isunknown(m_pix_tdest)) found = {found, " m_pix_tdest"};
    if ($isunknown(m_axi_arsize)) found = {found, $sformatf(" m_axi_arsize=%b", m_axi_arsize)};
    if ($isunknown(m_axi_arburst)) found = {found, $sformatf(" m_axi_arburst=%b", m_axi_arburst)};
    if ($isunknown(m_axi_arcache)) found = {found, $sformatf(" m_axi_arcache=%b", m_axi_arcache)};
    if ($isunknown(m_axi_arprot)) found = {found, $sformatf(" m_axi_arprot=%b", m_axi_arprot)};
    return found;
  endfunction

  int edges_in_reset = 0;

  always @(posedge clk)
    if (!rst_n) edges_in_reset++;

  initial run();

  task automatic run();
    int faults = 0;
    int data_unknown = 0;
    string label = "the design";
    string found;

    void'($value$plusargs("design=%s", label));

    // reset from the first instant, the design's state unknown; the synchronized
    // reset is applied after the second rising edge, so the handshakes are judged
    // from the falling edge after it
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (edges_in_reset < 2) continue;
      found = handshakes_low();
      if (found != "") begin
        faults++;
        if (faults <= 10) $display("reset cycle %0d: not low in reset:%s", cycle, found);
      end
    end
    rst_n = 1;

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle < SETTLE_CYCLES) continue;
      found = controls_unknown();
      if (found != "") begin
        faults++;
        if (faults <= 10) $display("cycle %0d after release: unknown:%s", cycle, found);
      end
      if ($isunknown({m_axi_araddr, m_axi_arlen, m_pix_tdata})) data_unknown++;
    end

    $display("address, length and pixel data unknown in %0d of %0d cycles after release (not judged)", data_unknown,
             RUN_CYCLES - SETTLE_CYCLES);
    if (faults) begin
      $display("FAIL xprop: %0d faults: handshakes not low in reset or controls unknown after it, %s", faults, label);
      $error("xprop");
    end else
      $display("PASS xprop: handshakes low from the third to the %0dth edge of reset; handshakes, markers and fixed read fields known from %0d to %0d cycles after release, %s",
               RESET_CYCLES, SETTLE_CYCLES, RUN_CYCLES, label);
    $finish;
  endtask

endmodule
