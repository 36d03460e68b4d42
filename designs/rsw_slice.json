{
  "top": "rsw_slice",
  "files": [
    "rtl/common/rsw_clock_gate.sv",
    "rtl/common/rsw_clock_mux.sv",
    "rtl/common/rsw_coef_bank.sv",
    "rtl/common/rsw_reset_sync.sv",
    "rtl/common/rsw_ring_bank.sv",
    "rtl/common/rsw_sync.sv",
    "rtl/slice/rsw_coef_store.sv",
    "rtl/slice/rsw_context.sv",
    "rtl/slice/rsw_fetch_requester.sv",
    "rtl/slice/rsw_fir.sv",
    "rtl/slice/rsw_fir_round.sv",
    "rtl/slice/rsw_out_fifo.sv",
    "rtl/slice/rsw_picker.sv",
    "rtl/slice/rsw_ring_range.sv",
    "rtl/slice/rsw_round_robin.sv",
    "rtl/slice/rsw_slice.sv",
    "rtl/slice/rsw_slice_cfg.sv",
    "rtl/slice/rsw_window_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 8.5106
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
  "bench": {
    "top": "downhaul_rsw_tb",
    "files": [
      "rtl/top/downhaul_rsw.sv",
      "rtl/top/rsw_band_packer.sv",
      "rtl/top/rsw_bank_arbiter.sv",
      "rtl/top/rsw_bank_grant.sv",
      "rtl/top/rsw_cfg_bridge.sv",
      "rtl/top/rsw_crossbar.sv",
      "rtl/top/rsw_pointer_route.sv",
      "rtl/top/rsw_reg_ring_node.sv",
      "rtl/top/rsw_request_queue.sv",
      "rtl/top/rsw_top_regs.sv",
      "rtl/top/rsw_wptr_sync.sv",
      "tb/rsw_model.sv",
      "tb/downhaul_rsw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=contention +seed=3",
      "+test=adc_reset +seed=4",
      "+test=ring_reset +seed=5",
      "+test=core_reset +seed=6",
      "+test=coef +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ready +seed=9",
      "+test=lap +seed=10",
      "+test=coef +seed=11",
      "+test=adc_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rsw_slice/setup.tcl",
    "sdc": [
      "constraints/rsw_slice.func.sdc"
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
