`timescale 1ns/1ps

module scan_shift;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam real PERIOD_NS = 40.0;

  logic clk = 0;
  logic rst_n = 1;
  logic scan_en = 1;
  logic test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs quiet; shift ignores them
  pierrot_fbd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .m_axi_arready(1'b0),
    .m_axi_rdata  ('0),
    .m_axi_rresp  ('0),
    .m_axi_rlast  (1'b0),
    .m_axi_rvalid (1'b0),
    .s_cmd_tdata  ('0),
    .s_cmd_tuser  (1'b0),
    .s_cmd_tlast  (1'b0),
    .s_cmd_tvalid (1'b0),
    .m_pix_tready (1'b0)
  );

  // A 0011 pattern with one bit flipped at a place of its own in each chain, so that a latency off by
  // a multiple of four or two chains swapped both show.
  function automatic logic pattern(int chain, int step);
    return step >= 0 && (((step >> 1) & 1) ^ (step == 3 + chain));
  endfunction

  int length[CHAINS];
  int flops = 0;
  int longest = 0;
  int shifts;
  logic seen[CHAINS][];

  initial run();

  task automatic run();
    int failed = 0;
    int checked = 0;
    string label = "the design";

    void'($value$plusargs("design=%s", label));

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL scan_shift: no length given for chain %0d", chain);
        $error("scan shift");
        $finish;
      end
      flops += length[chain];
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + MARGIN;
    foreach (seen[chain]) seen[chain] = new[shifts];

    // shift: the input changes on the falling edge, the outputs are read just before the next one
    for (int step = 0; step < shifts; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, step);
      #(PERIOD_NS / 2.0) clk = 1;
      #(PERIOD_NS / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][step] = scan_out[chain];
      #1.0 clk = 0;
    end

    // After the rising edge of step s, scan_out of a chain of L flops holds the bit put in at step
    // s - L + 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_bad = -1;
      int unknown = 0;
      int latency = 0;
      for (int step = length[chain] - 1; step < shifts; step++) begin
        logic expected = pattern(chain, step - length[chain] + 1);
        checked++;
        if ($isunknown(seen[chain][step])) unknown++;
        if (seen[chain][step] !== expected && first_bad < 0) first_bad = step;
      end
      if (first_bad < 0) begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], shifts - length[chain] + 1);
        continue;
      end
      failed++;
      for (int trial = 1; trial <= shifts - MARGIN / 2 && latency == 0; trial++) begin
        bit fits = 1;
        for (int step = trial - 1; step < shifts; step++)
          if (seen[chain][step] !== pattern(chain, step - trial + 1)) fits = 0;
        if (fits) latency = trial;
      end
      $display("chain %0d: %0d flops, first mismatch after shift %0d (got %b, wanted %b), %0d unknown bits, %s",
               chain, length[chain], first_bad, seen[chain][first_bad],
               pattern(chain, first_bad - length[chain] + 1), unknown,
               latency ? $sformatf("the pattern comes out after %0d shifts", latency) : "the pattern never comes out whole");
    end

    if (failed) begin
      $display("FAIL scan_shift: %0d of %0d chains do not shift the pattern through, %s", failed, CHAINS, label);
      $error("scan shift");
    end else
      $display("PASS scan_shift: %0d chains, %0d flops, %0d bits compared, %0d shifts at %0.0f ns, %s", CHAINS, flops,
               checked, shifts, PERIOD_NS, label);
    $finish;
  endtask

endmodule
