// Index access trace of cce_slice

module cce_index_trace (
  input logic                  core_clk,

  input logic [1:0]            bar_enable,
  input logic [1:0]            bar_write,
  input logic [7:0]            bar_addr,
  input logic [1:0][127:0]     bar_wdata,
  input logic [1:0]            short_enable,
  input logic [1:0]            short_write,
  input logic [7:0]            short_addr,
  input logic [1:0][127:0]     short_wdata,
  input logic                  decision,
  input logic [1:0]            kind,
  input logic [19:0]           info,

  input logic [3:0]            glyph_enable,
  input logic [3:0]            glyph_write,
  input logic [3:0][7:0]       glyph_addr,
  input logic [3:0][127:0]     glyph_wdata,
  input logic                  glyph_answer_valid,
  input logic                  glyph_answer_hit,
  input logic [1:0]            glyph_answer_way
);

  int     file = 0;
  string  path;
  longint cycle = 0;

  // Open the trace named by +index_trace=PATH, else record nothing
  initial begin
    if ($value$plusargs("index_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("cannot write the index trace %s", path);
      end
    end
  end

  // Record each request and answer with the core edge that takes it
  // The edge count starts as the port trace's does, so both traces of a run
  // number their cycles alike.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (file != 0) begin
      if (bar_enable != 2'b00) begin
        $fdisplay(file, "bar %0d %b %b %h %s", cycle, bar_enable, bar_write, bar_addr,
                  bar_write != 2'b00 ? $sformatf("%h", bar_wdata) : "-");
      end
      if (short_enable != 2'b00) begin
        $fdisplay(file, "short %0d %b %b %h %s", cycle, short_enable, short_write, short_addr,
                  short_write != 2'b00 ? $sformatf("%h", short_wdata) : "-");
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (glyph_enable[bank] === 1'b1) begin
          $fdisplay(file, "glyph %0d %0d %b %h %s", cycle, bank, glyph_write[bank], glyph_addr[bank],
                    glyph_write[bank] ? $sformatf("%h", glyph_wdata[bank]) : "-");
        end
      end
      if (decision === 1'b1) begin
        $fdisplay(file, "bar_answer %0d %0d %h", cycle, kind, info);
      end
      if (glyph_answer_valid === 1'b1) begin
        $fdisplay(file, "glyph_answer %0d %b %0d", cycle, glyph_answer_hit, glyph_answer_way);
      end
    end
  end

  // Close the trace with its last edge, so that a cut trace shows
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

// Take the bar requests where both revisions name them alike
// The derivative drives one macro from each pair of request bits, so the
// requests and not the macro pins are what both builds share.
bind cce_slice cce_index_trace u_index_trace (
  .core_clk           (core_clk),
  .bar_enable         (u_bar_index.bar_enable),
  .bar_write          (u_bar_index.bar_write),
  .bar_addr           (u_bar_index.bar_addr),
  .bar_wdata          (u_bar_index.bar_wdata),
  .short_enable       (u_bar_index.short_enable),
  .short_write        (u_bar_index.short_write),
  .short_addr         (u_bar_index.short_addr),
  .short_wdata        (u_bar_index.short_wdata),
  .decision           (u_bar_index.decision),
  .kind               (u_bar_index.kind),
  .info               (u_bar_index.info),
  .glyph_enable       ({u_glyph_index.g_bank[3].u_sram.enable, u_glyph_index.g_bank[2].u_sram.enable,
                        u_glyph_index.g_bank[1].u_sram.enable, u_glyph_index.g_bank[0].u_sram.enable}),
  .glyph_write        ({u_glyph_index.g_bank[3].u_sram.write, u_glyph_index.g_bank[2].u_sram.write,
                        u_glyph_index.g_bank[1].u_sram.write, u_glyph_index.g_bank[0].u_sram.write}),
  .glyph_addr         ({u_glyph_index.g_bank[3].u_sram.addr, u_glyph_index.g_bank[2].u_sram.addr,
                        u_glyph_index.g_bank[1].u_sram.addr, u_glyph_index.g_bank[0].u_sram.addr}),
  .glyph_wdata        ({u_glyph_index.g_bank[3].u_sram.wdata, u_glyph_index.g_bank[2].u_sram.wdata,
                        u_glyph_index.g_bank[1].u_sram.wdata, u_glyph_index.g_bank[0].u_sram.wdata}),
  .glyph_answer_valid (glyph_answer_valid),
  .glyph_answer_hit   (glyph_answer_hit),
  .glyph_answer_way   (glyph_answer_way)
);
