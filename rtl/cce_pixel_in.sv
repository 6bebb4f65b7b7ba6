// Pixel input and tile writer

module cce_pixel_in
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_sync_n,

  input  logic [31:0]           s_axis_pix_tdata,
  input  logic [35:0]           s_axis_pix_tuser,
  input  logic                  s_axis_pix_tlast,
  input  logic                  s_axis_pix_tvalid,
  output logic                  s_axis_pix_tready,

  output logic                  pix_valid,
  output pixel_beat_t           pix_beat,

  input  logic                  idx_valid,
  input  pixel_beat_t           idx_beat,
  input  logic [5:0]            idx_index,

  output logic                  wr_valid,
  output logic                  wr_buffer,
  output logic [1:0]            wr_bank,
  output logic [7:0]            wr_addr,
  output logic [127:0]          wr_data,

  output logic [1:0][6:0]       rows_written,
  output tile_desc_t [1:0]      buffer_desc,
  output logic [1:0][1:0][23:0] band_background,
  input  logic                  emission_done,
  input  logic                  emission_buffer,

  input  logic                  axil_phase,
  input  logic                  cache_reset_write,
  input  logic                  framing_clear_write,
  output logic                  cache_reset_busy,
  output logic                  framing_error,

  output logic                  clear_start,
  input  logic                  glyph_clear_done,
  input  logic                  bar_clear_done,
  output logic                  cache_cleared,
  input  logic                  bars_idle,
  input  logic                  stream_idle,
  output logic                  slice_idle
);

  typedef enum logic [1:0] {
    PORT_CLEAR,
    PORT_WAIT,
    PORT_OPEN
  } port_state_t;

  tile_desc_t  port_desc;
  logic        ready_q;
  logic        in_tile_q;
  logic        next_buffer_q;
  logic [1:0]  busy_q;
  logic        tlast_q;
  port_state_t state_q;
  port_state_t state_next;
  logic        pending_q;
  logic        pending_next;
  logic        glyph_cleared_q;
  logic        bar_cleared_q;

  logic        accept;
  logic        first_now;
  logic        take;
  logic        row_end;
  logic [5:0]  next_col;
  logic [5:0]  next_row;
  logic        last_after_q;
  logic        last_after_next;
  logic        single_pixel;
  logic        last_now;
  logic        in_tile_next;
  logic        next_buffer_next;
  logic [1:0]  busy_next;
  logic        reset_request;
  logic        drained;
  logic        clears_done;
  logic        ready_next;

  logic [3:0][29:0] lane_q;
  logic        wr_row_end_q;
  logic [1:0]  group_lane;
  logic        group_end;

  assign port_desc = tile_desc_t'(s_axis_pix_tuser);

  // Find the position of the next pixel
  assign row_end = pix_beat.col == pix_beat.desc.width_m1;
  assign next_col = row_end ? 6'd0 : pix_beat.col + 6'd1;
  assign next_row = row_end ? pix_beat.row + 6'd1 : pix_beat.row;
  assign single_pixel = port_desc.width_m1 == 6'd0 && port_desc.height_m1 == 6'd0;

  // Look ahead for the last pixel
  // Register whether the pixel after the accepted one ends the tile, to keep
  // the position arithmetic off the path into the ready register.
  always_comb begin
    if (first_now) begin
      if (port_desc.width_m1 == 6'd0) begin
        last_after_next = port_desc.height_m1 == 6'd1;
      end else begin
        last_after_next = port_desc.height_m1 == 6'd0 && port_desc.width_m1 == 6'd1;
      end
    end else if (next_col == pix_beat.desc.width_m1) begin
      last_after_next = pix_beat.desc.width_m1 == 6'd0 && next_row + 6'd1 == pix_beat.desc.height_m1;
    end else begin
      last_after_next = next_row == pix_beat.desc.height_m1 && next_col + 6'd1 == pix_beat.desc.width_m1;
    end
  end

  // Accept a pixel
  assign accept = s_axis_pix_tvalid && ready_q;
  assign first_now = !in_tile_q;
  assign last_now = first_now ? single_pixel : last_after_q;
  assign take = accept && first_now;
  assign in_tile_next = accept ? !last_now : in_tile_q;

  // Take the buffers in turn, free them after emission
  assign next_buffer_next = next_buffer_q ^ take;
  always_comb begin
    busy_next = busy_q;
    if (take) begin
      busy_next[next_buffer_q] = 1'b1;
    end
    if (emission_done) begin
      busy_next[emission_buffer] = 1'b0;
    end
  end

  // Sequence the index clears and cache resets
  // A cache reset waits until the last accepted message has left the stream, as
  // the interface promises, not only until its emission has read the buffer.
  assign reset_request = cache_reset_write && axil_phase;
  assign drained = !in_tile_q && busy_q == 2'b00 && bars_idle && stream_idle;
  assign clears_done = (glyph_cleared_q || glyph_clear_done) && (bar_cleared_q || bar_clear_done);

  always_comb begin
    state_next = state_q;
    case (state_q)
      PORT_CLEAR: begin
        state_next = PORT_WAIT;
      end
      PORT_WAIT: begin
        if (clears_done) begin
          state_next = PORT_OPEN;
        end
      end
      default: begin
        if (pending_q && drained) begin
          state_next = PORT_CLEAR;
        end
      end
    endcase
  end

  // Let a clear in progress serve a request that arrives during it, since
  // nothing is looked up meanwhile.
  assign pending_next = reset_request || (pending_q && !(state_q == PORT_WAIT && clears_done));

  // Open the port for a first pixel only when its buffer is free
  assign ready_next = in_tile_next || (state_next == PORT_OPEN && !pending_next && !busy_next[next_buffer_next]);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      in_tile_q <= 1'b0;
      next_buffer_q <= 1'b0;
      busy_q <= 2'b00;
      state_q <= PORT_CLEAR;
      pending_q <= 1'b0;
      glyph_cleared_q <= 1'b0;
      bar_cleared_q <= 1'b0;
      clear_start <= 1'b0;
      cache_cleared <= 1'b0;
      pix_valid <= 1'b0;
      framing_error <= 1'b0;
      slice_idle <= 1'b0;
    end else begin
      ready_q <= ready_next;
      in_tile_q <= in_tile_next;
      next_buffer_q <= next_buffer_next;
      busy_q <= busy_next;
      state_q <= state_next;
      pending_q <= pending_next;
      clear_start <= state_q == PORT_CLEAR;
      cache_cleared <= state_q == PORT_WAIT && clears_done;
      if (state_q == PORT_CLEAR) begin
        glyph_cleared_q <= 1'b0;
        bar_cleared_q <= 1'b0;
      end else begin
        glyph_cleared_q <= glyph_cleared_q || glyph_clear_done;
        bar_cleared_q <= bar_cleared_q || bar_clear_done;
      end
      pix_valid <= accept;

      // Let a new error win over a clear
      if (pix_valid && tlast_q != pix_beat.last) begin
        framing_error <= 1'b1;
      end else if (framing_clear_write && axil_phase) begin
        framing_error <= 1'b0;
      end

      slice_idle <= state_q == PORT_OPEN && !pending_q && !in_tile_q && busy_q == 2'b00 && stream_idle;
    end
  end

  assign s_axis_pix_tready = ready_q && rst_sync_n;
  assign cache_reset_busy = pending_q;

  // Register the accepted pixel as the analysis beat
  always_ff @(posedge clk) begin
    if (accept) begin
      pix_beat.first <= first_now;
      pix_beat.last <= last_now;
      pix_beat.color <= s_axis_pix_tdata[23:0];
      tlast_q <= s_axis_pix_tlast;
      last_after_q <= last_after_next;
      if (first_now) begin
        pix_beat.buffer <= next_buffer_q;
        pix_beat.row <= 6'd0;
        pix_beat.col <= 6'd0;
        pix_beat.desc <= port_desc;
      end else begin
        pix_beat.row <= next_row;
        pix_beat.col <= next_col;
      end
    end
  end

  // Keep the descriptor and band backgrounds of each buffer
  always_ff @(posedge clk) begin
    if (take) begin
      buffer_desc[next_buffer_q] <= port_desc;
    end
    if (pix_valid && pix_beat.col == 6'd0 && pix_beat.row == 6'd0) begin
      band_background[pix_beat.buffer][0] <= pix_beat.color;
    end
    if (pix_valid && pix_beat.col == 6'd0 && pix_beat.row == 6'(BAND_HEIGHT)) begin
      band_background[pix_beat.buffer][1] <= pix_beat.color;
    end
  end

  // Gather four indexed pixels for each write
  assign group_lane = idx_beat.col[1:0];
  assign group_end = group_lane == 2'd3 || idx_beat.col == idx_beat.desc.width_m1;

  always_ff @(posedge clk) begin
    if (idx_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (group_lane == 2'(lane)) begin
          lane_q[lane] <= {idx_index, idx_beat.color};
        end else if (group_lane == 2'd0) begin
          lane_q[lane] <= '0;
        end
      end
      wr_buffer <= idx_beat.buffer;
      wr_bank <= idx_beat.row[1:0];
      wr_addr <= {idx_beat.row[5:2], idx_beat.col[5:2]};
      wr_row_end_q <= idx_beat.col == idx_beat.desc.width_m1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= idx_valid && group_end;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      wr_data[32 * lane +: 32] = {2'b00, lane_q[lane]};
    end
  end

  // Count the rows whose writes are done
  always_ff @(posedge clk) begin
    if (reset) begin
      rows_written <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (take && next_buffer_q == 1'(buffer)) begin
          rows_written[buffer] <= 7'd0;
        end else if (wr_valid && wr_row_end_q && wr_buffer == 1'(buffer)) begin
          rows_written[buffer] <= rows_written[buffer] + 7'd1;
        end
      end
    end
  end

  // Check buffer ownership
  assert property (@(posedge clk) disable iff (reset) !take || !busy_q[next_buffer_q]);
  assert property (@(posedge clk) disable iff (reset) !emission_done || busy_q[emission_buffer]);
  assert property (@(posedge clk) disable iff (reset) !wr_valid || busy_q[wr_buffer]);

endmodule
