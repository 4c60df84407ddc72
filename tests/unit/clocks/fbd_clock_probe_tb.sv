`timescale 1ns/1ps

// The top-level testbench with a watch on every clock gate that clk feeds directly. The
// testbench itself sees the ports only, so these checks live in a top of their own.
module fbd_clock_probe_tb;

  localparam int GATES = 26;

  pierrot_fbd_tb bench ();

  wire [0:GATES-1] gated = {
    bench.dut.u_cmd.word_clk,
    bench.dut.u_cmd.g_stage_word[1].stage_clk,
    bench.dut.u_cmd.g_stage_word[2].stage_clk,
    bench.dut.u_cmd.g_stage_word[3].stage_clk,
    bench.dut.u_cmd.g_stage_entries[1].stage_clk,
    bench.dut.u_cmd.g_stage_entries[2].stage_clk,
    bench.dut.u_cmd.g_stage_entries[3].stage_clk,
    bench.dut.u_cmd.g_stage_entries[4].stage_clk,
    bench.dut.u_cmd.geometry_clk,
    bench.dut.u_cmd.bases_clk,
    bench.dut.u_cmd.g_profile[0].profile_clk,
    bench.dut.u_cmd.g_profile[1].profile_clk,
    bench.dut.u_cmd.g_profile[2].profile_clk,
    bench.dut.u_cmd.g_profile[3].profile_clk,
    bench.dut.u_cmd.g_profile[4].profile_clk,
    bench.dut.u_cmd.g_profile[5].profile_clk,
    bench.dut.u_cmd.g_profile[6].profile_clk,
    bench.dut.u_cmd.g_profile[7].profile_clk,
    bench.dut.u_axi_rd.unit_clk,
    bench.dut.u_axi_rd.address_clk,
    bench.dut.u_axi_rd.data_clk,
    bench.dut.u_tile_buf.unit_clk,
    bench.dut.u_lane[0].lane_clk,
    bench.dut.u_lane[1].lane_clk,
    bench.dut.u_lane[2].lane_clk,
    bench.dut.u_raster.unit_clk
  };

  string names[GATES] = '{
    "u_cmd word", "u_cmd stage word 1", "u_cmd stage word 2", "u_cmd stage word 3", "u_cmd stage entries 1",
    "u_cmd stage entries 2", "u_cmd stage entries 3", "u_cmd stage entries 4", "u_cmd geometry", "u_cmd bases",
    "u_cmd profile 0", "u_cmd profile 1", "u_cmd profile 2", "u_cmd profile 3", "u_cmd profile 4",
    "u_cmd profile 5", "u_cmd profile 6", "u_cmd profile 7", "u_axi_rd unit", "u_axi_rd address",
    "u_axi_rd data", "u_tile_buf unit", "u_lane[0]", "u_lane[1]", "u_lane[2]", "u_raster unit"
  };

  // A quarter period after each rising edge of clk, a gated clock that is high passed that
  // edge. Every gate passes each edge from the first after the internal reset is applied to the
  // first after its release. In test=idle no gate passes an edge after that.
  logic idle_run;
  logic reset_before_edge = 0;
  logic reset_before_previous = 0;
  logic applied = 0;
  int   reset_edges = 0;
  int   quiet_edges = 0;
  int   failures = 0;

  initial begin
    string test = "workload";
    void'($value$plusargs("test=%s", test));
    idle_run = test == "idle";
  end

  always @(posedge bench.clk) begin
    logic window;
    string closed;
    string open;
    window = reset_before_edge || reset_before_previous;
    #(bench.period_ns / 4.0);
    closed = "";
    open = "";
    for (int k = 0; k < GATES; k++)
      if (gated[k]) open = {open, open == "" ? "" : ", ", names[k]};
      else closed = {closed, closed == "" ? "" : ", ", names[k]};
    if (applied && window) begin
      reset_edges++;
      if (closed != "") report($sformatf("gates closed at an edge in reset: %s", closed));
    end else if (applied && idle_run) begin
      quiet_edges++;
      if (open != "") report($sformatf("gates open at an idle edge: %s", open));
    end
  end

  // the internal reset as the bench models it, sampled in the middle of each cycle
  always @(negedge bench.clk) begin
    if (!bench.block_rst_n) applied = 1;
    reset_before_previous = reset_before_edge;
    reset_before_edge = !bench.block_rst_n;
  end

  function automatic void report(string message);
    failures++;
    bench.fail(message);
  endfunction

  final begin
    $display("probe: %0d edges in reset, %0d idle edges checked", reset_edges, quiet_edges);
    if (failures == 0 && bench.errors == 0 && reset_edges > 0 && (quiet_edges > 0 || !idle_run))
      $display("PROBE PASS");
    else
      $display("PROBE FAIL");
  end

endmodule
