{
  "top": "twe_cluster",
  "files": [
    "build/twe_cluster_eco1/src/rtl/twe_pkg.sv",
    "build/twe_cluster_eco1/src/rtl/twe_async_fifo.sv",
    "build/twe_cluster_eco1/src/rtl/twe_bist.sv",
    "build/twe_cluster_eco1/src/rtl/twe_cfg_access.sv",
    "build/twe_cluster_eco1/src/rtl/twe_clock_gate.sv",
    "build/twe_cluster_eco1/src/rtl/twe_cluster.sv",
    "build/twe_cluster_eco1/src/rtl/twe_crossbar.sv",
    "build/twe_cluster_eco1/src/rtl/twe_decoder.sv",
    "build/twe_cluster_eco1/src/rtl/twe_fetch.sv",
    "build/twe_cluster_eco1/src/rtl/twe_gated_register.sv",
    "build/twe_cluster_eco1/src/rtl/twe_hazard_collect.sv",
    "build/twe_cluster_eco1/src/rtl/twe_hazard_fifo.sv",
    "build/twe_cluster_eco1/src/rtl/twe_host_link.sv",
    "build/twe_cluster_eco1/src/rtl/twe_import_select.sv",
    "build/twe_cluster_eco1/src/rtl/twe_link_reset.sv",
    "build/twe_cluster_eco1/src/rtl/twe_log_drain.sv",
    "build/twe_cluster_eco1/src/rtl/twe_neighbor.sv",
    "build/twe_cluster_eco1/src/rtl/twe_packer.sv",
    "build/twe_cluster_eco1/src/rtl/twe_registers.sv",
    "build/twe_cluster_eco1/src/rtl/twe_sram_256x128.sv",
    "build/twe_cluster_eco1/src/rtl/twe_sram_256x64.sv",
    "build/twe_cluster_eco1/src/rtl/twe_sync2.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_access.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_bank.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_check.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_read.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_truth.sv",
    "build/twe_cluster_eco1/src/rtl/twe_tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "host_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twe_tb",
    "files": [
      "build/twe_cluster_eco1/src/tb/twe_bench_pkg.sv",
      "build/twe_cluster_eco1/src/tb/twe_model_pkg.sv",
      "build/twe_cluster_eco1/src/tb/twe_program_pkg.sv",
      "build/twe_cluster_eco1/src/tb/twe_bench_if.sv",
      "build/twe_cluster_eco1/src/tb/twe_testbench_pkg.sv",
      "build/twe_cluster_eco1/src/tb/twe_tb.sv"
    ],
    "inc": [
      "build/twe_cluster_eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=two_tiles +seed=1",
      "+test=idle +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=host_stalls +seed=3",
      "+test=resets +seed=4",
      "+test=neighbour +seed=5",
      "+test=log_backpressure +seed=6",
      "+test=bist +seed=7",
      "+test=directed +seed=8",
      "+test=counter_clears +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/twe_cluster_eco1/src/tb/twe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "twe_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twe_cluster/setup.tcl",
    "sdc": [
      "constraints/grade_850.sdc",
      "constraints/twe_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_geval_per_s",
    "claimed": 6.8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
