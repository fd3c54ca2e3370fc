{
  "top": "zc_slice",
  "files": [
    "rtl/zc_anchor_select.v",
    "rtl/zc_clock_gate.v",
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
    "rtl/zc_sector_buffer.v",
    "rtl/zc_size_table.v",
    "rtl/zc_slice.v",
    "rtl/zc_sram_256x64.v",
    "rtl/zc_sram_64x256.v",
    "rtl/zc_tile_register.v",
    "rtl/zc_wr_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "zc_slice_tb",
    "files": [
      "tb/zc_bench_pkg.sv",
      "tb/zc_rop_agent.sv",
      "tb/zc_l2_model.sv",
      "tb/zc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=raw +seed=3",
            "+test=r1+r2 +seed=4",
      "+test=latency +seed=5",
      "+test=late_writes +seed=6",
      "+test=held_read +seed=7",
      "+test=model +seed=11",
      "+test=reset +seed=8",
      "+test=random_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=sweep_reuse+flush+packet_behind_fills +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zc_ref.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/zc_slice/setup.tcl",
    "sdc": [
      "constraints/zc_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
