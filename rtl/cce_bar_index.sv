// Bar and short-bar index

module cce_bar_index
  import cce_pkg::*;
#(
  parameter int NUM_BAR_ENGINES = 6
) (
  input  logic                                clk,
  input  logic                                reset,

  input  logic [1:0][6:0]                     rows_written,
  input  tile_desc_t [1:0]                    buffer_desc,
  input  logic [1:0][1:0][23:0]               band_background,
  input  logic                                pix_valid,
  input  pixel_beat_t                         pix_beat,

  output logic [NUM_BAR_ENGINES-1:0]          job_valid,
  output bar_job_t [NUM_BAR_ENGINES-1:0]      job,
  input  logic [NUM_BAR_ENGINES-1:0]          job_ready,
  input  logic [NUM_BAR_ENGINES-1:0]          lookup_valid,
  input  bar_lookup_t [NUM_BAR_ENGINES-1:0]   lookup,
  output logic [NUM_BAR_ENGINES-1:0]          lookup_ready,

  output logic                                bars_done,
  output logic [16:0]                         bars_bytes,
  input  logic                                decide_valid,
  input  logic                                decide_commit,
  input  logic                                results_release,
  input  logic [6:0]                          result_addr,
  output bar_result_t                         result_data,

  input  logic                                clear_start,
  output logic                                clear_done,
  output logic                                bars_idle
);

  localparam int N = NUM_BAR_ENGINES;
  localparam int ENGINE_BITS = $clog2(N);
  localparam logic [ENGINE_BITS-1:0] LAST_ENGINE = ENGINE_BITS'(N - 1);

  // Find the lowest set bit of four
  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    logic [1:0] way;
    way[0] = ways[1] & ~ways[0] | ways[3] & ~ways[2] & ~ways[1] & ~ways[0];
    way[1] = ~ways[1] & ~ways[0];
    return way;
  endfunction

  // Find the lowest set bit of sixteen
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] quarter_any;
    logic [1:0] quarter;
    logic [3:0] quarter_bits;
    for (int index = 0; index < 4; index++) begin
      quarter_any[index] = |bits[4 * index +: 4];
    end
    quarter = lowest_way(quarter_any);
    quarter_bits = bits[4 * quarter +: 4];
    return {quarter, lowest_way(quarter_bits)};
  endfunction

  // Rewrite a row of two ways with new valid bits or one new entry
  function automatic logic [127:0] rewrite_row(
    input logic [127:0] row,
    input logic [1:0]   keep,
    input logic [1:0]   replace,
    input logic [63:0]  entry
  );
    logic [127:0] result;
    for (int half = 0; half < 2; half++) begin
      if (replace[half]) begin
        result[64 * half +: 64] = entry;
      end else begin
        result[64 * half +: 64] = {row[64 * half + 63] & keep[half], row[64 * half +: 63]};
      end
    end
    return result;
  endfunction

  // Follow the tiles in order

  logic       tile_first;
  logic [1:0] dispatch_tiles;
  logic       dispatch_buffer;
  logic       dispatch_tile_done;
  logic [1:0] lookup_tiles;
  logic       lookup_buffer;
  logic       lookup_tile_done;

  assign tile_first = pix_valid & pix_beat.first;

  // Count the tiles that still have jobs to dispatch
  // Two known tiles always sit in different buffers, so the next one is the
  // other buffer, and a tile that arrives with none known names its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_tiles <= 2'd0;
      dispatch_buffer <= 1'b0;
    end else begin
      dispatch_tiles <= dispatch_tiles + {1'b0, tile_first} - {1'b0, dispatch_tile_done};
      if (tile_first && (dispatch_tiles == 2'd0 || (dispatch_tiles == 2'd1 && dispatch_tile_done))) begin
        dispatch_buffer <= pix_beat.buffer;
      end else if (dispatch_tile_done) begin
        dispatch_buffer <= ~dispatch_buffer;
      end
    end
  end

  // Count the tiles that still have bars to look up
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_tiles <= 2'd0;
      lookup_buffer <= 1'b0;
    end else begin
      lookup_tiles <= lookup_tiles + {1'b0, tile_first} - {1'b0, lookup_tile_done};
      if (tile_first && (lookup_tiles == 2'd0 || (lookup_tiles == 2'd1 && lookup_tile_done))) begin
        lookup_buffer <= pix_beat.buffer;
      end else if (lookup_tile_done) begin
        lookup_buffer <= ~lookup_buffer;
      end
    end
  end

  // Dispatch the jobs

  logic [5:0]             dispatch_width_m1;
  logic [5:0]             dispatch_height_m1;
  logic [6:0]             dispatch_rows;
  logic                   dispatch_band;
  logic [3:0]             dispatch_group;
  logic [ENGINE_BITS-1:0] dispatch_engine;
  logic                   band_ready;
  logic                   last_group;
  logic                   last_dispatch_band;
  logic                   job_load;
  logic                   job_pending;
  bar_job_t               job_next;
  bar_job_t               job_data;

  assign dispatch_width_m1 = buffer_desc[dispatch_buffer].width_m1;
  assign dispatch_height_m1 = buffer_desc[dispatch_buffer].height_m1;
  assign dispatch_rows = rows_written[dispatch_buffer];
  assign band_ready = (dispatch_rows > {1'b0, dispatch_height_m1}) | (~dispatch_band & dispatch_rows[6:5] != 2'd0);
  assign last_group = (dispatch_group == dispatch_width_m1[5:2]);
  assign last_dispatch_band = (dispatch_band == dispatch_height_m1[5]);
  assign job_pending = |job_valid;
  assign job_load = (dispatch_tiles != 2'd0) & ~job_pending & band_ready;
  assign dispatch_tile_done = job_load & last_group & last_dispatch_band;

  // Describe the next column group
  always_comb begin
    job_next.buffer = dispatch_buffer;
    job_next.group = dispatch_group;
    job_next.background = band_background[dispatch_buffer][dispatch_band];
    if (dispatch_band) begin
      job_next.first_row = 6'd32;
      job_next.rows = dispatch_height_m1 - 6'd31;
    end else begin
      job_next.first_row = 6'd0;
      job_next.rows = dispatch_height_m1[5] ? 6'd32 : dispatch_height_m1 + 6'd1;
    end
    if (last_group) begin
      job_next.columns = {1'b0, dispatch_width_m1[1:0]} + 3'd1;
    end else begin
      job_next.columns = 3'd4;
    end
  end

  // Hand the jobs out in message order, job k to engine k mod N
  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= '0;
      dispatch_band <= 1'b0;
      dispatch_group <= 4'd0;
      dispatch_engine <= '0;
    end else begin
      if (|(job_valid & job_ready)) begin
        job_valid <= '0;
      end
      if (job_load) begin
        job_valid <= N'(1) << dispatch_engine;
        dispatch_engine <= (dispatch_engine == LAST_ENGINE) ? '0 : dispatch_engine + 1'b1;
        if (last_group) begin
          dispatch_group <= 4'd0;
          dispatch_band <= ~last_dispatch_band;
        end else begin
          dispatch_group <= dispatch_group + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      job_data <= job_next;
    end
  end

  assign job = {N{job_data}};

  // Take the lookups in message order

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_DRAIN,
    POST_DECIDE,
    POST_SCRUB,
    POST_SWEEP
  } post_state_t;

  post_state_t            post_state;
  logic                   results_busy;
  logic                   clearing;
  logic [7:0]             clear_count;

  logic [5:0]             lookup_width_m1;
  logic                   lookup_two_bands;
  logic                   lookup_band;
  logic [5:0]             lookup_column;
  logic [ENGINE_BITS-1:0] lookup_engine;
  logic                   lookup_open;
  logic                   lookup_take;
  logic                   last_column;
  logic                   last_lookup_band;
  bar_lookup_t            offered;
  logic                   offered_valid;

  logic [1:0]             op_phase;
  logic                   op_lookup;
  logic                   clean_take;
  logic [7:0]             clean_set;
  logic [7:0]             op_bar_set;
  logic [7:0]             op_short_set;
  logic [46:0]            op_bar_tag;
  logic [47:0]            op_short_tag;
  logic [5:0]             op_y_on;
  logic [5:0]             op_y_off;
  logic [6:0]             op_address;
  logic                   op_header;
  logic                   op_first;
  logic                   op_last;
  logic [6:0]             op_miss_bytes;

  assign lookup_width_m1 = buffer_desc[lookup_buffer].width_m1;
  assign lookup_two_bands = buffer_desc[lookup_buffer].height_m1[5];
  assign lookup_open = (lookup_tiles != 2'd0) & (post_state == POST_IDLE) & ~results_busy & (op_phase == 2'd0) & ~clearing;
  assign lookup_take = lookup_open & offered_valid;
  assign last_column = (lookup_column == lookup_width_m1);
  assign last_lookup_band = (lookup_band == lookup_two_bands);
  assign lookup_tile_done = lookup_take & last_column & last_lookup_band;

  // Select the engine that holds the next bar
  // The loop gives a defined value for engine numbers past the last one,
  // which the counter never reaches, so simulation and netlist agree.
  always_comb begin
    offered = '0;
    offered_valid = 1'b0;
    for (int engine = 0; engine < N; engine++) begin
      if (lookup_engine == ENGINE_BITS'(engine)) begin
        offered = lookup[engine];
        offered_valid = lookup_valid[engine];
      end
    end
  end

  // Serve only that engine
  for (genvar engine = 0; engine < N; engine++) begin : g_ready
    assign lookup_ready[engine] = lookup_open & (lookup_engine == ENGINE_BITS'(engine));
  end

  // Step through the bars of the tile
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_band <= 1'b0;
      lookup_column <= 6'd0;
      lookup_engine <= '0;
    end else if (lookup_take) begin
      if (last_column || lookup_column[1:0] == 2'd3) begin
        lookup_engine <= (lookup_engine == LAST_ENGINE) ? '0 : lookup_engine + 1'b1;
      end
      if (last_column) begin
        lookup_column <= 6'd0;
        lookup_band <= ~last_lookup_band;
      end else begin
        lookup_column <= lookup_column + 6'd1;
      end
    end
  end

  // Sequence each set operation: read, capture, compare, write
  always_ff @(posedge clk) begin
    if (reset) begin
      op_phase <= 2'd0;
      op_lookup <= 1'b0;
    end else if (op_phase != 2'd0) begin
      op_phase <= op_phase + 2'd1;
    end else if (lookup_take || clean_take) begin
      op_phase <= 2'd1;
      op_lookup <= lookup_take;
    end
  end

  // Hold the request while its set is read and rewritten
  // The registers follow the offered lookup whenever lookups are open, since
  // no operation is in flight then, which keeps the handshake off their
  // enables.
  always_ff @(posedge clk) begin
    if (lookup_open) begin
      op_bar_set <= offered.full_sig[7:0];
      op_short_set <= offered.short_sig[7:0];
      op_bar_tag <= offered.full_sig[54:8];
      op_short_tag <= offered.short_sig[55:8];
      op_y_on <= offered.y_on;
      op_y_off <= offered.y_off;
      op_address <= {lookup_band, lookup_column};
      op_header <= (lookup_column == 6'd0);
      op_first <= (lookup_column == 6'd0) & ~lookup_band;
      op_last <= last_column & last_lookup_band;
    end else if (clean_take) begin
      op_bar_set <= clean_set;
      op_short_set <= clean_set;
    end
  end

  // Count the bytes of a short-bar miss
  always_ff @(posedge clk) begin
    op_miss_bytes <= 7'd2 + 7'd3 * {1'b0, op_y_off - op_y_on};
  end

  // Place the index memories

  logic [1:0]            bar_enable;
  logic [1:0]            bar_write;
  logic [7:0]            bar_addr;
  logic [1:0][127:0]     bar_wdata;
  logic [1:0][127:0]     bar_rdata;
  logic [1:0]            short_enable;
  logic [1:0]            short_write;
  logic [7:0]            short_addr;
  logic [1:0][127:0]     short_wdata;
  logic [1:0][127:0]     short_rdata;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bar_bank
    cce_sram_256x128 u_sram (
      .clk    (clk),
      .enable (bar_enable[bank]),
      .write  (bar_write[bank]),
      .addr   (bar_addr),
      .wdata  (bar_wdata[bank]),
      .rdata  (bar_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_short_bank
    cce_sram_256x128 u_sram (
      .clk    (clk),
      .enable (short_enable[bank]),
      .write  (short_write[bank]),
      .addr   (short_addr),
      .wdata  (short_wdata[bank]),
      .rdata  (short_rdata[bank])
    );
  end

  // Capture both sets in the cycle after the read
  logic [1:0][127:0] bar_row;
  logic [1:0][127:0] short_row;

  always_ff @(posedge clk) begin
    if (op_phase == 2'd1) begin
      bar_row <= bar_rdata;
      short_row <= short_rdata;
    end
  end

  logic [15:0] bar_cursor;
  logic [14:0] short_cursor;
  logic [15:0] bar_committed;
  logic [14:0] short_committed;
  logic [3:0]  bar_match;
  logic [3:0]  bar_free;
  logic [3:0]  short_match;
  logic [3:0]  short_free;

  // Judge every way against the cursor
  // An entry can hit while cursor - 1 - stamp, which is cursor + ~stamp,
  // stays below half the stamp range. The registers load every cycle and
  // are read only in the write phase, after the captured sets settled.
  always_ff @(posedge clk) begin
    for (int way = 0; way < 4; way++) begin
      logic [63:0] bar_entry;
      logic [63:0] short_entry;
      logic        bar_live;
      logic        short_live;
      bar_entry = bar_row[way / 2][64 * (way % 2) +: 64];
      short_entry = short_row[way / 2][64 * (way % 2) +: 64];
      bar_live = bar_entry[63] & ~1'(16'(bar_cursor + ~bar_entry[62:47]) >> 15);
      short_live = short_entry[63] & ~1'(15'(short_cursor + ~short_entry[62:48]) >> 14);
      bar_match[way] <= bar_live & (bar_entry[46:0] == op_bar_tag);
      bar_free[way] <= ~bar_live;
      short_match[way] <= short_live & (short_entry[47:0] == op_short_tag);
      short_free[way] <= ~short_live;
    end
  end

  // Decide and write

  logic        decision;
  logic        bar_hit;
  logic        short_hit;
  logic        bar_insert;
  logic        short_insert;
  logic [1:0]  bar_hit_way;
  logic [1:0]  short_hit_way;
  logic [1:0]  bar_way;
  logic [1:0]  short_way;
  logic [1:0]  bar_counter;
  logic [1:0]  short_counter;
  logic [3:0]  bar_replace_ways;
  logic [3:0]  short_replace_ways;
  logic [3:0]  bar_keep;
  logic [3:0]  short_keep;
  logic [63:0] bar_new_entry;
  logic [63:0] short_new_entry;
  logic [1:0]  kind;
  logic [19:0] info;
  logic [14:0] bar_slot;
  logic [13:0] short_slot;

  assign decision = (op_phase == 2'd3) & op_lookup;
  assign bar_hit = |bar_match;
  assign short_hit = |short_match;
  assign bar_hit_way = lowest_way(bar_match);
  assign short_hit_way = lowest_way(short_match);
  assign bar_insert = decision & ~bar_hit;
  assign short_insert = bar_insert & ~short_hit;
  assign bar_way = (|bar_free) ? lowest_way(bar_free) : bar_counter;
  assign short_way = (|short_free) ? lowest_way(short_free) : short_counter;

  // Form the new entries, zero while clearing
  assign bar_new_entry = clearing ? 64'd0 : {1'b1, bar_cursor, op_bar_tag};
  assign short_new_entry = clearing ? 64'd0 : {1'b1, short_cursor, op_short_tag};

  // Choose the ways to rewrite
  assign bar_replace_ways = clearing ? 4'b1111 : {4{bar_insert}} & (4'b0001 << bar_way);
  assign short_replace_ways = clearing ? 4'b1111 : {4{short_insert}} & (4'b0001 << short_way);
  assign bar_keep = op_lookup ? 4'b1111 : ~bar_free;
  assign short_keep = op_lookup ? 4'b1111 : ~short_free;

  for (genvar bank = 0; bank < 2; bank++) begin : g_rewrite
    assign bar_wdata[bank] = rewrite_row(bar_row[bank], bar_keep[2 * bank +: 2], bar_replace_ways[2 * bank +: 2], bar_new_entry);
    assign short_wdata[bank] = rewrite_row(short_row[bank], short_keep[2 * bank +: 2], short_replace_ways[2 * bank +: 2], short_new_entry);
  end

  // Drive the memory ports
  // Every operation rewrites all four banks in its write phase, the banks
  // that it does not change with the rows it read, so that the decision
  // reaches only the write data and not the enables. The read address
  // follows the offered lookup whenever lookups are open, to keep it off
  // the handshake.
  always_comb begin
    bar_write = {2{op_phase == 2'd3 || clearing}};
    short_write = {2{op_phase == 2'd3 || clearing}};
    bar_enable = bar_write | {2{lookup_take | clean_take}};
    short_enable = short_write | {2{lookup_take | clean_take}};
    if (clearing) begin
      bar_addr = clear_count;
      short_addr = clear_count;
    end else if (lookup_open) begin
      bar_addr = offered.full_sig[7:0];
      short_addr = offered.short_sig[7:0];
    end else if (op_phase == 2'd0) begin
      bar_addr = clean_set;
      short_addr = clean_set;
    end else begin
      bar_addr = op_bar_set;
      short_addr = op_short_set;
    end
  end

  // Decide the kind and slot of the bar
  always_comb begin
    bar_slot = bar_row[bar_hit_way[1]][64 * bar_hit_way[0] + 47 +: 15];
    short_slot = short_row[short_hit_way[1]][64 * short_hit_way[0] + 48 +: 14];
    if (bar_hit) begin
      kind = BAR_HIT;
      info = {5'd0, bar_slot};
    end else if (short_hit) begin
      kind = SHORT_HIT;
      info = {op_y_on, short_slot};
    end else begin
      kind = SHORT_MISS;
      info = {op_y_on, 8'd0, op_y_off};
    end
  end

  // Move the cursors and replacement counters
  // A drop returns the cursors to the last committed values, a commit makes
  // the current values committed. The replacement counters are never rolled
  // back.
  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      bar_cursor <= 16'd0;
      short_cursor <= 15'd0;
      bar_committed <= 16'd0;
      short_committed <= 15'd0;
      bar_counter <= 2'd0;
      short_counter <= 2'd0;
    end else begin
      if (bar_insert) begin
        bar_cursor <= bar_cursor + 16'd1;
        if (~|bar_free) begin
          bar_counter <= bar_counter + 2'd1;
        end
      end
      if (short_insert) begin
        short_cursor <= short_cursor + 15'd1;
        if (~|short_free) begin
          short_counter <= short_counter + 2'd1;
        end
      end
      if (decide_valid && post_state == POST_DECIDE) begin
        if (decide_commit) begin
          bar_committed <= bar_cursor;
          short_committed <= short_cursor;
        end else begin
          bar_cursor <= bar_committed;
          short_cursor <= short_committed;
        end
      end
    end
  end

  // Store the results and count the bytes

  logic        result_valid;
  logic [1:0]  result_kind;
  logic [19:0] result_info;
  logic [6:0]  result_address;
  logic        result_header;
  logic        result_first;
  logic        result_last;
  logic [6:0]  result_miss_bytes;
  logic [6:0]  bar_bytes;
  logic [21:0] result_table [128];
  logic [21:0] result_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= decision;
    end
  end

  always_ff @(posedge clk) begin
    if (decision) begin
      result_kind <= kind;
      result_info <= info;
      result_address <= op_address;
      result_header <= op_header;
      result_first <= op_first;
      result_last <= op_last;
      result_miss_bytes <= op_miss_bytes;
    end
  end

  // Store the result of each bar at band * 64 + column
  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_table[result_address] <= {result_kind, result_info};
    end
  end

  // Read the table for the band emitter
  // A short hit keeps its 14-bit slot below the y_on field, so bit 14 of
  // the stored word is a slot bit only for a bar hit.
  always_ff @(posedge clk) begin
    result_read <= result_table[result_addr];
  end

  assign result_data.kind = result_read[21:20];
  assign result_data.slot = {result_read[14] & (result_read[21:20] == BAR_HIT), result_read[13:0]};
  assign result_data.y_on = result_read[19:14];
  assign result_data.y_off = result_read[5:0];

  // Count the bands layer: 11 header bytes per band and the bytes of each bar
  always_comb begin
    case (result_kind)
      BAR_HIT: bar_bytes = 7'd2;
      SHORT_HIT: bar_bytes = 7'd3;
      default: bar_bytes = result_miss_bytes;
    endcase
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      bars_bytes <= (result_first ? 17'd0 : bars_bytes) + (result_header ? 17'd11 : 17'd0) + {10'd0, bar_bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bars_done <= 1'b0;
    end else begin
      bars_done <= result_valid & result_last;
    end
  end

  // Hold the table until the packer releases it
  always_ff @(posedge clk) begin
    if (reset) begin
      results_busy <= 1'b0;
    end else if (bars_done) begin
      results_busy <= 1'b1;
    end else if (results_release) begin
      results_busy <= 1'b0;
    end
  end

  // Drop, sweep and clear

  logic [255:0] touched;
  logic [15:0]  touched_groups;
  logic [3:0]   scrub_group;
  logic         scrub_any;
  logic [7:0]   scrub_set;
  logic [7:0]   sweep_set;
  logic         scrub_take;
  logic         sweep_take;

  // Mark the sets that this tile inserted into
  logic [255:0] touched_set;
  logic [255:0] touched_clear;

  assign touched_set = ({256{bar_insert}} & (256'd1 << op_bar_set)) | ({256{short_insert}} & (256'd1 << op_short_set));
  assign touched_clear = {256{scrub_take}} & (256'd1 << scrub_set);

  always_ff @(posedge clk) begin
    if (reset || clear_start || (decide_valid && decide_commit && post_state == POST_DECIDE)) begin
      touched <= '0;
    end else begin
      touched <= (touched & ~touched_clear) | touched_set;
    end
  end

  // Find the lowest touched set in three registered steps
  // A scrub operation takes four cycles, so the search has settled on the
  // updated bitmap by the time the next operation can start.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      touched_groups[group] <= |touched[16 * group +: 16];
    end
    scrub_group <= lowest_of_16(touched_groups);
    scrub_any <= |touched_groups;
    scrub_set <= {scrub_group, lowest_of_16(touched[16 * scrub_group +: 16])};
  end

  // Clean one set at a time: the touched sets on a drop, then four swept sets
  // A clean invalidates every entry that cannot hit. On a drop the cursors
  // are back at their committed values first, so the tile's own inserts are
  // among those entries, and any other such entry could never hit again.
  assign scrub_take = (post_state == POST_SCRUB) & (op_phase == 2'd0) & scrub_any;
  assign sweep_take = (post_state == POST_SWEEP) & (op_phase == 2'd0);
  assign clean_take = scrub_take | sweep_take;
  assign clean_set = (post_state == POST_SCRUB) ? scrub_set : sweep_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (lookup_tile_done) begin
            post_state <= POST_DRAIN;
          end
        end
        POST_DRAIN: begin
          if (bars_done) begin
            post_state <= POST_DECIDE;
          end
        end
        POST_DECIDE: begin
          if (decide_valid) begin
            post_state <= decide_commit ? POST_SWEEP : POST_SCRUB;
          end
        end
        POST_SCRUB: begin
          if (op_phase == 2'd0 && !scrub_any) begin
            post_state <= POST_SWEEP;
          end
        end
        default: begin
          if (sweep_take && sweep_set[1:0] == 2'd3) begin
            post_state <= POST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear_start) begin
      sweep_set <= 8'd0;
    end else if (sweep_take) begin
      sweep_set <= sweep_set + 8'd1;
    end
  end

  // Clear every row of the four memories
  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_count <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing & (clear_count == 8'd255);
      if (clear_start) begin
        clearing <= 1'b1;
        clear_count <= 8'd0;
      end else if (clearing) begin
        clear_count <= clear_count + 8'd1;
        if (clear_count == 8'd255) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  assign bars_idle = (dispatch_tiles == 2'd0) & (lookup_tiles == 2'd0) & ~job_pending & (post_state == POST_IDLE) & (op_phase == 2'd0) & ~results_busy & ~clearing;

  // A lookup that finds the index free is decided in its fourth cycle
  for (genvar engine = 0; engine < N; engine++) begin : g_answer_check
    assert property (@(posedge clk) disable iff (reset)
      $past($rose(lookup_valid[engine]) && lookup_ready[engine], 3) |-> decision);
  end

  // At most two tiles are known at once
  assert property (@(posedge clk) disable iff (reset) tile_first |-> dispatch_tiles != 2'd2 && lookup_tiles != 2'd2);

  // A new tile's buffer counts no rows yet, so no band is dispatched on the old count
  assert property (@(posedge clk) disable iff (reset) tile_first |-> rows_written[pix_beat.buffer] == 7'd0);

  // The packer decides and releases only a tile that is waiting for it
  assert property (@(posedge clk) disable iff (reset) decide_valid |-> post_state == POST_DECIDE);
  assert property (@(posedge clk) disable iff (reset) results_release |-> results_busy);

  // A clear starts only on a settled index
  assert property (@(posedge clk) disable iff (reset) clear_start |-> bars_idle);

endmodule
