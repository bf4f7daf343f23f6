{
  "top": "twe_tile",
  "files": [
    "rtl/twe_pkg.sv",
    "rtl/twe_clock_gate.sv",
    "rtl/twe_gated_register.sv",
    "rtl/twe_tile.sv",
    "rtl/twe_tile_access.sv",
    "rtl/twe_tile_bank.sv",
    "rtl/twe_tile_check.sv",
    "rtl/twe_tile_read.sv",
    "rtl/twe_tile_truth.sv",
    "rtl/twe_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "twe_tb",
    "files": [
      "rtl/twe_async_fifo.sv",
      "rtl/twe_bist.sv",
      "rtl/twe_cfg_access.sv",
      "rtl/twe_cluster.sv",
      "rtl/twe_crossbar.sv",
      "rtl/twe_decoder.sv",
      "rtl/twe_fetch.sv",
      "rtl/twe_hazard_collect.sv",
      "rtl/twe_hazard_fifo.sv",
      "rtl/twe_host_link.sv",
      "rtl/twe_import_select.sv",
      "rtl/twe_link_reset.sv",
      "rtl/twe_log_drain.sv",
      "rtl/twe_neighbor.sv",
      "rtl/twe_packer.sv",
      "rtl/twe_registers.sv",
      "rtl/twe_sram_256x128.sv",
      "rtl/twe_sram_256x64.sv",
      "rtl/twe_sync2.sv",
      "tb/twe_bench_pkg.sv",
      "tb/twe_model_pkg.sv",
      "tb/twe_program_pkg.sv",
      "tb/twe_bench_if.sv",
      "tb/twe_testbench_pkg.sv",
      "tb/twe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.111",
      "+test=two_tiles +seed=1 +period_ns=1.111",
      "+test=idle +seed=2 +period_ns=1.111",
      "+test=random +seed=1 +period_ns=1.111",
      "+test=random +seed=2 +period_ns=1.111",
      "+test=host_stalls +seed=3 +period_ns=1.111",
      "+test=resets +seed=4 +period_ns=1.111",
      "+test=neighbour +seed=5 +period_ns=1.111",
      "+test=log_backpressure +seed=6 +period_ns=1.111",
      "+test=bist +seed=7 +period_ns=1.111",
      "+test=directed +seed=8 +period_ns=1.111"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/twe_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/twe_tile/setup.tcl",
    "sdc": [
      "constraints/grade_900.sdc",
      "constraints/twe_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
