// Residual coder

module cce_residual_coder
  import cce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             pix_valid,
  input  pixel_beat_t      pix_beat,
  output logic             count_done,
  output logic [16:0]      count_bytes,

  input  logic             start,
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

  // Four pixels read from the buffer. Bit k of closes ends the run that stops
  // before lane k, bit lanes ends the last run of the tile, and count holds
  // the number of closes not yet taken.
  typedef struct packed {
    logic [3:0][23:0] color;
    logic [4:0]       closes;
    logic [2:0]       count;
    logic [2:0]       lanes;
    logic             last;
  } group_t;

  logic gated_clk;
  logic clock_enable;

  // Analysis
  logic        beat_valid_q;
  logic        beat_first_q;
  logic        beat_last_q;
  logic        beat_same_q;
  logic [23:0] beat_color_q;
  logic [12:0] run_q;
  logic [12:0] runs_q;
  logic [4:0]  long_runs_q;
  logic        final_q;

  // Reads
  logic        emitting_q;
  logic [5:0]  read_row_q;
  logic [3:0]  read_group_q;
  logic        read_done_q;
  logic        inflight_q;
  logic [1:0]  inflight_bank_q;
  logic [2:0]  inflight_lanes_q;
  logic        inflight_first_q;
  logic        inflight_last_q;
  logic        last_group;
  logic        issue;
  logic [1:0]  occupancy;

  // Landing and processing
  logic [3:0][23:0] landed_color;
  group_t      landed;
  logic [23:0] landed_last_q;
  group_t      hold_q;
  logic        hold_valid_q;
  group_t      work_q;
  logic        work_valid_q;
  logic        work_free;
  logic        work_from_hold;
  logic        work_from_land;
  logic        hold_load;
  logic        pop;

  // Closure selection
  logic [4:0]  remaining;
  logic [2:0]  closure_count;
  logic [2:0][2:0] position;
  logic [2:0]  limit;
  logic        single;
  logic [2:0]  taken;
  logic [2:0]  last_position;
  logic [4:0]  taken_mask;
  logic [2:0][23:0] closure_color;
  logic [12:0] first_length;
  logic        first_long;
  logic [2:0]  second_length;
  logic [2:0]  third_length;
  logic [23:0] prev_color_q;
  logic [12:0] acc_q;
  logic [2:0]  start_q;
  logic [4:0]  acc_long_q;
  logic [12:0] acc_next;
  logic        step_write;

  // Bundle and gearbox
  logic [11:0][7:0] bundle;
  logic [3:0]  bundle_count;
  logic [11:0][7:0] q_bytes;
  logic [3:0]  q_count;
  logic        q_final;
  logic        q_valid_q;
  logic        q_free;
  logic        gb_accept;
  logic [27:0][7:0] gb_data_q;
  logic [4:0]  gb_fill_q;
  logic        gb_final_q;
  logic        gb_room_q;
  logic        take_out;
  logic [27:0][7:0] gb_placed;
  logic [27:0][7:0] gb_merged;
  logic [4:0]  gb_fill_next;

  // Gate the clock while idle
  assign clock_enable = reset
                     || pix_valid
                     || beat_valid_q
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

  // Count the runs of the arriving tile, and those of 255 pixels or more
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      final_q <= 1'b0;
      count_done <= 1'b0;
    end else begin
      beat_valid_q <= pix_valid;
      final_q <= beat_valid_q && beat_last_q;
      count_done <= final_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pix_valid) begin
      beat_first_q <= pix_beat.first;
      beat_last_q <= pix_beat.last;
      beat_same_q <= pix_beat.color == beat_color_q;
      beat_color_q <= pix_beat.color;
    end
    if (beat_valid_q) begin
      if (beat_first_q) begin
        run_q <= 13'd1;
        runs_q <= 13'd1;
        long_runs_q <= 5'd0;
      end else if (!beat_same_q) begin
        run_q <= 13'd1;
        runs_q <= runs_q + 13'd1;
      end else begin
        run_q <= run_q + 13'd1;
        if (run_q == 13'd254) begin
          long_runs_q <= long_runs_q + 5'd1;
        end
      end
    end
  end

  // Add four bytes a run and two more for each long one
  always_ff @(posedge gated_clk) begin
    if (final_q) begin
      count_bytes <= {2'b00, runs_q, 2'b00} + {11'd0, long_runs_q, 1'b0};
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
    if (start) begin
      read_row_q <= 6'd0;
      read_group_q <= 4'd0;
    end else if (issue) begin
      inflight_bank_q <= read_row_q[1:0];
      inflight_lanes_q <= last_group ? 3'(emit_desc.width_m1[1:0]) + 3'd1 : 3'd4;
      inflight_first_q <= read_row_q == 6'd0 && read_group_q == 4'd0;
      inflight_last_q <= last_group && read_row_q == emit_desc.height_m1;
      if (last_group) begin
        read_group_q <= 4'd0;
        read_row_q <= read_row_q + 6'd1;
      end else begin
        read_group_q <= read_group_q + 4'd1;
      end
    end
  end

  // Find the run boundaries of the landing group
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      landed_color[lane] = rd_data[inflight_bank_q][32 * lane +: 24];
    end
    landed.color = landed_color;
    landed.lanes = inflight_lanes_q;
    landed.last = inflight_last_q;
    landed.closes = '0;
    landed.closes[0] = !inflight_first_q && landed_color[0] != landed_last_q;
    for (int lane = 1; lane < 4; lane++) begin
      landed.closes[lane] = 3'(lane) < inflight_lanes_q && landed_color[lane] != landed_color[lane - 1];
    end
    if (inflight_last_q) begin
      landed.closes[inflight_lanes_q] = 1'b1;
    end
    landed.count = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      landed.count = landed.count + 3'(landed.closes[bit_index]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (inflight_q) begin
      landed_last_q <= landed_color[inflight_lanes_q - 3'd1];
    end
  end

  // Move the groups through the hold and work registers
  assign work_free = !work_valid_q || pop;
  assign work_from_hold = work_free && hold_valid_q;
  assign work_from_land = work_free && !hold_valid_q && inflight_q;
  assign hold_load = inflight_q && !work_from_land;

  // Take up to three closures a step, two when the first can be long
  assign remaining = work_q.closes;

  always_comb begin
    closure_count = 3'd0;
    position = '0;
    last_position = 3'd0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (remaining[bit_index]) begin
        if (closure_count < 3'd3) begin
          position[closure_count[1:0]] = 3'(bit_index);
        end
        closure_count = closure_count + 3'd1;
      end
    end
    limit = acc_long_q != 5'd0 ? 3'd2 : 3'd3;
    single = work_q.count <= limit;
    taken = single ? work_q.count : limit;
    last_position = position[taken[1:0] - 2'd1];
    taken_mask = '0;
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      if (3'(bit_index) <= last_position) begin
        taken_mask[bit_index] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int closure = 0; closure < 3; closure++) begin
      closure_color[closure] = position[closure] == 3'd0 ? prev_color_q : work_q.color[position[closure][1:0] - 2'd1];
    end
    first_length = acc_q + 13'(position[0] - start_q);
    first_long = acc_long_q[position[0]];
    second_length = position[1] - position[0];
    third_length = position[2] - position[1];
  end

  // Lay out the closures as color and run length bytes
  always_comb begin
    bundle = '0;
    bundle[0] = closure_color[0][7:0];
    bundle[1] = closure_color[0][15:8];
    bundle[2] = closure_color[0][23:16];
    if (first_long) begin
      bundle[3] = 8'hFF;
      bundle[4] = first_length[7:0];
      bundle[5] = 8'(first_length[12:8]);
      bundle[6] = closure_color[1][7:0];
      bundle[7] = closure_color[1][15:8];
      bundle[8] = closure_color[1][23:16];
      bundle[9] = 8'(second_length);
      bundle_count = taken == 3'd1 ? 4'd6 : 4'd10;
    end else begin
      bundle[3] = first_length[7:0];
      bundle[4] = closure_color[1][7:0];
      bundle[5] = closure_color[1][15:8];
      bundle[6] = closure_color[1][23:16];
      bundle[7] = 8'(second_length);
      bundle[8] = closure_color[2][7:0];
      bundle[9] = closure_color[2][15:8];
      bundle[10] = closure_color[2][23:16];
      bundle[11] = 8'(third_length);
      bundle_count = {taken[1:0], 2'b00};
    end
  end

  assign q_free = !q_valid_q || gb_accept;
  assign step_write = work_valid_q && work_q.count != 3'd0 && q_free;
  assign pop = work_valid_q && (work_q.count == 3'd0 || (q_free && single));

  // Track the open run across steps and groups
  always_comb begin
    if (work_q.count == 3'd0) begin
      acc_next = acc_q + 13'(work_q.lanes);
    end else begin
      acc_next = 13'(work_q.lanes - last_position);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      emitting_q <= 1'b0;
      read_done_q <= 1'b0;
      inflight_q <= 1'b0;
      hold_valid_q <= 1'b0;
      work_valid_q <= 1'b0;
      q_valid_q <= 1'b0;
    end else begin
      if (start) begin
        emitting_q <= 1'b1;
        read_done_q <= 1'b0;
      end else begin
        if (take_out && out_last) begin
          emitting_q <= 1'b0;
        end
        if (issue && last_group && read_row_q == emit_desc.height_m1) begin
          read_done_q <= 1'b1;
        end
      end
      inflight_q <= issue;
      hold_valid_q <= hold_load || (hold_valid_q && !work_from_hold);
      work_valid_q <= work_from_hold || work_from_land || (work_valid_q && !pop);
      q_valid_q <= step_write || (q_valid_q && !gb_accept);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hold_load) begin
      hold_q <= landed;
    end
    if (work_from_hold) begin
      work_q <= hold_q;
    end else if (work_from_land) begin
      work_q <= landed;
    end else if (step_write && !single) begin
      work_q.closes <= remaining & ~taken_mask;
      work_q.count <= work_q.count - taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      acc_q <= 13'd0;
      start_q <= 3'd0;
      acc_long_q <= 5'd0;
    end else if (pop) begin
      acc_q <= acc_next;
      start_q <= 3'd0;
      for (int offset = 0; offset < 5; offset++) begin
        acc_long_q[offset] <= acc_next + 13'(offset) >= 13'd255;
      end
      prev_color_q <= work_q.color[work_q.lanes[1:0] - 2'd1];
    end else if (step_write) begin
      acc_q <= 13'd0;
      start_q <= last_position;
      acc_long_q <= 5'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_write) begin
      q_bytes <= bundle;
      q_count <= bundle_count;
      q_final <= work_q.last && single;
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
  assert property (@(posedge clk) disable iff (reset) !inflight_q || !hold_valid_q || work_from_hold);
  assert property (@(posedge clk) disable iff (reset) !start || !emitting_q);

endmodule
