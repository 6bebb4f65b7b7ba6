// ClearCodec tile encoder slice

module cce_slice
  import cce_pkg::*;
#(
  parameter int NUM_BAR_ENGINES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axil_aresetn,
  output logic        axil_aclk,

  input  logic [31:0] s_axis_pix_tdata,
  input  logic [35:0] s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,

  output logic [63:0] m_axis_enc_tdata,
  output logic [7:0]  m_axis_enc_tkeep,
  output logic        m_axis_enc_tlast,
  output logic        m_axis_enc_tvalid,
  input  logic        m_axis_enc_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N = NUM_BAR_ENGINES;

  // Clocks and resets
  logic axil_clk;
  logic core_reset;
  logic core_rst_sync_n;
  logic axil_reset;
  logic axil_rst_sync_n;
  logic axil_phase;

  cce_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axil_aresetn    (axil_aresetn),
    .scan_mode       (scan_mode),
    .axil_clk        (axil_clk),
    .axil_aclk       (axil_aclk),
    .core_reset      (core_reset),
    .core_rst_sync_n (core_rst_sync_n),
    .axil_reset      (axil_reset),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_phase      (axil_phase)
  );

  // Register port
  logic        cache_reset_write;
  logic        framing_clear_write;
  logic        cache_reset_busy;
  logic        framing_error;
  logic        slice_idle;
  logic [31:0] message_count;
  logic [31:0] glyph_hit_count;

  cce_axil_regs #(
    .NUM_BAR_ENGINES (N)
  ) u_axil_regs (
    .axil_clk            (axil_clk),
    .axil_reset          (axil_reset),
    .axil_rst_sync_n     (axil_rst_sync_n),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .cache_reset_write   (cache_reset_write),
    .framing_clear_write (framing_clear_write),
    .cache_reset_busy    (cache_reset_busy),
    .framing_error       (framing_error),
    .slice_idle          (slice_idle),
    .message_count       (message_count),
    .glyph_hit_count     (glyph_hit_count)
  );

  // Pixel input and tile writer
  logic              pix_valid;
  pixel_beat_t       pix_beat;
  logic              idx_valid;
  pixel_beat_t       idx_beat;
  logic [5:0]        idx_index;
  logic              wr_valid;
  logic              wr_buffer;
  logic [1:0]        wr_bank;
  logic [7:0]        wr_addr;
  logic [127:0]      wr_data;
  logic [1:0][6:0]   rows_written;
  tile_desc_t [1:0]  buffer_desc;
  logic [1:0][1:0][23:0] band_background;
  logic              emission_done;
  logic              emission_buffer;
  logic              clear_start;
  logic              glyph_clear_done;
  logic              bar_clear_done;
  logic              cache_cleared;
  logic              bars_idle;
  logic              stream_idle;

  cce_pixel_in u_pixel_in (
    .clk                 (core_clk),
    .reset               (core_reset),
    .rst_sync_n          (core_rst_sync_n),
    .s_axis_pix_tdata    (s_axis_pix_tdata),
    .s_axis_pix_tuser    (s_axis_pix_tuser),
    .s_axis_pix_tlast    (s_axis_pix_tlast),
    .s_axis_pix_tvalid   (s_axis_pix_tvalid),
    .s_axis_pix_tready   (s_axis_pix_tready),
    .pix_valid           (pix_valid),
    .pix_beat            (pix_beat),
    .idx_valid           (idx_valid),
    .idx_beat            (idx_beat),
    .idx_index           (idx_index),
    .wr_valid            (wr_valid),
    .wr_buffer           (wr_buffer),
    .wr_bank             (wr_bank),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .rows_written        (rows_written),
    .buffer_desc         (buffer_desc),
    .band_background     (band_background),
    .emission_done       (emission_done),
    .emission_buffer     (emission_buffer),
    .axil_phase          (axil_phase),
    .cache_reset_write   (cache_reset_write),
    .framing_clear_write (framing_clear_write),
    .cache_reset_busy    (cache_reset_busy),
    .framing_error       (framing_error),
    .clear_start         (clear_start),
    .glyph_clear_done    (glyph_clear_done),
    .bar_clear_done      (bar_clear_done),
    .cache_cleared       (cache_cleared),
    .bars_idle           (bars_idle),
    .stream_idle         (stream_idle),
    .slice_idle          (slice_idle)
  );

  // Tile buffers
  logic [N-1:0]          eng_rd_req;
  logic [N-1:0]          eng_rd_buffer;
  logic [N-1:0][1:0]     eng_rd_bank;
  logic [N-1:0][7:0]     eng_rd_addr;
  logic [N-1:0]          eng_rd_grant;
  logic [N-1:0][127:0]   eng_rd_data;
  logic                  em_rd_req;
  logic                  em_rd_buffer;
  logic [3:0]            em_rd_banks;
  logic [3:0][7:0]       em_rd_addr;
  logic [3:0][127:0]     em_rd_data;

  cce_tile_buffer #(
    .NUM_READERS (N)
  ) u_tile_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .wr_valid      (wr_valid),
    .wr_buffer     (wr_buffer),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_req        (eng_rd_req),
    .rd_buffer     (eng_rd_buffer),
    .rd_bank       (eng_rd_bank),
    .rd_addr       (eng_rd_addr),
    .rd_grant      (eng_rd_grant),
    .rd_data       (eng_rd_data),
    .em_req        (em_rd_req),
    .em_buffer     (em_rd_buffer),
    .em_banks      (em_rd_banks),
    .em_addr       (em_rd_addr),
    .em_data       (em_rd_data)
  );

  // Glyph matcher and index
  logic        glyph_lookup_valid;
  logic [9:0]  glyph_lookup_set;
  logic [30:0] glyph_lookup_tag;
  logic        glyph_answer_valid;
  logic        glyph_answer_hit;
  logic [1:0]  glyph_answer_way;
  logic        glyph_done;
  logic        glyph_eligible;
  logic        glyph_hit;
  logic [11:0] glyph_slot;

  cce_glyph_matcher u_glyph_matcher (
    .clk                (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .pix_valid          (pix_valid),
    .pix_beat           (pix_beat),
    .lookup_valid       (glyph_lookup_valid),
    .lookup_set         (glyph_lookup_set),
    .lookup_tag         (glyph_lookup_tag),
    .answer_valid       (glyph_answer_valid),
    .answer_hit         (glyph_answer_hit),
    .answer_way         (glyph_answer_way),
    .glyph_done         (glyph_done),
    .glyph_eligible     (glyph_eligible),
    .glyph_hit          (glyph_hit),
    .glyph_slot         (glyph_slot)
  );

  cce_glyph_index u_glyph_index (
    .clk          (core_clk),
    .reset        (core_reset),
    .lookup_valid (glyph_lookup_valid),
    .lookup_set   (glyph_lookup_set),
    .lookup_tag   (glyph_lookup_tag),
    .answer_valid (glyph_answer_valid),
    .answer_hit   (glyph_answer_hit),
    .answer_way   (glyph_answer_way),
    .clear_start  (clear_start),
    .clear_done   (glyph_clear_done)
  );

  // Residual coder
  logic        residual_done;
  logic [16:0] residual_bytes;
  logic        residual_start;
  logic        residual_rd_req;
  logic [1:0]  residual_rd_bank;
  logic [7:0]  residual_rd_addr;
  logic        residual_out_valid;
  logic [3:0]  residual_out_count;
  logic [63:0] residual_out_data;
  logic        residual_out_last;
  logic        residual_out_ready;

  // Subcodec coder
  logic        subcodec_done;
  logic [16:0] subcodec_bytes;
  logic        subcodec_rlex;
  logic [6:0]  subcodec_colors;
  logic        subcodec_start;
  logic        subcodec_start_rlex;
  logic [6:0]  subcodec_start_colors;
  logic        subcodec_rd_req;
  logic [1:0]  subcodec_rd_bank;
  logic [7:0]  subcodec_rd_addr;
  logic        subcodec_out_valid;
  logic [3:0]  subcodec_out_count;
  logic [63:0] subcodec_out_data;
  logic        subcodec_out_last;
  logic        subcodec_out_ready;

  // Emission read selection
  logic        emit_buffer;
  tile_desc_t  emit_desc;
  logic        band_rd_req;
  logic [3:0]  band_rd_banks;
  logic [3:0][7:0] band_rd_addr;

  cce_residual_coder u_residual_coder (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .pix_valid    (pix_valid),
    .pix_beat     (pix_beat),
    .count_done   (residual_done),
    .count_bytes  (residual_bytes),
    .start        (residual_start),
    .emit_desc    (emit_desc),
    .rd_req       (residual_rd_req),
    .rd_bank      (residual_rd_bank),
    .rd_addr      (residual_rd_addr),
    .rd_data      (em_rd_data),
    .out_valid    (residual_out_valid),
    .out_count    (residual_out_count),
    .out_data     (residual_out_data),
    .out_last     (residual_out_last),
    .out_ready    (residual_out_ready)
  );

  cce_subcodec_coder u_subcodec_coder (
    .clk           (core_clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .pix_valid     (pix_valid),
    .pix_beat      (pix_beat),
    .idx_valid     (idx_valid),
    .idx_beat      (idx_beat),
    .idx_index     (idx_index),
    .count_done    (subcodec_done),
    .count_bytes   (subcodec_bytes),
    .count_rlex    (subcodec_rlex),
    .count_colors  (subcodec_colors),
    .start         (subcodec_start),
    .start_rlex    (subcodec_start_rlex),
    .start_colors  (subcodec_start_colors),
    .emit_buffer   (emit_buffer),
    .emit_desc     (emit_desc),
    .rd_req        (subcodec_rd_req),
    .rd_bank       (subcodec_rd_bank),
    .rd_addr       (subcodec_rd_addr),
    .rd_data       (em_rd_data),
    .out_valid     (subcodec_out_valid),
    .out_count     (subcodec_out_count),
    .out_data      (subcodec_out_data),
    .out_last      (subcodec_out_last),
    .out_ready     (subcodec_out_ready)
  );

  // Bar engines
  logic [N-1:0]          job_valid;
  bar_job_t [N-1:0]      job;
  logic [N-1:0]          job_ready;
  logic [N-1:0]          lookup_valid;
  bar_lookup_t [N-1:0]   lookup;
  logic [N-1:0]          lookup_ready;

  for (genvar engine = 0; engine < N; engine++) begin : g_engine
    cce_bar_engine u_bar_engine (
      .clk          (core_clk),
      .reset        (core_reset),
      .test_enable  (scan_en),
      .job_valid    (job_valid[engine]),
      .job          (job[engine]),
      .job_ready    (job_ready[engine]),
      .rd_req       (eng_rd_req[engine]),
      .rd_buffer    (eng_rd_buffer[engine]),
      .rd_bank      (eng_rd_bank[engine]),
      .rd_addr      (eng_rd_addr[engine]),
      .rd_grant     (eng_rd_grant[engine]),
      .rd_data      (eng_rd_data[engine]),
      .lookup_valid (lookup_valid[engine]),
      .lookup       (lookup[engine]),
      .lookup_ready (lookup_ready[engine])
    );
  end

  // Bar and short-bar index
  logic              bars_done;
  logic [16:0]       bars_bytes;
  logic              decide_valid;
  logic              decide_commit;
  logic              results_release;
  logic [6:0]        result_addr;
  bar_result_t       result_data;

  cce_bar_index #(
    .NUM_BAR_ENGINES (N)
  ) u_bar_index (
    .clk             (core_clk),
    .reset           (core_reset),
    .rows_written    (rows_written),
    .buffer_desc     (buffer_desc),
    .band_background (band_background),
    .pix_valid       (pix_valid),
    .pix_beat        (pix_beat),
    .job_valid       (job_valid),
    .job             (job),
    .job_ready       (job_ready),
    .lookup_valid    (lookup_valid),
    .lookup          (lookup),
    .lookup_ready    (lookup_ready),
    .bars_done       (bars_done),
    .bars_bytes      (bars_bytes),
    .decide_valid    (decide_valid),
    .decide_commit   (decide_commit),
    .results_release (results_release),
    .result_addr     (result_addr),
    .result_data     (result_data),
    .clear_start     (clear_start),
    .clear_done      (bar_clear_done),
    .bars_idle       (bars_idle)
  );

  // Message assembly and output
  cce_stream_packer u_stream_packer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .rst_sync_n          (core_rst_sync_n),
    .test_enable         (scan_en),
    .buffer_desc         (buffer_desc),
    .band_background     (band_background),
    .pix_valid           (pix_valid),
    .pix_beat            (pix_beat),
    .glyph_done          (glyph_done),
    .glyph_eligible      (glyph_eligible),
    .glyph_hit           (glyph_hit),
    .glyph_slot          (glyph_slot),
    .residual_done       (residual_done),
    .residual_bytes      (residual_bytes),
    .subcodec_done       (subcodec_done),
    .subcodec_bytes      (subcodec_bytes),
    .subcodec_rlex       (subcodec_rlex),
    .subcodec_colors     (subcodec_colors),
    .bars_done           (bars_done),
    .bars_bytes          (bars_bytes),
    .decide_valid        (decide_valid),
    .decide_commit       (decide_commit),
    .results_release     (results_release),
    .result_addr         (result_addr),
    .result_data         (result_data),
    .emit_buffer         (emit_buffer),
    .emit_desc           (emit_desc),
    .residual_start      (residual_start),
    .residual_out_valid  (residual_out_valid),
    .residual_out_count  (residual_out_count),
    .residual_out_data   (residual_out_data),
    .residual_out_last   (residual_out_last),
    .residual_out_ready  (residual_out_ready),
    .subcodec_start      (subcodec_start),
    .subcodec_start_rlex (subcodec_start_rlex),
    .subcodec_start_colors (subcodec_start_colors),
    .subcodec_out_valid  (subcodec_out_valid),
    .subcodec_out_count  (subcodec_out_count),
    .subcodec_out_data   (subcodec_out_data),
    .subcodec_out_last   (subcodec_out_last),
    .subcodec_out_ready  (subcodec_out_ready),
    .band_rd_req         (band_rd_req),
    .band_rd_banks       (band_rd_banks),
    .band_rd_addr        (band_rd_addr),
    .em_rd_data          (em_rd_data),
    .emission_done       (emission_done),
    .emission_buffer     (emission_buffer),
    .cache_cleared       (cache_cleared),
    .stream_idle         (stream_idle),
    .message_count       (message_count),
    .glyph_hit_count     (glyph_hit_count),
    .m_axis_enc_tdata    (m_axis_enc_tdata),
    .m_axis_enc_tkeep    (m_axis_enc_tkeep),
    .m_axis_enc_tlast    (m_axis_enc_tlast),
    .m_axis_enc_tvalid   (m_axis_enc_tvalid),
    .m_axis_enc_tready   (m_axis_enc_tready)
  );

  // Emission reads of the tile buffer
  always_comb begin
    em_rd_req = residual_rd_req | subcodec_rd_req | band_rd_req;
    em_rd_buffer = emit_buffer;
    em_rd_banks = band_rd_banks;
    em_rd_addr = band_rd_addr;
    if (residual_rd_req) begin
      em_rd_banks = 4'b0001 << residual_rd_bank;
      em_rd_addr = {4{residual_rd_addr}};
    end
    if (subcodec_rd_req) begin
      em_rd_banks = 4'b0001 << subcodec_rd_bank;
      em_rd_addr = {4{subcodec_rd_addr}};
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
