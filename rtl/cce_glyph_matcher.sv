// Glyph signature and lookup

module cce_glyph_matcher
  import cce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        pix_valid,
  input  pixel_beat_t pix_beat,

  output logic        lookup_valid,
  output logic [9:0]  lookup_set,
  output logic [30:0] lookup_tag,
  input  logic        answer_valid,
  input  logic        answer_hit,
  input  logic [1:0]  answer_way,

  output logic        glyph_done,
  output logic        glyph_eligible,
  output logic        glyph_hit,
  output logic [11:0] glyph_slot
);

  // Shift one 24-bit word into the CRC, MSB first, one bit at a time
  function automatic logic [63:0] crc_serial(input logic [63:0] state, input logic [23:0] word);
    logic [63:0] value;
    logic        feedback;
    value = state;
    for (int position = 23; position >= 0; position--) begin
      feedback = value[63] ^ word[position];
      value = {value[62:0], 1'b0};
      if (feedback) begin
        value = value ^ CRC_POLY;
      end
    end
    return value;
  endfunction

  // Derive the next-state matrix over {word, state}, since the step is linear
  function automatic logic [63:0][87:0] crc_matrix();
    logic [63:0][87:0] matrix;
    logic [87:0]       unit;
    logic [63:0]       response;
    for (int column = 0; column < 88; column++) begin
      unit = 88'd1 << column;
      response = crc_serial(unit[63:0], unit[87:64]);
      for (int row = 0; row < 64; row++) begin
        matrix[row][column] = response[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [63:0][87:0] CRC_MATRIX = crc_matrix();

  function automatic logic [63:0] crc_step(input logic [63:0] state, input logic [23:0] word);
    logic [63:0] value;
    for (int row = 0; row < 64; row++) begin
      value[row] = ^(CRC_MATRIX[row] & {word, state});
    end
    return value;
  endfunction

  logic        gated_clk;
  logic        clock_enable;

  logic [63:0] signature_q;
  logic        final_q;
  logic [11:0] length_q;
  logic [23:0] shared_word;
  logic [63:0] shared_next;
  logic [63:0] first_next;
  logic [13:0] pixel_count;
  logic        eligible_now;

  logic        glyph_valid_q;
  logic        glyph_eligible_q;
  logic [40:0] glyph_value_q;
  logic [19:0] set_product;
  logic        outstanding_q;
  logic        issue;

  // Gate the clock while idle
  assign clock_enable = reset
                     || pix_valid
                     || final_q
                     || glyph_valid_q
                     || outstanding_q
                     || lookup_valid
                     || glyph_done;

  cce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Absorb the pixels, and the length word in the cycle after the last one
  // The first pixel of the next tile can arrive in that cycle, so it has its
  // own network from the constant start value.
  assign shared_word = final_q ? {12'd0, length_q} : pix_beat.color;
  assign shared_next = crc_step(signature_q, shared_word);
  assign first_next = crc_step(CRC_INIT, pix_beat.color);

  always_ff @(posedge gated_clk) begin
    if (pix_valid) begin
      signature_q <= pix_beat.first ? first_next : shared_next;
    end
    if (pix_valid && pix_beat.last) begin
      length_q <= {pix_beat.desc.width_m1, pix_beat.desc.height_m1};
    end
  end

  // Judge the size from the length word
  assign pixel_count = (14'(length_q[11:6]) + 14'd1) * (14'(length_q[5:0]) + 14'd1);
  assign eligible_now = pixel_count <= 14'(GLYPH_MAX_PIXELS);

  always_ff @(posedge gated_clk) begin
    if (final_q) begin
      glyph_value_q <= shared_next[40:0];
      glyph_eligible_q <= eligible_now;
    end
  end

  // Look up one tile at a time, in tile order
  assign issue = glyph_valid_q && !outstanding_q;
  assign set_product = 20'(glyph_value_q[9:0]) * 20'd1000;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      final_q <= 1'b0;
      glyph_valid_q <= 1'b0;
      outstanding_q <= 1'b0;
      lookup_valid <= 1'b0;
      glyph_done <= 1'b0;
    end else begin
      final_q <= pix_valid && pix_beat.last;
      glyph_valid_q <= final_q || (glyph_valid_q && !issue);
      lookup_valid <= issue && glyph_eligible_q;
      if (issue && glyph_eligible_q) begin
        outstanding_q <= 1'b1;
      end else if (answer_valid) begin
        outstanding_q <= 1'b0;
      end
      glyph_done <= (issue && !glyph_eligible_q) || answer_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue && glyph_eligible_q) begin
      lookup_set <= set_product[19:10];
      lookup_tag <= glyph_value_q[40:10];
    end
    if (issue && !glyph_eligible_q) begin
      glyph_eligible <= 1'b0;
      glyph_hit <= 1'b0;
      glyph_slot <= 12'd0;
    end
    if (answer_valid) begin
      glyph_eligible <= 1'b1;
      glyph_hit <= answer_hit;
      glyph_slot <= {lookup_set, answer_way};
    end
  end

  // Check the order of tiles and answers
  assert property (@(posedge clk) disable iff (reset) !final_q || !glyph_valid_q || issue);
  assert property (@(posedge clk) disable iff (reset) !(final_q && pix_valid) || pix_beat.first);
  assert property (@(posedge clk) disable iff (reset) !answer_valid || outstanding_q);

endmodule
