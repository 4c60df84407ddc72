`timescale 1ns/1ps

module power_bench;

  pierrot_fbd_tb bench ();

  // scan held in capture, whatever the run
  initial begin
    force bench.scan_en = 1'b0;
    force bench.test_mode = 1'b0;
    force bench.scan_in = '0;
  end

  // activity window
  // The idle run is measured from 20 cycles after reset release to its end. A frame run is measured
  // from its first output beat to its last, the span of the bench's throughput figure; the dump starts
  // at the first beat and the window file gives the end.
  string test = "workload";
  string dump_file;
  string window_file;
  realtime start_ns = -1.0;
  realtime end_ns = -1.0;
  longint beats = 0;

  initial begin
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("window=%s", window_file))
      $fatal(1, "power bench: +dump= and +window= are required");
    $dumpfile(dump_file);
    if (test == "idle") begin
      @(posedge bench.rst_n);
      repeat (20) @(posedge bench.clk);
      open_window();
    end
  end

  task automatic open_window();
    start_ns = $realtime;
    $dumpvars(2, bench.dut);
  endtask

  always @(posedge bench.clk) begin
    if (test != "idle" && bench.m_pix_tvalid === 1'b1 && bench.m_pix_tready === 1'b1) begin
      if (start_ns < 0.0) open_window();
      beats <= beats + 1;
      end_ns = $realtime;
    end
  end

  final begin
    int file;
    if (test == "idle") end_ns = $realtime;
    file = $fopen(window_file, "w");
    $fdisplay(file, "test %s start_ns %0.3f end_ns %0.3f beats %0d", test, start_ns, end_ns, beats);
    $fclose(file);
  end

endmodule
