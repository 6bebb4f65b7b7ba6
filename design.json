{
  "top": "cce_slice",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_reset_select.sv",
    "rtl/cce_sram_256x128.sv",
    "rtl/cce_sram_256x64.sv",
    "rtl/cce_clock_reset.sv",
    "rtl/cce_axil_regs.sv",
    "rtl/cce_pixel_in.sv",
    "rtl/cce_tile_buffer.sv",
    "rtl/cce_glyph_matcher.sv",
    "rtl/cce_glyph_index.sv",
    "rtl/cce_residual_coder.sv",
    "rtl/cce_subcodec_coder.sv",
    "rtl/cce_bar_engine.sv",
    "rtl/cce_bar_index.sv",
    "rtl/cce_band_emitter.sv",
    "rtl/cce_stream_packer.sv",
    "rtl/cce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9376,
      "target_ns": 0.9376
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cce_slice_tb",
    "files": [
      "tb/cce_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=glyph",
      "+test=bars",
      "+test=lap",
      "+test=palette",
      "+test=axil +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_axil +seed=4",
      "+test=reset_both +seed=5",
      "+test=latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cce_slice/config.tcl",
    "sdc": [
      "constraints/cce_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
