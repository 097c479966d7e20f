{
  "top": "dasyure_fpn",
  "files": [
    "build/eco12/src/rtl/fpn_clock_gate.sv",
    "build/eco12/src/rtl/fpn_sram_256x128.sv",
    "build/eco12/src/rtl/fpn_stream_in.sv",
    "build/eco12/src/rtl/fpn_offset_store.sv",
    "build/eco12/src/rtl/fpn_correction.sv",
    "build/eco12/src/rtl/fpn_clip_count.sv",
    "build/eco12/src/rtl/fpn_stream_out.sv",
    "build/eco12/src/rtl/fpn_drift.sv",
    "build/eco12/src/rtl/fpn_axil_regs.sv",
    "build/eco12/src/rtl/fpn_line_buffer.sv",
    "build/eco12/src/rtl/fpn_window_split.sv",
    "build/eco12/src/rtl/fpn_residual_filter.sv",
    "build/eco12/src/rtl/fpn_gradient_gate.sv",
    "build/eco12/src/rtl/fpn_column_stats.sv",
    "build/eco12/src/rtl/fpn_blend_lane.sv",
    "build/eco12/src/rtl/fpn_blend.sv",
    "build/eco12/src/rtl/dasyure_fpn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.3792,
      "target_ns": 1.3792
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_dasyure_fpn",
    "files": [
      "build/eco12/src/tb/fpn_model.sv",
      "build/eco12/src/tb/tb_dasyure_fpn.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stripes +seed=2",
      "+test=backpressure +seed=3",
      "+test=minimum +seed=4",
      "+test=errors +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_axil +seed=7",
      "+test=reset_both +seed=8",
      "+test=registers +seed=9",
      "+test=tall +seed=10",
      "+test=dither +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco12/src/tb/fpn_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
