build/eco12/src/rtl/fpn_clock_gate.sv
build/eco12/src/rtl/fpn_sram_256x128.sv
build/eco12/src/rtl/fpn_stream_in.sv
build/eco12/src/rtl/fpn_offset_store.sv
build/eco12/src/rtl/fpn_correction.sv
build/eco12/src/rtl/fpn_clip_count.sv
build/eco12/src/rtl/fpn_stream_out.sv
build/eco12/src/rtl/fpn_drift.sv
build/eco12/src/rtl/fpn_axil_regs.sv
build/eco12/src/rtl/fpn_line_buffer.sv
build/eco12/src/rtl/fpn_window_split.sv
build/eco12/src/rtl/fpn_residual_filter.sv
build/eco12/src/rtl/fpn_gradient_gate.sv
build/eco12/src/rtl/fpn_column_stats.sv
build/eco12/src/rtl/fpn_blend_lane.sv
build/eco12/src/rtl/fpn_blend.sv
build/eco12/src/rtl/dasyure_fpn.sv
