{
  "top": "hpf",
  "files": [
    "rtl/hpf_pkg.sv",
    "rtl/hpf_hash_pkg.sv",
    "rtl/ctrl_pll.sv",
    "rtl/hpf.sv",
    "rtl/hpf_bloom_bank.sv",
    "rtl/hpf_clock_gate.sv",
    "rtl/hpf_clock_mux.sv",
    "rtl/hpf_core.sv",
    "rtl/hpf_crossing_core.sv",
    "rtl/hpf_crossing_ring.sv",
    "rtl/hpf_ct_bank.sv",
    "rtl/hpf_ct_index.sv",
    "rtl/hpf_epoch_ctrl.sv",
    "rtl/hpf_hash.sv",
    "rtl/hpf_issue_queue.sv",
    "rtl/hpf_pll_enable.sv",
    "rtl/hpf_promo_ctrl.sv",
    "rtl/hpf_rbus_station.sv",
    "rtl/hpf_reset_sync.sv",
    "rtl/hpf_ring_node.sv",
    "rtl/hpf_ring_regs.sv",
    "rtl/hpf_sampler.sv",
    "rtl/hpf_sram_2p.sv",
    "rtl/hpf_sram_sp.sv",
    "rtl/hpf_stats.sv",
    "rtl/hpf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpf_tb",
    "files": [
      "tb/hpf_model_pkg.sv",
      "tb/hpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_clock_stop",
      "+test=resets_together",
      "+test=fifo_full",
      "+test=ring_regs",
      "+test=same_set",
      "+test=same_word",
      "+test=epochs",
      "+test=threshold",
      "+test=sampler"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hpf_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "ctrl_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_page",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
