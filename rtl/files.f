rtl/cce_pkg.sv
rtl/cce_sync.sv
rtl/cce_clock_gate.sv
rtl/cce_reset_select.sv
rtl/cce_sram_256x128.sv
rtl/cce_sram_256x64.sv
rtl/cce_clock_reset.sv
rtl/cce_axil_regs.sv
rtl/cce_pixel_in.sv
rtl/cce_tile_buffer.sv
rtl/cce_glyph_matcher.sv
rtl/cce_glyph_index.sv
rtl/cce_residual_coder.sv
rtl/cce_subcodec_coder.sv
rtl/cce_bar_engine.sv
rtl/cce_bar_index.sv
rtl/cce_band_emitter.sv
rtl/cce_stream_packer.sv
rtl/cce_slice.sv
