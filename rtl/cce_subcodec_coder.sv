// Subcodec coder

module cce_subcodec_coder
  import cce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             pix_valid,
  input  pixel_beat_t      pix_beat,
  output logic             idx_valid,
  output pixel_beat_t      idx_beat,
  output logic [5:0]       idx_index,
  output logic             count_done,
  output logic [16:0]      count_bytes,
  output logic             count_rlex,
  output logic [6:0]       count_colors,

  input  logic             start,
  input  logic             start_rlex,
  input  logic [6:0]       start_colors,
  input  logic             emit_buffer,
  input  tile_desc_t       emit_desc,
  output logic             rd_req,
  output logic [1:0]       rd_bank,
  output logic [7:0]       rd_addr,
  input  logic [3:0][127:0] rd_data,
  output logic             out_valid,
  output logic [3:0]       out_count,
  output logic [63:0]      out_data,
  output logic             out_last,
  input  logic             out_ready
);

  localparam int PALETTE_SIZE = 64;

  // Four pixels read from the buffer. Bit k of closes ends the run that stops
  // before lane k, bit lanes ends the last run of the tile, and first_use marks
  // a lane whose index is on no earlier lane of the group.
  typedef struct packed {
    logic [3:0][23:0] color;
    logic [3:0][5:0]  index;
    logic [4:0]       closes;
    logic [3:0]       first_use;
    logic [2:0]       lanes;
    logic             last;
  } group_t;

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_HEADER,
    EMIT_CODEC,
    EMIT_PALETTE,
    EMIT_SEGMENTS,
    EMIT_RAW,
    EMIT_DRAIN
  } emit_state_t;

  logic gated_clk;
  logic clock_enable;

  // Palette and counts
  logic [PALETTE_SIZE-1:0][23:0] palette_q;
  logic [6:0]        colors_q;
  logic [PALETTE_SIZE-1:0] live;
  logic [PALETTE_SIZE-1:0] match;
  logic              mask_all;
  logic              beat_valid_q;
  pixel_beat_t       beat_q;
  logic [PALETTE_SIZE-1:0] match_q;
  logic              same_q;
  logic              hit;
  logic [5:0]        hit_index;
  logic [6:0]        base_colors;
  logic              new_color;
  logic [5:0]        beat_index;
  logic [5:0]        prev_beat_index_q;
  logic              run_start;
  logic [12:0]       run_q;
  logic [13:0]       rlex_bytes_q;
  logic [13:0]       raw_bytes_q;
  logic [13:0]       rlex_add;
  logic              final_q;
  logic              final_buffer_q;
  logic              rlex_ok;
  logic [1:0][13:0]  stored_bytes_q;

  // Reads
  emit_state_t       state_q;
  logic              emitting_q;
  logic              rlex_mode_q;
  logic [6:0]        palette_count_q;
  logic [6:0]        next_color_q;
  logic [13:0]       data_bytes;
  logic [5:0]        read_row_q;
  logic [3:0]        read_group_q;
  logic              read_done_q;
  logic              inflight_q;
  logic              drop_q;
  logic [1:0]        inflight_bank_q;
  logic [2:0]        inflight_lanes_q;
  logic              inflight_first_q;
  logic              inflight_last_q;
  logic              last_group;
  logic              issue;
  logic [1:0]        occupancy;
  logic              restart;

  // Landing and processing
  group_t            landed;
  logic              land;
  logic [5:0]        landed_last_index_q;
  group_t            hold_q;
  logic              hold_valid_q;
  group_t            work_q;
  logic              work_valid_q;
  logic              work_free;
  logic              work_from_hold;
  logic              work_from_land;
  logic              hold_load;
  logic              data_phase;
  logic              pop;

  // Steps
  logic [3:0]        new_lane;
  logic [2:0]        new_count;
  logic              palette_complete;
  logic [12:0]       acc_q;
  logic [4:0]        acc_long_q;
  logic [5:0]        prev_index_q;
  logic [2:0]        last_position;
  logic [12:0]       acc_next;
  logic [11:0][7:0]  bundle;
  logic [3:0]        bundle_count;
  logic              bundle_write;
  logic              bundle_final;

  // Bundle and gearbox
  logic [11:0][7:0]  q_bytes;
  logic [3:0]        q_count;
  logic              q_final;
  logic              q_valid_q;
  logic              q_free;
  logic              gb_accept;
  logic [27:0][7:0]  gb_data_q;
  logic [4:0]        gb_fill_q;
  logic              gb_final_q;
  logic              gb_room_q;
  logic              take_out;
  logic [27:0][7:0]  gb_placed;
  logic [27:0][7:0]  gb_merged;
  logic [4:0]        gb_fill_next;

  // Gate the clock while idle
  assign clock_enable = reset
                     || pix_valid
                     || beat_valid_q
                     || idx_valid
                     || final_q
                     || count_done
                     || start
                     || emitting_q;

  cce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Compare the arriving color with the palette of the tile
  // The beat ahead may have added its color in this cycle, so an equal
  // neighbour takes that beat's index instead of a palette match.
  always_comb begin
    for (int entry = 0; entry < PALETTE_SIZE; entry++) begin
      live[entry] = 7'(entry) < colors_q;
    end
  end

  assign mask_all = pix_beat.first || (beat_valid_q && beat_q.first);

  always_comb begin
    for (int entry = 0; entry < PALETTE_SIZE; entry++) begin
      match[entry] = live[entry] && !mask_all && palette_q[entry] == pix_beat.color;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pix_valid) begin
      beat_q <= pix_beat;
      match_q <= match;
      same_q <= !pix_beat.first && pix_beat.color == beat_q.color;
    end
  end

  // Give the beat its index, adding a new color at the end of the palette
  assign hit = match_q != '0;

  always_comb begin
    hit_index = 6'd0;
    for (int entry = 0; entry < PALETTE_SIZE; entry++) begin
      hit_index = hit_index | ({6{match_q[entry]}} & 6'(entry));
    end
  end

  assign base_colors = beat_q.first ? 7'd0 : colors_q;
  assign new_color = !same_q && !hit;
  assign beat_index = same_q ? prev_beat_index_q : hit ? hit_index : base_colors[5:0];
  assign run_start = beat_q.first || !same_q;

  always_comb begin
    rlex_add = 14'd0;
    if (new_color && base_colors < 7'(PALETTE_SIZE)) begin
      rlex_add = 14'd5;
    end else if (run_start || run_q == 13'd255) begin
      rlex_add = 14'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      idx_valid <= 1'b0;
      final_q <= 1'b0;
      count_done <= 1'b0;
      colors_q <= 7'd0;
    end else begin
      beat_valid_q <= pix_valid;
      idx_valid <= beat_valid_q;
      final_q <= beat_valid_q && beat_q.last;
      count_done <= final_q;
      if (beat_valid_q) begin
        if (new_color && base_colors != 7'(PALETTE_SIZE + 1)) begin
          colors_q <= base_colors + 7'd1;
        end else begin
          colors_q <= base_colors;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid_q) begin
      idx_beat <= beat_q;
      idx_index <= beat_index;
      prev_beat_index_q <= beat_index;
      final_buffer_q <= beat_q.buffer;
      if (new_color && base_colors < 7'(PALETTE_SIZE)) begin
        palette_q[base_colors[5:0]] <= beat_q.color;
      end
      run_q <= run_start ? 13'd1 : run_q + 13'd1;
      rlex_bytes_q <= (beat_q.first ? 14'd14 : rlex_bytes_q) + rlex_add;
      raw_bytes_q <= (beat_q.first ? 14'd13 : raw_bytes_q) + 14'd3;
    end
  end

  // Choose RLEX when it fits the palette and is no longer than raw
  assign rlex_ok = colors_q <= 7'(PALETTE_SIZE) && rlex_bytes_q <= raw_bytes_q;

  always_ff @(posedge gated_clk) begin
    if (final_q) begin
      count_rlex <= rlex_ok;
      count_colors <= colors_q;
      count_bytes <= 17'(rlex_ok ? rlex_bytes_q : raw_bytes_q);
      stored_bytes_q[final_buffer_q] <= rlex_ok ? rlex_bytes_q : raw_bytes_q;
    end
  end

  // Read the groups in raster order, keeping at most two in the coder
  assign last_group = read_group_q == emit_desc.width_m1[5:2];
  assign occupancy = 2'(work_valid_q) + 2'(hold_valid_q) + 2'(inflight_q);
  assign issue = emitting_q && !read_done_q && occupancy <= 2'(pop) + 2'd1;

  assign rd_req = issue;
  assign rd_bank = read_row_q[1:0];
  assign rd_addr = {read_row_q[5:2], read_group_q};

  always_ff @(posedge gated_clk) begin
    if (start || restart) begin
      read_row_q <= 6'd0;
      read_group_q <= 4'd0;
    end else if (issue) begin
      if (last_group) begin
        read_group_q <= 4'd0;
        read_row_q <= read_row_q + 6'd1;
      end else begin
        read_group_q <= read_group_q + 4'd1;
      end
    end
    if (issue) begin
      inflight_bank_q <= read_row_q[1:0];
      inflight_lanes_q <= last_group ? 3'(emit_desc.width_m1[1:0]) + 3'd1 : 3'd4;
      inflight_first_q <= read_row_q == 6'd0 && read_group_q == 4'd0;
      inflight_last_q <= last_group && read_row_q == emit_desc.height_m1;
    end
  end

  // Mark the runs and the first lanes of each index in the landing group
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      landed.color[lane] = rd_data[inflight_bank_q][32 * lane +: 24];
      landed.index[lane] = rd_data[inflight_bank_q][32 * lane + 24 +: 6];
    end
    landed.lanes = inflight_lanes_q;
    landed.last = inflight_last_q;
    landed.closes = '0;
    landed.closes[0] = !inflight_first_q && landed.index[0] != landed_last_index_q;
    landed.first_use = '0;
    landed.first_use[0] = 1'b1;
    for (int lane = 1; lane < 4; lane++) begin
      landed.closes[lane] = 3'(lane) < inflight_lanes_q && landed.index[lane] != landed.index[lane - 1];
      landed.first_use[lane] = 1'b1;
      for (int earlier = 0; earlier < lane; earlier++) begin
        if (landed.index[lane] == landed.index[earlier]) begin
          landed.first_use[lane] = 1'b0;
        end
      end
    end
    if (inflight_last_q) begin
      landed.closes[inflight_lanes_q] = 1'b1;
    end
  end

  assign land = inflight_q && !drop_q && !restart;

  always_ff @(posedge gated_clk) begin
    if (land) begin
      landed_last_index_q <= landed.index[inflight_lanes_q - 3'd1];
    end
  end

  // Move the groups through the hold and work registers
  assign data_phase = state_q == EMIT_PALETTE || state_q == EMIT_SEGMENTS || state_q == EMIT_RAW;
  assign pop = work_valid_q && data_phase && q_free;
  assign work_free = !work_valid_q || pop;
  assign work_from_hold = work_free && hold_valid_q;
  assign work_from_land = work_free && !hold_valid_q && land;
  assign hold_load = land && !work_from_land;

  // Find the new palette colors of the group, which come in index order
  always_comb begin
    new_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      new_lane[lane] = 3'(lane) < work_q.lanes && work_q.first_use[lane] && 7'(work_q.index[lane]) >= next_color_q;
      new_count = new_count + 3'(new_lane[lane]);
    end
  end

  assign palette_complete = state_q == EMIT_PALETTE && pop && next_color_q + 7'(new_count) == palette_count_q;
  assign restart = palette_complete;

  // Track the open run of the segments
  always_comb begin
    last_position = 3'd0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (work_q.closes[bit_index]) begin
        last_position = 3'(bit_index);
      end
    end
    if (work_q.closes == 5'd0) begin
      acc_next = acc_q + 13'(work_q.lanes);
    end else begin
      acc_next = 13'(work_q.lanes - last_position);
    end
  end

  // Build the bundle of the current step
  assign data_bytes = stored_bytes_q[emit_buffer] - 14'd13;

  always_comb begin
    logic [3:0]  offset;
    logic [2:0]  slot;
    logic [2:0]  previous;
    logic        first;
    logic [12:0] factor;
    logic [5:0]  index;

    bundle = '0;
    bundle_count = 4'd0;
    bundle_write = 1'b0;
    bundle_final = 1'b0;
    offset = 4'd0;
    slot = 3'd0;
    previous = 3'd0;
    first = 1'b1;
    factor = 13'd0;
    index = 6'd0;
    case (state_q)
      EMIT_HEADER: begin
        bundle[4] = 8'(emit_desc.width_m1) + 8'd1;
        bundle[6] = 8'(emit_desc.height_m1) + 8'd1;
        bundle[8] = data_bytes[7:0];
        bundle[9] = 8'(data_bytes[13:8]);
        bundle_count = 4'd12;
        bundle_write = 1'b1;
      end
      EMIT_CODEC: begin
        bundle[0] = rlex_mode_q ? 8'd2 : 8'd0;
        bundle[1] = 8'(palette_count_q);
        bundle_count = rlex_mode_q ? 4'd2 : 4'd1;
        bundle_write = 1'b1;
      end
      EMIT_PALETTE: begin
        for (int lane = 0; lane < 4; lane++) begin
          if (new_lane[lane]) begin
            bundle[3 * slot] = work_q.color[lane][7:0];
            bundle[3 * slot + 1] = work_q.color[lane][15:8];
            bundle[3 * slot + 2] = work_q.color[lane][23:16];
            slot = slot + 3'd1;
          end
        end
        bundle_count = 4'(3 * new_count);
        bundle_write = pop && new_count != 3'd0;
      end
      EMIT_SEGMENTS: begin
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          if (work_q.closes[bit_index]) begin
            index = bit_index == 0 ? prev_index_q : work_q.index[bit_index - 1];
            if (first) begin
              factor = acc_q + 13'(bit_index) - 13'd1;
            end else begin
              factor = 13'(3'(bit_index) - previous) - 13'd1;
            end
            bundle[offset] = 8'(index);
            if (first && acc_long_q[bit_index]) begin
              bundle[offset + 4'd1] = 8'hFF;
              bundle[offset + 4'd2] = factor[7:0];
              bundle[offset + 4'd3] = 8'(factor[12:8]);
              offset = offset + 4'd4;
            end else begin
              bundle[offset + 4'd1] = factor[7:0];
              offset = offset + 4'd2;
            end
            first = 1'b0;
            previous = 3'(bit_index);
          end
        end
        bundle_count = offset;
        bundle_write = pop && work_q.closes != 5'd0;
        bundle_final = work_q.last;
      end
      EMIT_RAW: begin
        for (int lane = 0; lane < 4; lane++) begin
          bundle[3 * lane] = work_q.color[lane][7:0];
          bundle[3 * lane + 1] = work_q.color[lane][15:8];
          bundle[3 * lane + 2] = work_q.color[lane][23:16];
        end
        bundle_count = 4'(3 * work_q.lanes);
        bundle_write = pop;
        bundle_final = work_q.last;
      end
      default: begin
        bundle_write = 1'b0;
      end
    endcase
  end

  assign q_free = !q_valid_q || gb_accept;

  // Step through the header and the layer
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state_q <= EMIT_IDLE;
      emitting_q <= 1'b0;
      read_done_q <= 1'b0;
      inflight_q <= 1'b0;
      drop_q <= 1'b0;
      hold_valid_q <= 1'b0;
      work_valid_q <= 1'b0;
      q_valid_q <= 1'b0;
    end else begin
      inflight_q <= issue;
      drop_q <= issue && restart;
      if (restart) begin
        hold_valid_q <= 1'b0;
        work_valid_q <= 1'b0;
      end else begin
        hold_valid_q <= hold_load || (hold_valid_q && !work_from_hold);
        work_valid_q <= work_from_hold || work_from_land || (work_valid_q && !pop);
      end
      q_valid_q <= (bundle_write && q_free) || (q_valid_q && !gb_accept);

      if (start) begin
        emitting_q <= 1'b1;
        read_done_q <= 1'b0;
      end else begin
        if (take_out && out_last) begin
          emitting_q <= 1'b0;
        end
        if (restart) begin
          read_done_q <= 1'b0;
        end else if (issue && last_group && read_row_q == emit_desc.height_m1) begin
          read_done_q <= 1'b1;
        end
      end

      case (state_q)
        EMIT_IDLE: begin
          if (start) begin
            state_q <= EMIT_HEADER;
          end
        end
        EMIT_HEADER: begin
          if (q_free) begin
            state_q <= EMIT_CODEC;
          end
        end
        EMIT_CODEC: begin
          if (q_free) begin
            state_q <= rlex_mode_q ? EMIT_PALETTE : EMIT_RAW;
          end
        end
        EMIT_PALETTE: begin
          if (palette_complete) begin
            state_q <= EMIT_SEGMENTS;
          end
        end
        EMIT_SEGMENTS, EMIT_RAW: begin
          if (pop && work_q.last) begin
            state_q <= EMIT_DRAIN;
          end
        end
        default: begin
          if (take_out && out_last) begin
            state_q <= EMIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      rlex_mode_q <= start_rlex;
      palette_count_q <= start_colors;
      next_color_q <= 7'd0;
    end else if (state_q == EMIT_PALETTE && pop) begin
      next_color_q <= next_color_q + 7'(new_count);
    end
    if (hold_load) begin
      hold_q <= landed;
    end
    if (work_from_hold) begin
      work_q <= hold_q;
    end else if (work_from_land) begin
      work_q <= landed;
    end
    if (start || restart) begin
      acc_q <= 13'd0;
      acc_long_q <= 5'd0;
    end else if (state_q == EMIT_SEGMENTS && pop) begin
      acc_q <= acc_next;
      for (int offset = 0; offset < 5; offset++) begin
        acc_long_q[offset] <= acc_next + 13'(offset) >= 13'd256;
      end
      prev_index_q <= work_q.index[work_q.lanes[1:0] - 2'd1];
    end
    if (bundle_write && q_free) begin
      q_bytes <= bundle;
      q_count <= bundle_count;
      q_final <= bundle_final;
    end
  end

  // Gather the bundles into chunks of eight bytes
  assign gb_accept = q_valid_q && gb_room_q;
  assign out_valid = gb_fill_q >= 5'd8 || (gb_final_q && gb_fill_q != 5'd0);
  assign out_count = gb_fill_q >= 5'd8 ? 4'd8 : gb_fill_q[3:0];
  assign out_last = gb_final_q && gb_fill_q <= 5'd8;
  assign out_data = gb_data_q[7:0];
  assign take_out = out_valid && out_ready;

  // Merge at the registered fill and drop the chunk taken last, so that the
  // ready of the packer selects only the final shift. A bundle is taken while
  // 16 bytes or fewer are held, whether or not a chunk leaves, and 28 bytes
  // keep eight a cycle flowing at that threshold.
  always_comb begin
    gb_placed = 224'(q_bytes) << (8 * gb_fill_q);
    for (int position_index = 0; position_index < 28; position_index++) begin
      if (gb_accept && 5'(position_index) >= gb_fill_q) begin
        gb_merged[position_index] = gb_placed[position_index];
      end else begin
        gb_merged[position_index] = gb_data_q[position_index];
      end
    end
    gb_fill_next = gb_fill_q + (gb_accept ? 5'(q_count) : 5'd0) - (take_out ? 5'(out_count) : 5'd0);
  end

  always_ff @(posedge gated_clk) begin
    gb_data_q <= take_out ? 224'(gb_merged[27:8]) : gb_merged;
  end

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      gb_fill_q <= 5'd0;
      gb_final_q <= 1'b0;
      gb_room_q <= 1'b1;
    end else begin
      gb_fill_q <= take_out && out_last ? 5'd0 : gb_fill_next;
      gb_final_q <= take_out && out_last ? 1'b0 : gb_final_q || (gb_accept && q_final);
      gb_room_q <= gb_fill_next <= 5'd16;
    end
  end


  // Check that a landing group finds a free register
  assert property (@(posedge clk) disable iff (reset) !land || !hold_valid_q || work_from_hold);
  assert property (@(posedge clk) disable iff (reset) !start || state_q == EMIT_IDLE);
  assert property (@(posedge clk) disable iff (reset) !(start && start_rlex) || start_colors <= 7'(PALETTE_SIZE));

endmodule
