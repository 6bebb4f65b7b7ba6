// Glyph index

module cce_glyph_index
  import cce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        lookup_valid,
  input  logic [9:0]  lookup_set,
  input  logic [30:0] lookup_tag,
  output logic        answer_valid,
  output logic        answer_hit,
  output logic [1:0]  answer_way,

  input  logic        clear_start,
  output logic        clear_done
);

  logic [3:0][127:0] bank_rdata;
  logic              read_q;
  logic              compare_q;
  logic [3:0]        read_bank_q;
  logic [3:0]        write_bank_q;
  logic [7:0]        row_addr_q;
  logic [30:0]       tag_q;
  logic [127:0]      row_q;
  logic [1:0]        way_q;
  logic [1:0]        counter_q;
  logic              clearing_q;
  logic [7:0]        clear_addr_q;

  logic [3:0]        match;
  logic [3:0]        free;
  logic              hit;
  logic [1:0]        hit_way;
  logic [1:0]        free_way;
  logic [1:0]        insert_way;
  logic [127:0]      new_row;

  // Read the set, compare its ways, then write the entry on a miss
  // The bank of the set is kept one-hot, so that the memory controls and the
  // read data select come straight from registers.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       read_hit;
    logic       enable;
    logic       write;
    logic [7:0] addr;

    assign read_hit = lookup_valid && lookup_set[9:8] == 2'(bank);
    assign enable = clearing_q || read_hit || write_bank_q[bank];
    assign write = clearing_q || write_bank_q[bank];
    assign addr = clearing_q ? clear_addr_q : write_bank_q[bank] ? row_addr_q : lookup_set[7:0];

    cce_sram_256x128 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write),
      .addr  (addr),
      .wdata (clearing_q ? 128'd0 : new_row),
      .rdata (bank_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      row_addr_q <= lookup_set[7:0];
      tag_q <= lookup_tag;
      for (int bank = 0; bank < 4; bank++) begin
        read_bank_q[bank] <= lookup_set[9:8] == 2'(bank);
      end
    end
    if (read_q) begin
      row_q <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (read_bank_q[bank]) begin
          row_q <= bank_rdata[bank];
        end
      end
    end
    if (compare_q) begin
      way_q <= insert_way;
    end
  end

  // Compare the four ways
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      match[way] = row_q[32 * way + 31] && row_q[32 * way +: 31] == tag_q;
      free[way] = !row_q[32 * way + 31];
    end
  end

  assign hit = match != 4'd0;
  assign hit_way = match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
  assign free_way = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;
  assign insert_way = free != 4'd0 ? free_way : counter_q;

  // Replace the chosen way with constant part-selects only
  always_comb begin
    new_row = row_q;
    for (int way = 0; way < 4; way++) begin
      if (way_q == 2'(way)) begin
        new_row[32 * way +: 32] = {1'b1, tag_q};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      compare_q <= 1'b0;
      write_bank_q <= 4'd0;
      answer_valid <= 1'b0;
      counter_q <= 2'd0;
      clearing_q <= 1'b0;
      clear_addr_q <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      read_q <= lookup_valid;
      compare_q <= read_q;
      write_bank_q <= compare_q && !hit ? read_bank_q : 4'd0;
      answer_valid <= compare_q;
      if (clear_start) begin
        counter_q <= 2'd0;
      end else if (compare_q && !hit && free == 4'd0) begin
        counter_q <= counter_q + 2'd1;
      end

      // Clear every row of the four banks
      clear_done <= clearing_q && clear_addr_q == 8'd255;
      if (clear_start) begin
        clearing_q <= 1'b1;
        clear_addr_q <= 8'd0;
      end else if (clearing_q) begin
        clearing_q <= clear_addr_q != 8'd255;
        clear_addr_q <= clear_addr_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_q) begin
      answer_hit <= hit;
      answer_way <= hit ? hit_way : insert_way;
    end
  end

  // Check one lookup at a time, none during a clear
  assert property (@(posedge clk) disable iff (reset) !lookup_valid || !(read_q || compare_q || write_bank_q != 4'd0 || clearing_q));
  assert property (@(posedge clk) disable iff (reset) !lookup_valid || lookup_set < 10'd1000);

endmodule
