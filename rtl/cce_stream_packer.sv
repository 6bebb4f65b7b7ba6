// Message assembly and encoded stream

module cce_stream_packer
  import cce_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  rst_sync_n,
  input  logic                  test_enable,

  input  tile_desc_t [1:0]      buffer_desc,
  input  logic [1:0][1:0][23:0] band_background,
  input  logic                  pix_valid,
  input  pixel_beat_t           pix_beat,

  input  logic                  glyph_done,
  input  logic                  glyph_eligible,
  input  logic                  glyph_hit,
  input  logic [11:0]           glyph_slot,
  input  logic                  residual_done,
  input  logic [16:0]           residual_bytes,
  input  logic                  subcodec_done,
  input  logic [16:0]           subcodec_bytes,
  input  logic                  subcodec_rlex,
  input  logic [6:0]            subcodec_colors,
  input  logic                  bars_done,
  input  logic [16:0]           bars_bytes,

  output logic                  decide_valid,
  output logic                  decide_commit,
  output logic                  results_release,
  output logic [6:0]            result_addr,
  input  bar_result_t           result_data,

  output logic                  emit_buffer,
  output tile_desc_t            emit_desc,
  output logic                  residual_start,
  input  logic                  residual_out_valid,
  input  logic [3:0]            residual_out_count,
  input  logic [63:0]           residual_out_data,
  input  logic                  residual_out_last,
  output logic                  residual_out_ready,
  output logic                  subcodec_start,
  output logic                  subcodec_start_rlex,
  output logic [6:0]            subcodec_start_colors,
  input  logic                  subcodec_out_valid,
  input  logic [3:0]            subcodec_out_count,
  input  logic [63:0]           subcodec_out_data,
  input  logic                  subcodec_out_last,
  output logic                  subcodec_out_ready,
  output logic                  band_rd_req,
  output logic [3:0]            band_rd_banks,
  output logic [3:0][7:0]       band_rd_addr,
  input  logic [3:0][127:0]     em_rd_data,

  output logic                  emission_done,
  output logic                  emission_buffer,
  input  logic                  cache_cleared,
  output logic                  stream_idle,
  output logic [31:0]           message_count,
  output logic [31:0]           glyph_hit_count,

  output logic [63:0]           m_axis_enc_tdata,
  output logic [7:0]            m_axis_enc_tkeep,
  output logic                  m_axis_enc_tlast,
  output logic                  m_axis_enc_tvalid,
  input  logic                  m_axis_enc_tready
);

  typedef enum logic [2:0] {
    EMIT_IDLE,
    EMIT_DESCRIPTOR,
    EMIT_FLAGS,
    EMIT_COUNTS,
    EMIT_SUBCODEC_COUNT,
    EMIT_LAYER
  } emit_state_t;

  logic gated_clk;
  logic clock_enable;

  // Tile slots, indexed by tile number modulo 2
  logic [1:0]        tile_known;
  logic [1:0]        tile_buffer;
  logic [1:0]        glyph_ready;
  logic [1:0]        tile_eligible;
  logic [1:0]        tile_hit;
  logic [1:0][11:0]  tile_glyph_slot;
  logic [1:0]        residual_ready;
  logic [1:0][16:0]  tile_residual_bytes;
  logic [1:0]        subcodec_ready;
  logic [1:0][16:0]  tile_subcodec_bytes;
  logic [1:0]        tile_rlex;
  logic [1:0][6:0]   tile_colors;
  logic [1:0]        bars_ready;
  logic [1:0][16:0]  tile_bars_bytes;
  logic [1:0]        tile_decided;
  logic [1:0][1:0]   tile_layer;

  logic known_ptr;
  logic glyph_ptr;
  logic residual_ptr;
  logic subcodec_ptr;
  logic bars_ptr;
  logic decide_ptr;
  logic emit_ptr;

  // Decision
  logic        decide_ready;
  logic [16:0] decide_residual;
  logic [16:0] decide_bars;
  logic [16:0] decide_subcodec;
  logic        residual_smallest;
  logic        bars_smallest;
  logic        compare_valid;
  logic        compare_residual;
  logic        compare_bars;
  logic        compare_hit;
  logic [1:0]  decide_layer;
  logic        decide_release;
  logic        decide_glyph_hit;

  // Emission sequence
  emit_state_t emit_state;
  logic [1:0]  emit_layer;
  logic [15:0] message_bytes;
  logic [7:0]  sequence_number;
  logic        cache_reset_pending;
  logic        emit_begin;
  logic        emit_finish;
  logic [15:0] begin_layer_bytes;
  logic [15:0] begin_message_bytes;
  logic [7:0]  glyph_flags;
  logic [31:0] residual_field;
  logic [31:0] bars_field;
  logic [31:0] subcodec_field;
  logic        band_start;
  logic        band_results_done;
  logic        band_out_valid;
  logic [3:0]  band_out_count;
  logic [63:0] band_out_data;
  logic        band_out_last;
  logic        band_out_ready;

  // Chunk into the packer
  logic        chunk_valid;
  logic [3:0]  chunk_count;
  logic [63:0] chunk_data;
  logic        chunk_end;
  logic        chunk_ready;
  logic        chunk_accept;
  logic [63:0] chunk_masked;
  logic        held_valid;
  logic [3:0]  held_count;
  logic [63:0] held_data;
  logic        held_end;
  logic        held_take;

  // Byte packer
  logic [119:0] pack_bytes;
  logic [3:0]   pack_fill;
  logic         pack_flush;
  logic         pack_write;
  logic [3:0]   base_fill;
  logic [119:0] base_bytes;
  logic         flush_after;
  logic         pack_ready;
  logic [119:0] held_shifted;
  logic [119:0] merged_bytes;

  // Staging memory
  logic [9:0]       write_ptr;
  logic [9:0]       read_ptr;
  logic             fifo_empty;
  logic             fifo_full;
  logic             fifo_read;
  logic             read_pending;
  logic             read_bank;
  logic [1:0][63:0] bank_rdata;
  logic [63:0]      arrive_word;

  // Output stage
  logic [1:0][63:0] skid_data;
  logic [1:0]       skid_count;
  logic             skid_write;
  logic             skid_read;
  logic             skid_direct;
  logic [1:0]       output_words;
  logic             out_valid;
  logic             out_take;
  logic             out_load;
  logic [63:0]      load_word;
  logic             expect_descriptor;
  logic [15:0]      remaining_bytes;
  logic             data_last;
  logic [7:0]       data_keep;
  logic             message_sent;

  // Clock gate
  // The result pulses need no term of their own, since each is followed by a
  // cycle of emission or packing. A sent message is counted a cycle late, so
  // its flag keeps the clock for that cycle.
  assign clock_enable = reset
                     || (pix_valid && pix_beat.first)
                     || glyph_done
                     || residual_done
                     || subcodec_done
                     || bars_done
                     || cache_cleared
                     || decide_ready
                     || compare_valid
                     || tile_decided[emit_ptr]
                     || emit_state != EMIT_IDLE
                     || held_valid
                     || pack_fill != 4'd0
                     || pack_flush
                     || !fifo_empty
                     || read_pending
                     || skid_count != 2'd0
                     || out_valid
                     || message_sent;

  cce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Collect the tile results in tile order
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tile_known <= '0;
      glyph_ready <= '0;
      residual_ready <= '0;
      subcodec_ready <= '0;
      bars_ready <= '0;
      tile_decided <= '0;
      known_ptr <= 1'b0;
      glyph_ptr <= 1'b0;
      residual_ptr <= 1'b0;
      subcodec_ptr <= 1'b0;
      bars_ptr <= 1'b0;
      decide_ptr <= 1'b0;
    end else begin
      if (emit_finish) begin
        tile_known[emit_ptr] <= 1'b0;
        glyph_ready[emit_ptr] <= 1'b0;
        residual_ready[emit_ptr] <= 1'b0;
        subcodec_ready[emit_ptr] <= 1'b0;
        bars_ready[emit_ptr] <= 1'b0;
        tile_decided[emit_ptr] <= 1'b0;
      end
      if (pix_valid && pix_beat.first) begin
        tile_known[known_ptr] <= 1'b1;
        known_ptr <= !known_ptr;
      end
      if (glyph_done) begin
        glyph_ready[glyph_ptr] <= 1'b1;
        glyph_ptr <= !glyph_ptr;
      end
      if (residual_done) begin
        residual_ready[residual_ptr] <= 1'b1;
        residual_ptr <= !residual_ptr;
      end
      if (subcodec_done) begin
        subcodec_ready[subcodec_ptr] <= 1'b1;
        subcodec_ptr <= !subcodec_ptr;
      end
      if (bars_done) begin
        bars_ready[bars_ptr] <= 1'b1;
        bars_ptr <= !bars_ptr;
      end
      if (compare_valid) begin
        tile_decided[decide_ptr] <= 1'b1;
        decide_ptr <= !decide_ptr;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pix_valid && pix_beat.first) begin
      tile_buffer[known_ptr] <= pix_beat.buffer;
    end
    if (glyph_done) begin
      tile_eligible[glyph_ptr] <= glyph_eligible;
      tile_hit[glyph_ptr] <= glyph_hit;
      tile_glyph_slot[glyph_ptr] <= glyph_slot;
    end
    if (residual_done) begin
      tile_residual_bytes[residual_ptr] <= residual_bytes;
    end
    if (subcodec_done) begin
      tile_subcodec_bytes[subcodec_ptr] <= subcodec_bytes;
      tile_rlex[subcodec_ptr] <= subcodec_rlex;
      tile_colors[subcodec_ptr] <= subcodec_colors;
    end
    if (bars_done) begin
      tile_bars_bytes[bars_ptr] <= bars_bytes;
    end
    if (compare_valid) begin
      tile_layer[decide_ptr] <= decide_layer;
    end
  end

  // Compare the counts once every count of the tile is in
  assign decide_ready = tile_known[decide_ptr]
                     && glyph_ready[decide_ptr]
                     && residual_ready[decide_ptr]
                     && subcodec_ready[decide_ptr]
                     && bars_ready[decide_ptr]
                     && !tile_decided[decide_ptr]
                     && !compare_valid;
  assign decide_residual = tile_residual_bytes[decide_ptr];
  assign decide_bars = tile_bars_bytes[decide_ptr];
  assign decide_subcodec = tile_subcodec_bytes[decide_ptr];
  assign residual_smallest = decide_residual <= decide_bars && decide_residual <= decide_subcodec;
  assign bars_smallest = decide_bars <= decide_subcodec;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= decide_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decide_ready) begin
      compare_residual <= residual_smallest;
      compare_bars <= bars_smallest;
      compare_hit <= tile_hit[decide_ptr];
    end
  end

  // Choose the layer a cycle later
  always_comb begin
    if (compare_hit) begin
      decide_layer = LAYER_NONE;
    end else if (compare_residual) begin
      decide_layer = LAYER_RESIDUAL;
    end else if (compare_bars) begin
      decide_layer = LAYER_BANDS;
    end else begin
      decide_layer = LAYER_SUBCODEC;
    end
  end

  // Release the results at once when the bands are not sent
  assign decide_release = compare_valid && decide_layer != LAYER_BANDS;

  // Count glyph hits a cycle after the decision, to keep the adder off the decision path
  // Both counters are split in halves, each with its own short carry chain.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
      decide_commit <= 1'b0;
      decide_glyph_hit <= 1'b0;
      results_release <= 1'b0;
      glyph_hit_count <= 32'd0;
    end else begin
      decide_valid <= compare_valid;
      decide_commit <= compare_valid && decide_layer == LAYER_BANDS;
      decide_glyph_hit <= compare_valid && compare_hit;
      results_release <= decide_release || band_results_done;
      if (decide_glyph_hit) begin
        glyph_hit_count[15:0] <= glyph_hit_count[15:0] + 16'd1;
        glyph_hit_count[31:16] <= glyph_hit_count[31:16] + 16'(&glyph_hit_count[15:0]);
      end
    end
  end

  // Prepare the message of the next decided tile
  assign emit_begin = emit_state == EMIT_IDLE && tile_decided[emit_ptr];

  always_comb begin
    case (tile_layer[emit_ptr])
      LAYER_RESIDUAL: begin_layer_bytes = tile_residual_bytes[emit_ptr][15:0];
      LAYER_BANDS: begin_layer_bytes = tile_bars_bytes[emit_ptr][15:0];
      default: begin_layer_bytes = tile_subcodec_bytes[emit_ptr][15:0];
    endcase
  end

  always_comb begin
    if (tile_hit[emit_ptr]) begin
      begin_message_bytes = 16'd4;
    end else if (tile_eligible[emit_ptr]) begin
      begin_message_bytes = begin_layer_bytes + 16'd16;
    end else begin
      begin_message_bytes = begin_layer_bytes + 16'd14;
    end
  end

  // Build the header fields
  assign glyph_flags = {5'd0, cache_reset_pending, tile_hit[emit_ptr], tile_eligible[emit_ptr]};
  assign residual_field = emit_layer == LAYER_RESIDUAL ? {15'd0, tile_residual_bytes[emit_ptr]} : 32'd0;
  assign bars_field = emit_layer == LAYER_BANDS ? {15'd0, tile_bars_bytes[emit_ptr]} : 32'd0;
  assign subcodec_field = emit_layer == LAYER_SUBCODEC ? {15'd0, tile_subcodec_bytes[emit_ptr]} : 32'd0;

  // Select the chunk for the packer
  always_comb begin
    chunk_valid = 1'b0;
    chunk_count = 4'd8;
    chunk_data = '0;
    chunk_end = 1'b0;
    case (emit_state)
      EMIT_DESCRIPTOR: begin
        chunk_valid = 1'b1;
        chunk_data = {message_bytes,
                      8'(emit_desc.height_m1) + 8'd1,
                      8'(emit_desc.width_m1) + 8'd1,
                      4'd0, emit_desc.y,
                      4'd0, emit_desc.x};
      end
      EMIT_FLAGS: begin
        chunk_valid = 1'b1;
        chunk_count = tile_eligible[emit_ptr] ? 4'd4 : 4'd2;
        chunk_data = {32'd0, 4'd0, tile_glyph_slot[emit_ptr], sequence_number, glyph_flags};
        chunk_end = tile_hit[emit_ptr];
      end
      EMIT_COUNTS: begin
        chunk_valid = 1'b1;
        chunk_data = {bars_field, residual_field};
      end
      EMIT_SUBCODEC_COUNT: begin
        chunk_valid = 1'b1;
        chunk_count = 4'd4;
        chunk_data = {32'd0, subcodec_field};
      end
      EMIT_LAYER: begin
        case (emit_layer)
          LAYER_RESIDUAL: begin
            chunk_valid = residual_out_valid;
            chunk_count = residual_out_count;
            chunk_data = residual_out_data;
            chunk_end = residual_out_last;
          end
          LAYER_BANDS: begin
            chunk_valid = band_out_valid;
            chunk_count = band_out_count;
            chunk_data = band_out_data;
            chunk_end = band_out_last;
          end
          default: begin
            chunk_valid = subcodec_out_valid;
            chunk_count = subcodec_out_count;
            chunk_data = subcodec_out_data;
            chunk_end = subcodec_out_last;
          end
        endcase
      end
      default: begin
        chunk_valid = 1'b0;
      end
    endcase
  end

  assign chunk_ready = !held_valid || pack_ready;
  assign chunk_accept = chunk_valid && chunk_ready;
  assign emit_finish = chunk_accept && chunk_end;

  assign residual_out_ready = chunk_ready && emit_state == EMIT_LAYER && emit_layer == LAYER_RESIDUAL;
  assign subcodec_out_ready = chunk_ready && emit_state == EMIT_LAYER && emit_layer == LAYER_SUBCODEC;
  assign band_out_ready = chunk_ready && emit_state == EMIT_LAYER && emit_layer == LAYER_BANDS;

  // Hold the chunk for the packer, bytes beyond its count cleared
  // The register keeps the emitters' output muxes apart from the byte shifter.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      chunk_masked[8*lane +: 8] = 4'(lane) < chunk_count ? chunk_data[8*lane +: 8] : 8'd0;
    end
  end

  assign held_take = held_valid && pack_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (chunk_ready) begin
      held_valid <= chunk_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (chunk_accept) begin
      held_count <= chunk_count;
      held_data <= chunk_masked;
      held_end <= chunk_end;
    end
  end

  // Step through the message
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      emit_state <= EMIT_IDLE;
      emit_ptr <= 1'b0;
      emit_buffer <= 1'b0;
      emit_layer <= LAYER_NONE;
      sequence_number <= 8'd0;
      cache_reset_pending <= 1'b0;
      residual_start <= 1'b0;
      subcodec_start <= 1'b0;
      band_start <= 1'b0;
      emission_done <= 1'b0;
    end else begin
      residual_start <= emit_begin && tile_layer[emit_ptr] == LAYER_RESIDUAL;
      subcodec_start <= emit_begin && tile_layer[emit_ptr] == LAYER_SUBCODEC;
      band_start <= emit_begin && tile_layer[emit_ptr] == LAYER_BANDS;
      emission_done <= emit_finish;
      if (emit_begin) begin
        emit_state <= EMIT_DESCRIPTOR;
        emit_buffer <= tile_buffer[emit_ptr];
        emit_layer <= tile_layer[emit_ptr];
      end
      if (chunk_accept) begin
        case (emit_state)
          EMIT_DESCRIPTOR: begin
            emit_state <= EMIT_FLAGS;
          end
          EMIT_FLAGS: begin
            emit_state <= tile_hit[emit_ptr] ? EMIT_IDLE : EMIT_COUNTS;
            sequence_number <= sequence_number + 8'd1;
            cache_reset_pending <= 1'b0;
          end
          EMIT_COUNTS: begin
            emit_state <= EMIT_SUBCODEC_COUNT;
          end
          EMIT_SUBCODEC_COUNT: begin
            emit_state <= EMIT_LAYER;
          end
          default: begin
            emit_state <= chunk_end ? EMIT_IDLE : EMIT_LAYER;
          end
        endcase
      end
      if (emit_finish) begin
        emit_ptr <= !emit_ptr;
      end
      if (cache_cleared) begin
        cache_reset_pending <= 1'b1;
      end
    end
  end

  // Keep the descriptor in a register, since it fans out to every emitter
  always_ff @(posedge gated_clk) begin
    if (emit_begin) begin
      message_bytes <= begin_message_bytes;
      emit_desc <= buffer_desc[tile_buffer[emit_ptr]];
    end
  end

  assign emission_buffer = emit_buffer;
  assign subcodec_start_rlex = tile_rlex[emit_ptr];
  assign subcodec_start_colors = tile_colors[emit_ptr];

  // Band layer emitter
  cce_band_emitter u_band_emitter (
    .clk          (gated_clk),
    .reset        (reset),
    .start        (band_start),
    .emit_desc    (emit_desc),
    .background   (band_background[emit_buffer]),
    .result_addr  (result_addr),
    .result_data  (result_data),
    .results_done (band_results_done),
    .rd_req       (band_rd_req),
    .rd_banks     (band_rd_banks),
    .rd_addr      (band_rd_addr),
    .rd_data      (em_rd_data),
    .out_valid    (band_out_valid),
    .out_count    (band_out_count),
    .out_data     (band_out_data),
    .out_last     (band_out_last),
    .out_ready    (band_out_ready)
  );

  // Write out a full word, or the last partial word of a message
  assign pack_write = (pack_fill[3] || (pack_flush && pack_fill != 4'd0)) && !fifo_full;
  assign base_fill = !pack_write ? pack_fill : (pack_fill[3] ? {1'b0, pack_fill[2:0]} : 4'd0);
  assign base_bytes = pack_write ? {64'd0, pack_bytes[119:64]} : pack_bytes;
  assign flush_after = pack_flush && base_fill != 4'd0;
  assign pack_ready = !flush_after && !base_fill[3];

  // Place the chunk behind the bytes already held
  assign held_shifted = {56'd0, held_data} << {base_fill[2:0], 3'd0};

  always_comb begin
    for (int lane = 0; lane < 15; lane++) begin
      merged_bytes[8*lane +: 8] = 4'(lane) < base_fill ? base_bytes[8*lane +: 8] : held_shifted[8*lane +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pack_fill <= 4'd0;
      pack_flush <= 1'b0;
    end else begin
      pack_fill <= held_take ? base_fill + held_count : base_fill;
      pack_flush <= flush_after || (held_take && held_end);
    end
  end

  always_ff @(posedge gated_clk) begin
    pack_bytes <= held_take ? merged_bytes : base_bytes;
  end

  // Staging FIFO of 512 words, even words in bank 0
  // A write always gets its bank. A read to the same bank waits one cycle,
  // after which the two pointers alternate out of phase.
  assign fifo_empty = write_ptr == read_ptr;
  assign fifo_full = write_ptr[9] != read_ptr[9] && write_ptr[8:0] == read_ptr[8:0];
  assign output_words = 2'(out_valid) + skid_count + 2'(read_pending);
  assign fifo_read = !fifo_empty && output_words != 2'd3 && !(pack_write && write_ptr[0] == read_ptr[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_fifo_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = pack_write && write_ptr[0] == 1'(bank);
    assign bank_read = fifo_read && read_ptr[0] == 1'(bank);

    cce_sram_256x64 u_sram (
      .clk    (gated_clk),
      .enable (bank_write || bank_read),
      .write  (bank_write),
      .addr   (bank_write ? write_ptr[8:1] : read_ptr[8:1]),
      .wdata  (pack_bytes[63:0]),
      .rdata  (bank_rdata[bank])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_ptr <= 10'd0;
      read_ptr <= 10'd0;
      read_pending <= 1'b0;
    end else begin
      if (pack_write) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (fifo_read) begin
        read_ptr <= read_ptr + 10'd1;
      end
      read_pending <= fifo_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fifo_read) begin
      read_bank <= read_ptr[0];
    end
  end

  assign arrive_word = bank_rdata[read_bank];

  // Output register with a two-word skid
  // Reads are issued from registered occupancy only, so two words can still
  // arrive after the sink stops. An arriving word is always written at the
  // skid's write pointer, which keeps the sink's ready off the skid data.
  assign out_take = !out_valid || m_axis_enc_tready;
  assign out_load = out_take && (skid_count != 2'd0 || read_pending);
  assign skid_direct = out_take && skid_count == 2'd0;
  assign load_word = skid_count != 2'd0 ? skid_data[skid_read] : arrive_word;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(read_pending && !skid_direct) - 2'(out_take && skid_count != 2'd0);
      if (read_pending && !skid_direct) begin
        skid_write <= !skid_write;
      end
      if (out_take && skid_count != 2'd0) begin
        skid_read <= !skid_read;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      skid_data[skid_write] <= arrive_word;
    end
  end

  // Find message ends from the descriptor byte count
  assign data_last = remaining_bytes <= 16'd8;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      data_keep[lane] = !data_last || 4'(lane) < remaining_bytes[3:0];
    end
  end

  // Load the output register and count each message a cycle after its last beat
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      m_axis_enc_tkeep <= 8'd0;
      m_axis_enc_tlast <= 1'b0;
      expect_descriptor <= 1'b1;
      message_sent <= 1'b0;
      message_count <= 32'd0;
    end else begin
      if (out_take) begin
        out_valid <= out_load;
      end
      if (out_load) begin
        m_axis_enc_tkeep <= expect_descriptor ? 8'hFF : data_keep;
        m_axis_enc_tlast <= !expect_descriptor && data_last;
        expect_descriptor <= !expect_descriptor && data_last;
      end
      message_sent <= out_valid && m_axis_enc_tready && m_axis_enc_tlast;
      if (message_sent) begin
        message_count[15:0] <= message_count[15:0] + 16'd1;
        message_count[31:16] <= message_count[31:16] + 16'(&message_count[15:0]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      m_axis_enc_tdata <= load_word;
      remaining_bytes <= expect_descriptor ? load_word[63:48] : remaining_bytes - 16'd8;
    end
  end

  assign m_axis_enc_tvalid = out_valid && rst_sync_n;

  // Report an empty stream path
  assign stream_idle = tile_known == 2'b00
                    && emit_state == EMIT_IDLE
                    && !held_valid
                    && pack_fill == 4'd0
                    && !pack_flush
                    && fifo_empty
                    && !read_pending
                    && skid_count == 2'd0
                    && !out_valid;

  // Check the queues and chunks
  assert property (@(posedge gated_clk) reset || !glyph_done || !glyph_ready[glyph_ptr]);
  assert property (@(posedge gated_clk) reset || !residual_done || !residual_ready[residual_ptr]);
  assert property (@(posedge gated_clk) reset || !subcodec_done || !subcodec_ready[subcodec_ptr]);
  assert property (@(posedge gated_clk) reset || !bars_done || !bars_ready[bars_ptr]);
  assert property (@(posedge gated_clk) reset || !(pix_valid && pix_beat.first) || !tile_known[known_ptr]);
  assert property (@(posedge gated_clk) reset || !chunk_valid || (chunk_count != 4'd0 && chunk_count <= 4'd8));

endmodule
