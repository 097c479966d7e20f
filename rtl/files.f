rtl/fpn_clock_gate.sv
rtl/fpn_sram_256x128.sv
rtl/fpn_stream_in.sv
rtl/fpn_offset_store.sv
rtl/fpn_correction.sv
rtl/fpn_stream_out.sv
rtl/fpn_drift.sv
rtl/fpn_axil_regs.sv
rtl/fpn_line_buffer.sv
rtl/fpn_window_split.sv
rtl/fpn_residual_filter.sv
rtl/fpn_gradient_gate.sv
rtl/fpn_column_stats.sv
rtl/fpn_blend_lane.sv
rtl/fpn_blend.sv
rtl/dasyure_fpn.sv
