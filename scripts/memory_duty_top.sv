// Memory and clock gate duty monitor

// Count one macro's accesses on the edges of its own clock pin
// Requests are counted on core_clk as well, so that an enable that its gated
// clock holds back shows up as the difference.
module cce_duty_memory #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic clk,
  input logic enable,
  input logic write,
  input logic clearing
);

  longint unsigned cycles = 0;
  longint unsigned requests = 0;
  longint unsigned edges = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned clears = 0;
  longint unsigned enabled = 0;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      requests <= requests + 1;
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
      if (write !== 1'b1) begin
        reads <= reads + 1;
      end else if (clearing === 1'b1) begin
        clears <= clears + 1;
      end else begin
        writes <= writes + 1;
      end
    end
  end

  final begin
    $display("DUTY memory %s cycles %0d edges %0d reads %0d writes %0d clears %0d enabled %0d requests %0d", NAME,
             cycles, edges, reads, writes, clears, enabled, requests);
  end

endmodule

// Count the edges that one clock gate lets through
module cce_duty_gate #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic gated_clk
);

  longint unsigned cycles = 0;
  longint unsigned edges = 0;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge gated_clk) begin
    edges <= edges + 1;
  end

  final begin
    $display("DUTY gate %s cycles %0d edges %0d", NAME, cycles, edges);
  end

endmodule

