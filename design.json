{
  "top": "pierrot_fbd",
  "files": [
    "rtl/fbd_reset_sync.sv",
    "rtl/fbd_clock_gate.sv",
    "rtl/fbd_sram_256x64.sv",
    "rtl/fbd_sram_512x64.sv",
    "rtl/fbd_queue.sv",
    "rtl/fbd_cmd.sv",
    "rtl/fbd_axi_rd.sv",
    "rtl/fbd_tile_buf.sv",
    "rtl/fbd_hadamard4.sv",
    "rtl/fbd_recon.sv",
    "rtl/fbd_lane.sv",
    "rtl/fbd_raster.sv",
    "rtl/pierrot_fbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pierrot_fbd_tb",
    "files": [
      "tb/fbd_tb_pkg.sv",
      "tb/fbd_axi_memory.sv",
      "tb/pierrot_fbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +min_rate=12000",
      "+test=idle +seed=1",
      "+test=quarter +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2",
      "+test=pressure +seed=3",
      "+test=packets +seed=4",
      "+test=errors +seed=5",
      "+test=narrow +seed=6",
      "+test=crossing +seed=7",
      "+test=fullrate +seed=8",
      "+test=mixed +seed=9",
      "+test=pulses +seed=10 +test_mode=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fbd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pierrot_fbd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware design of a scalable and fast 2-D Hadamard transform for HEVC video encoder"
    ]
  }
}
