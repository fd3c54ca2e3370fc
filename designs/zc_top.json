{
  "top": "zc_top",
  "files": [
    "rtl/zc_anchor_select.v",
    "rtl/zc_cfg.v",
    "rtl/zc_clock_gate.v",
    "rtl/zc_clock_mux.v",
    "rtl/zc_scan_mux.v",
    "rtl/zc_decoder.v",
    "rtl/zc_decoder_csa.v",
    "rtl/zc_decoder_sample.v",
    "rtl/zc_decoder_unpack.v",
    "rtl/zc_ev_input.v",
    "rtl/zc_ev_queue.v",
    "rtl/zc_ev_staging.v",
    "rtl/zc_fill_gather.v",
    "rtl/zc_fill_path.v",
    "rtl/zc_fill_request.v",
    "rtl/zc_fill_staging.v",
    "rtl/zc_fitter.v",
    "rtl/zc_fitter_slot.v",
    "rtl/zc_lane.v",
    "rtl/zc_packer.v",
    "rtl/zc_plane_coef.v",
    "rtl/zc_pll_ctrl.v",
    "rtl/zc_reset_sync.v",
    "rtl/zc_sector_buffer.v",
    "rtl/zc_size_table.v",
    "rtl/zc_slice.v",
    "rtl/zc_sram_256x64.v",
    "rtl/zc_sram_64x256.v",
    "rtl/zc_sw_arbiter.v",
    "rtl/zc_sw_done.v",
    "rtl/zc_sw_fifo.v",
    "rtl/zc_sw_link.v",
    "rtl/zc_sw_merge.v",
    "rtl/zc_sw_output.v",
    "rtl/zc_sw_requests.v",
    "rtl/zc_sw_responses.v",
    "rtl/zc_sw_route.v",
    "rtl/zc_switch.v",
    "rtl/zc_sync.v",
    "rtl/zc_tile_register.v",
    "rtl/zc_top.v",
    "rtl/zc_wr_tracker.v",
    "views/zc_pll.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zc_top_tb",
    "files": [
      "tb/zc_bench_pkg.sv",
      "tb/zc_rop_agent.sv",
      "tb/zc_l2_port.sv",
      "tb/zc_top_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=ctrl_refused +seed=2",
      "+test=lock_loss +seed=3",
      "+test=ref_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=port_order +seed=7",
      "+test=lock_status +seed=8",
      "+test=reset_minimum +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_crossings +seed=8",
      "+test=reset_together +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zc_ref.py",
  "macros": [
    "zc_slice",
    "zc_pll",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zc_top/setup.tcl",
    "sdc": [
      "constraints/zc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