// Count the edges on which a register group loads
module cce_duty_enable #(
  parameter string NAME = ""
) (
  input logic core_clk,
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  always @(posedge core_clk) begin
    cycles <= cycles + 1;
  end

  always @(posedge clk) begin
    if (enable === 1'b1) begin
      loads <= loads + 1;
    end
  end

  final begin
    $display("DUTY enable %s cycles %0d loads %0d", NAME, cycles, loads);
  end

endmodule

// Released testbench with the monitors beside it
module cce_memory_duty_top;

  cce_slice_tb tb ();

  // Tile buffers
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[0].g_bank[0].u_sram")) u_tile_0_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[0].g_bank[1].u_sram")) u_tile_0_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[0].g_bank[1].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[0].g_bank[1].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[0].g_bank[2].u_sram")) u_tile_0_2 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[2].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[0].g_bank[2].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[0].g_bank[2].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[0].g_bank[3].u_sram")) u_tile_0_3 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[3].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[0].g_bank[3].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[0].g_bank[3].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[1].g_bank[0].u_sram")) u_tile_1_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[1].g_bank[1].u_sram")) u_tile_1_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[1].g_bank[1].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[1].g_bank[1].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[1].g_bank[2].u_sram")) u_tile_1_2 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[2].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[1].g_bank[2].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[1].g_bank[2].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_tile_buffer.g_buffer[1].g_bank[3].u_sram")) u_tile_1_3 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[3].u_sram.u_macro.clk),
    .enable(tb.dut.u_tile_buffer.g_buffer[1].g_bank[3].u_sram.enable),
    .write(tb.dut.u_tile_buffer.g_buffer[1].g_bank[3].u_sram.write), .clearing(1'b0));

  // Glyph index, written while it clears
  cce_duty_memory #(.NAME("u_glyph_index.g_bank[0].u_sram")) u_glyph_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_glyph_index.g_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_glyph_index.g_bank[0].u_sram.enable),
    .write(tb.dut.u_glyph_index.g_bank[0].u_sram.write), .clearing(tb.dut.u_glyph_index.clearing_q));
  cce_duty_memory #(.NAME("u_glyph_index.g_bank[1].u_sram")) u_glyph_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_glyph_index.g_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_glyph_index.g_bank[1].u_sram.enable),
    .write(tb.dut.u_glyph_index.g_bank[1].u_sram.write), .clearing(tb.dut.u_glyph_index.clearing_q));
  cce_duty_memory #(.NAME("u_glyph_index.g_bank[2].u_sram")) u_glyph_2 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_glyph_index.g_bank[2].u_sram.u_macro.clk),
    .enable(tb.dut.u_glyph_index.g_bank[2].u_sram.enable),
    .write(tb.dut.u_glyph_index.g_bank[2].u_sram.write), .clearing(tb.dut.u_glyph_index.clearing_q));
  cce_duty_memory #(.NAME("u_glyph_index.g_bank[3].u_sram")) u_glyph_3 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_glyph_index.g_bank[3].u_sram.u_macro.clk),
    .enable(tb.dut.u_glyph_index.g_bank[3].u_sram.enable),
    .write(tb.dut.u_glyph_index.g_bank[3].u_sram.write), .clearing(tb.dut.u_glyph_index.clearing_q));

  // Bar and short-bar indexes, written while they clear
  cce_duty_memory #(.NAME("u_bar_index.g_bar_bank[0].u_sram")) u_bar_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.g_bar_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_bar_index.g_bar_bank[0].u_sram.enable),
    .write(tb.dut.u_bar_index.g_bar_bank[0].u_sram.write), .clearing(tb.dut.u_bar_index.clearing));
  cce_duty_memory #(.NAME("u_bar_index.g_bar_bank[1].u_sram")) u_bar_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.g_bar_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_bar_index.g_bar_bank[1].u_sram.enable),
    .write(tb.dut.u_bar_index.g_bar_bank[1].u_sram.write), .clearing(tb.dut.u_bar_index.clearing));
  cce_duty_memory #(.NAME("u_bar_index.g_short_bank[0].u_sram")) u_short_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.g_short_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_bar_index.g_short_bank[0].u_sram.enable),
    .write(tb.dut.u_bar_index.g_short_bank[0].u_sram.write), .clearing(tb.dut.u_bar_index.clearing));
  cce_duty_memory #(.NAME("u_bar_index.g_short_bank[1].u_sram")) u_short_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.g_short_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_bar_index.g_short_bank[1].u_sram.enable),
    .write(tb.dut.u_bar_index.g_short_bank[1].u_sram.write), .clearing(tb.dut.u_bar_index.clearing));

  // Output staging, on the packer's gated clock
  cce_duty_memory #(.NAME("u_stream_packer.g_fifo_bank[0].u_sram")) u_staging_0 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_stream_packer.g_fifo_bank[0].u_sram.u_macro.clk),
    .enable(tb.dut.u_stream_packer.g_fifo_bank[0].u_sram.enable),
    .write(tb.dut.u_stream_packer.g_fifo_bank[0].u_sram.write), .clearing(1'b0));
  cce_duty_memory #(.NAME("u_stream_packer.g_fifo_bank[1].u_sram")) u_staging_1 (
    .core_clk(tb.core_clk), .clk(tb.dut.u_stream_packer.g_fifo_bank[1].u_sram.u_macro.clk),
    .enable(tb.dut.u_stream_packer.g_fifo_bank[1].u_sram.enable),
    .write(tb.dut.u_stream_packer.g_fifo_bank[1].u_sram.write), .clearing(1'b0));

  // Unit clock gates and the divider
  cce_duty_gate #(.NAME("g_engine[0].u_bar_engine.u_clock_gate")) u_gate_engine_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[0].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("g_engine[1].u_bar_engine.u_clock_gate")) u_gate_engine_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[1].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("g_engine[2].u_bar_engine.u_clock_gate")) u_gate_engine_2 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[2].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("g_engine[3].u_bar_engine.u_clock_gate")) u_gate_engine_3 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[3].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("g_engine[4].u_bar_engine.u_clock_gate")) u_gate_engine_4 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[4].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("g_engine[5].u_bar_engine.u_clock_gate")) u_gate_engine_5 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.g_engine[5].u_bar_engine.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("u_glyph_matcher.u_clock_gate")) u_gate_glyph_matcher (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_glyph_matcher.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("u_residual_coder.u_clock_gate")) u_gate_residual_coder (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_residual_coder.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("u_subcodec_coder.u_clock_gate")) u_gate_subcodec_coder (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_subcodec_coder.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("u_stream_packer.u_clock_gate")) u_gate_stream_packer (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_stream_packer.u_clock_gate.gated_clk));
  cce_duty_gate #(.NAME("u_clock_reset.u_divider_gate")) u_gate_divider (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_clock_reset.u_divider_gate.gated_clk));

  // Largest register groups, loads of any of their words
  cce_duty_enable #(.NAME("u_bar_index.result_table")) u_load_result_table (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.clk), .enable(tb.dut.u_bar_index.result_valid));
  cce_duty_enable #(.NAME("u_bar_index.bar_row")) u_load_bar_row (
    .core_clk(tb.core_clk), .clk(tb.dut.u_bar_index.clk), .enable(tb.dut.u_bar_index.op_phase == 2'd1));
  cce_duty_enable #(.NAME("u_subcodec_coder.palette_q")) u_load_palette (
    .core_clk(tb.core_clk), .clk(tb.dut.u_subcodec_coder.gated_clk),
    .enable(tb.dut.u_subcodec_coder.beat_valid_q && tb.dut.u_subcodec_coder.new_color
            && tb.dut.u_subcodec_coder.base_colors < 7'd64));

`ifdef DUTY_MEMORY_GATES

  // Memory gates beside each macro
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_gate")) u_gate_tile_0_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[0].g_bank[1].u_sram.u_gate")) u_gate_tile_0_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[1].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[0].g_bank[2].u_sram.u_gate")) u_gate_tile_0_2 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[2].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[0].g_bank[3].u_sram.u_gate")) u_gate_tile_0_3 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[0].g_bank[3].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_gate")) u_gate_tile_1_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[1].g_bank[1].u_sram.u_gate")) u_gate_tile_1_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[1].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[1].g_bank[2].u_sram.u_gate")) u_gate_tile_1_2 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[2].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_tile_buffer.g_buffer[1].g_bank[3].u_sram.u_gate")) u_gate_tile_1_3 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_tile_buffer.g_buffer[1].g_bank[3].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_glyph_index.g_bank[0].u_sram.u_gate")) u_gate_glyph_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_glyph_index.g_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_glyph_index.g_bank[1].u_sram.u_gate")) u_gate_glyph_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_glyph_index.g_bank[1].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_glyph_index.g_bank[2].u_sram.u_gate")) u_gate_glyph_2 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_glyph_index.g_bank[2].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_glyph_index.g_bank[3].u_sram.u_gate")) u_gate_glyph_3 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_glyph_index.g_bank[3].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_bar_index.g_bar_bank[0].u_sram.u_gate")) u_gate_bar_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.g_bar_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_bar_index.g_bar_bank[1].u_sram.u_gate")) u_gate_bar_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.g_bar_bank[1].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_bar_index.g_short_bank[0].u_sram.u_gate")) u_gate_short_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.g_short_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_bar_index.g_short_bank[1].u_sram.u_gate")) u_gate_short_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.g_short_bank[1].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_stream_packer.g_fifo_bank[0].u_sram.u_gate")) u_gate_staging_0 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_stream_packer.g_fifo_bank[0].u_sram.u_gate.gated_clk));
  cce_duty_gate #(.NAME("u_stream_packer.g_fifo_bank[1].u_sram.u_gate")) u_gate_staging_1 (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_stream_packer.g_fifo_bank[1].u_sram.u_gate.gated_clk));

`endif

`ifdef DUTY_REGISTER_GATES

  // Register group gates
  cce_duty_gate #(.NAME("u_bar_index.u_row_gate")) u_gate_row (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.u_row_gate.gated_clk));
  cce_duty_gate #(.NAME("u_bar_index.u_result_gate")) u_gate_result (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_bar_index.u_result_gate.gated_clk));
  cce_duty_gate #(.NAME("u_subcodec_coder.u_palette_gate")) u_gate_palette (
    .core_clk(tb.core_clk), .gated_clk(tb.dut.u_subcodec_coder.u_palette_gate.gated_clk));

`endif

endmodule
