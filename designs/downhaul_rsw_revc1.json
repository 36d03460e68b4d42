{
  "top": "downhaul_rsw",
  "files": [
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_clock_gate.sv",
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_clock_mux.sv",
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_coef_bank.sv",
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_reset_sync.sv",
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_ring_bank.sv",
    "build/downhaul_rsw_revc1/src/rtl/common/rsw_sync.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_coef_store.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_context.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_fetch_requester.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_fir.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_fir_round.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_picker.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_ring_range.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_round_robin.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_slice.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_slice_cfg.sv",
    "build/downhaul_rsw_revc1/src/rtl/slice/rsw_window_select.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/downhaul_rsw.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_band_packer.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_bank_arbiter.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_bank_grant.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_cfg_bridge.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_crossbar.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_pointer_route.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_reg_ring_node.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_request_queue.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_top_regs.sv",
    "build/downhaul_rsw_revc1/src/rtl/top/rsw_wptr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_adc",
      "period_ns": 24.4379,
      "target_ns": 24.4379
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "downhaul_rsw_tb",
    "files": [
      "build/downhaul_rsw_revc1/src/tb/rsw_model.sv",
      "build/downhaul_rsw_revc1/src/tb/downhaul_rsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +version=3",
      "+test=single +seed=2 +version=3",
      "+test=contention +seed=3 +version=3",
      "+test=adc_reset +seed=4 +version=3",
      "+test=ring_reset +seed=5 +version=3",
      "+test=core_reset +seed=6 +version=3",
      "+test=coef +seed=7 +version=3",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8 +version=3",
      "+test=ready +seed=9 +version=3",
      "+test=lap +seed=10 +version=3",
      "+test=limits +seed=11 +version=3",
      "+test=wptr +seed=13 +version=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "rsw_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/downhaul_rsw/setup.tcl",
    "sdc": [
      "constraints/downhaul_rsw_revc1.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
