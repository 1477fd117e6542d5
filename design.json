{
  "top": "spm_cache",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/spm_sync.sv",
    "rtl/spm_reset_sync.sv",
    "rtl/spm_clock_gate.sv",
    "rtl/spm_secded_enc.sv",
    "rtl/spm_secded_dec.sv",
    "rtl/spm_bank.sv",
    "rtl/spm_tag_ram.sv",
    "rtl/spm_mbist.sv",
    "rtl/spm_tap.sv",
    "rtl/spm_cfg_bridge.sv",
    "rtl/spm_regs.sv",
    "rtl/spm_axi_manager.sv",
    "rtl/spm_bank_channel.sv",
    "rtl/spm_descriptor.sv",
    "rtl/spm_lookup_arbiter.sv",
    "rtl/spm_lookup_lane.sv",
    "rtl/spm_maintenance.sv",
    "rtl/spm_mshr.sv",
    "rtl/spm_plru.sv",
    "rtl/spm_port_queue.sv",
    "rtl/spm_store_merge.sv",
    "rtl/spm_tag_write.sv",
    "rtl/spm_uncached.sv",
    "rtl/spm_writeback.sv",
    "rtl/spm_fill_bus_mux.sv",
    "rtl/spm_port_bus_mux.sv",
    "rtl/spm_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spm_cache_tb",
    "files": [
      "tb/spm_tb_axi.sv",
      "tb/spm_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=descriptors,resets,ecc",
      "+test=bist",
      "+test=bist_window,tap_update",
      "+test=bist_bank +stuck_macro=u_bank_h1_p0_w1 +stuck_addr=77 +stuck_bit=100 +stuck_value=1",
      "+test=bist_tag +stuck_macro=u_tag_h0_m1 +stuck_addr=7 +stuck_bit=40 +stuck_value=0",
      "+test=ecc_stuck +stuck_macro=u_tag_h1_m0 +stuck_addr=21 +stuck_bit=5 +stuck_value=1",
      "+test=errors,protocol,walk,progress_both",
      "+test=hazards,victims,progress,progress_turn,progress_lanes",
      "+test=ordering,maintenance,workload,hazards,victims +axi_late_b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/spm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A low-power design strategy for hybrid caches",
      "Low-power cache design based on STT-RAM: principles, strategies and performance optimization"
    ]
  }
}
