// Bar engine

module cce_bar_engine
  import cce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         job_valid,
  input  bar_job_t     job,
  output logic         job_ready,

  output logic         rd_req,
  output logic         rd_buffer,
  output logic [1:0]   rd_bank,
  output logic [7:0]   rd_addr,
  input  logic         rd_grant,
  input  logic [127:0] rd_data,

  output logic         lookup_valid,
  output bar_lookup_t  lookup,
  input  logic         lookup_ready
);

  // Response of the signature CRC to 24 feedback bits, from zero
  // A word enters as in the table form of the CRC: the top 24 state bits are
  // XORed with the word, and that feedback goes through this matrix while
  // the rest of the state shifts up by 24. It keeps the network six levels
  // deep and lets the feedback terms be shared across the output bits.
  function automatic logic [63:0][23:0] feedback_matrix();
    logic [63:0][23:0] register;
    logic [23:0] feedback;
    register = '0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      feedback = register[63] ^ (24'd1 << bit_index);
      for (int shift = 63; shift > 0; shift--) begin
        register[shift] = register[shift - 1];
      end
      register[0] = '0;
      for (int tap = 0; tap < 64; tap++) begin
        if (CRC_POLY[tap]) begin
          register[tap] = register[tap] ^ feedback;
        end
      end
    end
    return register;
  endfunction

  localparam logic [63:0][23:0] FEEDBACK = feedback_matrix();

  // Shift one 24-bit word into a signature register, MSB first
  function automatic logic [63:0] absorb(input logic [63:0] state, input logic [23:0] word);
    logic [23:0] feedback;
    logic [63:0] next;
    feedback = state[63:40] ^ word;
    next = {state[39:0], 24'd0};
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      next[bit_index] = next[bit_index] ^ (^(feedback & FEEDBACK[bit_index]));
    end
    return next;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    FULL_PASS,
    FULL_END,
    SHORT_PASS,
    SHORT_END,
    OFFER
  } engine_state_t;

  engine_state_t state;
  logic          gated_clk;

  // Job
  logic          buffer;
  logic [3:0]    group;
  logic [5:0]    first_row;
  logic [5:0]    rows;
  logic [2:0]    columns;
  logic [3:0]    column_valid;
  logic [23:0]   background;

  // Row requests and returned rows
  logic [5:0]    request_row;
  logic [5:0]    requests_left;
  logic          data_valid;
  logic          pixel_valid;
  logic [3:0][23:0] pixel;
  logic [5:0]    row_index;
  logic [5:0]    row_next;
  logic          pass_end;

  // Rows that any valid column differs in, read again by the short pass
  logic          any_started;
  logic [5:0]    any_on;
  logic [5:0]    any_off;

  // Per-column signatures and bar extent
  logic [3:0][63:0] full;
  logic [3:0][63:0] short_sig;
  logic [3:0]       started;
  logic [3:0][5:0]  y_on;
  logic [3:0][5:0]  y_off;
  logic [3:0]       differ;
  logic [3:0]       in_short;
  logic [3:0][63:0] signature_next;
  logic [1:0]       offer_column;

  logic          job_take;
  logic          grant_take;
  logic          lookup_take;
  logic          full_phase;

  // Gate the engine clock
  // The gate opens for a job offer or a lookup grant, both ungated inputs,
  // and stays shut while a finished job waits for its turn at the index.
  cce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | job_valid | lookup_ready | (state != IDLE && state != OFFER)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Drive the handshakes
  assign job_ready = (state == IDLE);
  assign job_take = job_valid & job_ready;
  assign rd_req = (state == FULL_PASS || state == SHORT_PASS) & (requests_left != 6'd0);
  assign grant_take = rd_req & rd_grant;
  assign lookup_valid = (state == OFFER);
  assign lookup_take = lookup_valid & lookup_ready;

  // Address the row in the tile buffer
  assign rd_buffer = buffer;
  assign rd_bank = request_row[1:0];
  assign rd_addr = {request_row[5:2], group};

  // Detect the last row of a pass
  assign row_next = row_index + 6'd1;
  assign pass_end = pixel_valid & (row_next == (state == FULL_PASS ? rows : any_off));

  // Offer the lookup of the current column
  always_comb begin
    lookup.full_sig = full[offer_column];
    lookup.short_sig = short_sig[offer_column];
    lookup.y_on = y_on[offer_column];
    lookup.y_off = y_off[offer_column];
  end

  // Build one signature network per column
  // The full pass feeds the column's pixels and then its height into the
  // full signature. The short pass reads the rows again and feeds each
  // column's short bar and then its length into the short signature.
  assign full_phase = (state == FULL_PASS) | (state == FULL_END);

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [63:0] state_in;
    logic [23:0] word;

    assign column_valid[column] = (3'(column) < columns);
    assign differ[column] = (pixel[column] != background);
    assign in_short[column] = (row_index >= y_on[column]) & (row_index < y_off[column]);
    assign state_in = full_phase ? full[column] : short_sig[column];

    always_comb begin
      case (state)
        FULL_END: word = {18'd0, rows};
        SHORT_END: word = {18'd0, y_off[column] - y_on[column]};
        default: word = pixel[column];
      endcase
    end

    assign signature_next[column] = absorb(state_in, word);
  end

  // Step through the job
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      data_valid <= 1'b0;
      pixel_valid <= 1'b0;
    end else begin
      data_valid <= grant_take;
      pixel_valid <= data_valid;
      case (state)
        IDLE: begin
          if (job_take) begin
            state <= FULL_PASS;
          end
        end
        FULL_PASS: begin
          if (pass_end) begin
            state <= FULL_END;
          end
        end
        FULL_END: begin
          state <= any_started ? SHORT_PASS : SHORT_END;
        end
        SHORT_PASS: begin
          if (pass_end) begin
            state <= SHORT_END;
          end
        end
        SHORT_END: begin
          state <= OFFER;
        end
        default: begin
          if (lookup_take && {1'b0, offer_column} == columns - 3'd1) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the job
  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      buffer <= job.buffer;
      group <= job.group;
      first_row <= job.first_row;
      rows <= job.rows;
      columns <= job.columns;
      background <= job.background;
    end
  end

  // Count the rows of both passes
  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      request_row <= job.first_row;
      requests_left <= job.rows;
      row_index <= 6'd0;
    end else if (state == FULL_END) begin
      request_row <= first_row + any_on;
      requests_left <= any_off - any_on;
      row_index <= any_on;
    end else begin
      if (grant_take) begin
        request_row <= request_row + 6'd1;
        requests_left <= requests_left - 6'd1;
      end
      if (pixel_valid) begin
        row_index <= row_next;
      end
    end
  end

  // Capture the returned row
  // The row registers load every cycle, since pixel_valid alone says when
  // they hold a row, and this saves a hold multiplexer on 96 bits.
  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < 4; column++) begin
      pixel[column] <= rd_data[32 * column +: 24];
    end
  end

  // Offer the columns in order
  always_ff @(posedge gated_clk) begin
    if (state == SHORT_END) begin
      offer_column <= 2'd0;
    end else if (lookup_take) begin
      offer_column <= offer_column + 2'd1;
    end
  end

  // Track the rows where any valid column differs
  always_ff @(posedge gated_clk) begin
    if (job_take) begin
      any_started <= 1'b0;
      any_on <= 6'd0;
      any_off <= 6'd0;
    end else if (state == FULL_PASS && pixel_valid && (differ & column_valid) != 4'd0) begin
      any_started <= 1'b1;
      any_off <= row_next;
      if (!any_started) begin
        any_on <= row_index;
      end
    end
  end

  // Update the signatures and extent of each column
  always_ff @(posedge gated_clk) begin
    for (int column = 0; column < 4; column++) begin
      if (job_take) begin
        full[column] <= CRC_INIT;
        short_sig[column] <= CRC_INIT;
        started[column] <= 1'b0;
        y_on[column] <= 6'd0;
        y_off[column] <= 6'd0;
      end else if (state == FULL_END || (state == FULL_PASS && pixel_valid)) begin
        full[column] <= signature_next[column];
        if (state == FULL_PASS && differ[column]) begin
          y_off[column] <= row_next;
          started[column] <= 1'b1;
          if (!started[column]) begin
            y_on[column] <= row_index;
          end
        end
      end else if (state == SHORT_END || (state == SHORT_PASS && pixel_valid && in_short[column])) begin
        short_sig[column] <= signature_next[column];
      end
    end
  end

  // Check that returned rows belong to a pass
  assert property (@(posedge clk) disable iff (reset) pixel_valid |-> state == FULL_PASS || state == SHORT_PASS);

  // Check the size of each job
  assert property (@(posedge clk) disable iff (reset)
    job_take |-> job.rows >= 6'd1 && job.rows <= 6'd32 && job.columns >= 3'd1 && job.columns <= 3'd4);

endmodule
