// Bands layer emitter

module cce_band_emitter
  import cce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  tile_desc_t       emit_desc,
  input  logic [1:0][23:0] background,
  output logic [6:0]       result_addr,
  input  bar_result_t      result_data,
  output logic             results_done,
  output logic             rd_req,
  output logic [3:0]       rd_banks,
  output logic [3:0][7:0]  rd_addr,
  input  logic [3:0][127:0] rd_data,
  output logic             out_valid,
  output logic [3:0]       out_count,
  output logic [63:0]      out_data,
  output logic             out_last,
  input  logic             out_ready
);

  typedef enum logic [2:0] {
    ISSUE_IDLE,
    ISSUE_HEADER,
    ISSUE_BACKGROUND,
    ISSUE_BAR,
    ISSUE_PIXELS
  } issue_state_t;

  issue_state_t state;

  // Prefetch the results

  logic        fetching;
  logic        fetch_band;
  logic [5:0]  fetch_column;
  logic        fetch_wait;
  logic        fetch_take;
  logic        fetch_last;
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [14:0] next_slot;
  logic [5:0]  next_y_on;
  logic [5:0]  next_y_off;
  logic [5:0]  next_row;
  logic [5:0]  next_length;
  logic        bar_take;

  assign result_addr = {fetch_band, fetch_column};
  assign fetch_last = (fetch_column == emit_desc.width_m1) & (fetch_band == emit_desc.height_m1[5]);

  // Take a result once its address has been shown for a cycle
  assign fetch_take = fetching & ~fetch_wait & (~next_valid | bar_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      fetch_wait <= 1'b0;
      next_valid <= 1'b0;
      results_done <= 1'b0;
    end else begin
      results_done <= fetch_take & fetch_last;
      if (start) begin
        fetching <= 1'b1;
        fetch_wait <= 1'b1;
        next_valid <= 1'b0;
      end else begin
        fetch_wait <= fetch_take;
        if (fetch_take) begin
          next_valid <= 1'b1;
          if (fetch_last) begin
            fetching <= 1'b0;
          end
        end else if (bar_take) begin
          next_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      fetch_band <= 1'b0;
      fetch_column <= 6'd0;
    end else if (fetch_take) begin
      if (fetch_column == emit_desc.width_m1) begin
        fetch_band <= 1'b1;
        fetch_column <= 6'd0;
      end else begin
        fetch_column <= fetch_column + 6'd1;
      end
    end
  end

  // Keep the next bar with its first pixel row and short-bar length
  // y_on is below 32, so the row is the band's first row with y_on beside it.
  always_ff @(posedge clk) begin
    if (fetch_take) begin
      next_kind <= result_data.kind;
      next_slot <= result_data.slot;
      next_y_on <= result_data.y_on;
      next_y_off <= result_data.y_off;
      next_row <= {fetch_band, result_data.y_on[4:0]};
      next_length <= result_data.y_off - result_data.y_on;
    end
  end

  // Issue the chunks

  typedef enum logic [2:0] {
    CHUNK_HEADER,
    CHUNK_BACKGROUND,
    CHUNK_BAR_HIT,
    CHUNK_SHORT_HIT,
    CHUNK_MISS,
    CHUNK_PIXELS
  } chunk_kind_t;

  // Chunk on its way from issue to the queue, its pixels still to be read
  typedef struct packed {
    chunk_kind_t kind;
    logic        band;
    logic [14:0] slot;
    logic [5:0]  y_on;
    logic [5:0]  y_off;
    logic [1:0]  pixels;
    logic [1:0]  bank;
    logic [1:0]  lane;
    logic        last;
  } chunk_t;

  logic        band;
  logic [5:0]  column;
  logic [5:0]  pixel_row;
  logic [5:0]  pixels_left;
  logic        can_issue;
  logic        issue;
  logic        bar_end;
  logic        last_bar;
  chunk_t      issue_chunk;
  logic [5:0]  issue_row;

  logic        read_valid;
  chunk_t      read_chunk;
  logic        data_valid;
  chunk_t      data_chunk;

  logic [2:0]  fifo_count;

  // Issue only while the chunk is sure of a queue entry
  // The read request leaves from a register, and its data comes back a
  // cycle later, so up to two chunks are under way besides the queue.
  assign can_issue = (fifo_count + {2'b00, read_valid} + {2'b00, data_valid}) <= 3'd3;

  assign last_bar = (column == emit_desc.width_m1) & (band == emit_desc.height_m1[5]);

  // Describe the next chunk
  always_comb begin
    issue = 1'b0;
    bar_take = 1'b0;
    bar_end = 1'b0;
    issue_row = pixel_row;
    issue_chunk.kind = CHUNK_PIXELS;
    issue_chunk.band = band;
    issue_chunk.slot = next_slot;
    issue_chunk.y_on = next_y_on;
    issue_chunk.y_off = next_y_off;
    issue_chunk.pixels = 2'd0;
    issue_chunk.lane = column[1:0];
    case (state)
      ISSUE_HEADER: begin
        issue = can_issue;
        issue_chunk.kind = CHUNK_HEADER;
      end
      ISSUE_BACKGROUND: begin
        issue = can_issue;
        issue_chunk.kind = CHUNK_BACKGROUND;
      end
      ISSUE_BAR: begin
        issue = can_issue & next_valid;
        bar_take = issue;
        issue_row = next_row;
        case (next_kind)
          BAR_HIT: begin
            issue_chunk.kind = CHUNK_BAR_HIT;
            bar_end = 1'b1;
          end
          SHORT_HIT: begin
            issue_chunk.kind = CHUNK_SHORT_HIT;
            bar_end = 1'b1;
          end
          default: begin
            issue_chunk.kind = CHUNK_MISS;
            if (next_length > 6'd2) begin
              issue_chunk.pixels = 2'd2;
            end else begin
              issue_chunk.pixels = next_length[1:0];
              bar_end = 1'b1;
            end
          end
        endcase
      end
      ISSUE_PIXELS: begin
        issue = can_issue;
        if (pixels_left > 6'd2) begin
          issue_chunk.pixels = 2'd2;
        end else begin
          issue_chunk.pixels = pixels_left[1:0];
          bar_end = 1'b1;
        end
      end
      default: begin
      end
    endcase
    issue_chunk.bank = issue_row[1:0];
    issue_chunk.last = bar_end & last_bar;
  end

  // Walk the bands and bars
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ISSUE_IDLE;
    end else if (start) begin
      state <= ISSUE_HEADER;
    end else if (issue) begin
      case (state)
        ISSUE_HEADER: begin
          state <= ISSUE_BACKGROUND;
        end
        ISSUE_BACKGROUND: begin
          state <= ISSUE_BAR;
        end
        default: begin
          if (bar_end) begin
            if (last_bar) begin
              state <= ISSUE_IDLE;
            end else if (column == emit_desc.width_m1) begin
              state <= ISSUE_HEADER;
            end else begin
              state <= ISSUE_BAR;
            end
          end else begin
            state <= ISSUE_PIXELS;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      band <= 1'b0;
      column <= 6'd0;
    end else if (issue && bar_end) begin
      if (column == emit_desc.width_m1) begin
        band <= 1'b1;
        column <= 6'd0;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && issue_chunk.pixels == 2'd2) begin
      pixel_row <= issue_row + 6'd2;
      if (state == ISSUE_BAR) begin
        pixels_left <= next_length - 6'd2;
      end else begin
        pixels_left <= pixels_left - 6'd2;
      end
    end
  end

  // Read the pixel rows of the chunk, up to two in different banks
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req <= 1'b0;
      rd_banks <= 4'd0;
    end else if (issue) begin
      rd_req <= (issue_chunk.pixels != 2'd0);
      rd_banks <= 4'd0;
      if (issue_chunk.pixels != 2'd0) begin
        rd_banks[issue_row[1:0]] <= 1'b1;
      end
      if (issue_chunk.pixels == 2'd2) begin
        rd_banks[issue_row[1:0] + 2'd1] <= 1'b1;
      end
    end else begin
      rd_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int bank = 0; bank < 4; bank++) begin
        rd_addr[bank] <= {issue_row[5:2] + {3'd0, (2'(bank) < issue_row[1:0])}, column[5:2]};
      end
    end
  end

  // Assemble the chunks

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_chunk <= issue_chunk;
    end
    if (read_valid) begin
      data_chunk <= read_chunk;
    end
  end

  // Fill in the bytes, each pixel as B, G, R
  logic [23:0] first_pixel;
  logic [23:0] second_pixel;
  logic [47:0] pixel_bytes;
  logic [15:0] band_first_row;
  logic [15:0] band_last_row;
  logic [63:0] chunk_data;
  logic [3:0]  chunk_count;

  assign first_pixel = rd_data[data_chunk.bank][32 * data_chunk.lane +: 24];
  assign second_pixel = (data_chunk.pixels == 2'd2) ? rd_data[data_chunk.bank + 2'd1][32 * data_chunk.lane +: 24] : 24'd0;
  assign pixel_bytes = (data_chunk.pixels == 2'd0) ? 48'd0 : {second_pixel, first_pixel};
  assign band_first_row = {10'd0, data_chunk.band, 5'd0};
  assign band_last_row = data_chunk.band ? {10'd0, emit_desc.height_m1} : {10'd0, emit_desc.height_m1[5] ? 6'd31 : emit_desc.height_m1};

  always_comb begin
    case (data_chunk.kind)
      CHUNK_HEADER: begin
        chunk_data = {band_last_row, band_first_row, {10'd0, emit_desc.width_m1}, 16'd0};
        chunk_count = 4'd8;
      end
      CHUNK_BACKGROUND: begin
        chunk_data = {40'd0, background[data_chunk.band]};
        chunk_count = 4'd3;
      end
      CHUNK_BAR_HIT: begin
        chunk_data = {48'd0, 1'b1, data_chunk.slot};
        chunk_count = 4'd2;
      end
      CHUNK_SHORT_HIT: begin
        chunk_data = {40'd0, 2'b00, data_chunk.y_on, 2'b01, data_chunk.slot[13:0]};
        chunk_count = 4'd3;
      end
      CHUNK_MISS: begin
        chunk_data = {pixel_bytes, 2'b00, data_chunk.y_off, 2'b00, data_chunk.y_on};
        chunk_count = 4'd2 + 4'd3 * {2'b00, data_chunk.pixels};
      end
      default: begin
        chunk_data = {16'd0, pixel_bytes};
        chunk_count = 4'd3 * {2'b00, data_chunk.pixels};
      end
    endcase
  end

  // Queue up to four chunks for the output

  logic [3:0][68:0] fifo;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic             fifo_pop;

  assign out_valid = (fifo_count != 3'd0);
  assign {out_last, out_count, out_data} = fifo[fifo_head];
  assign fifo_pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= 3'd0;
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {2'b00, data_valid} - {2'b00, fifo_pop};
      if (data_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fifo[fifo_tail] <= {data_chunk.last, chunk_count, chunk_data};
    end
  end

  // Check that the queue never overflows
  assert property (@(posedge clk) disable iff (reset) data_valid |-> fifo_count != 3'd4 || fifo_pop);

  // Check that a layer starts only after the last one has left
  assert property (@(posedge clk) disable iff (reset) start |-> state == ISSUE_IDLE && !read_valid && !data_valid && !out_valid);

endmodule
