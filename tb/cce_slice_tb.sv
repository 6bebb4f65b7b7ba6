// Top-level testbench of cce_slice
`timescale 1ns/1ps

module cce_slice_tb #(
  parameter int NUM_BAR_ENGINES = 6
);

  // Case storage
  localparam int PIX_DEPTH = 1 << 21;
  localparam int ENC_DEPTH = 1 << 20;
  localparam int TILE_DEPTH = 1 << 15;
  localparam int MAX_CASES = 4;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_MESSAGE_COUNT = 12'h010;
  localparam logic [11:0] REG_GLYPH_HIT_COUNT = 12'h014;
  localparam logic [11:0] REG_SCRATCH = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4343_4501;
  localparam logic [31:0] CONFIG_VALUE = {16'h0, 8'd32, 4'h0, 4'(NUM_BAR_ENGINES)};
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam logic [31:0] STATUS_FRAMING_ERROR = 32'h0000_0001;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Reset lengths and limits in core cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 16;
  // The power-on reset falls half a cycle before the first edge, so 21 edges give at least 20 whole cycles
  localparam int POWER_ON_RESET_CYCLES = 21;
  // At power-up axil_aresetn stays low 19 cycles after core_rst_n, and axil_aclk is known from the fourth edge
  localparam int POWER_ON_AXIL_EXTRA_CYCLES = 19;
  localparam int POWER_ON_UNKNOWN_CLOCK_EDGES = 3;
  localparam int INDEX_CLEAR_CYCLES = 256;
  localparam int LAST_BEAT_HOLD_CYCLES = 600;
  localparam int AXIL_EDGES_IN_RESET = 8;
  localparam int DIVIDER_STOP_EDGES = 3;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ANALYSIS_RESETS = 64;
  localparam int LATENCY_LIMIT = 8192;
  // Raw 64x64 tile into an idle slice with six engines, full rate, sink ready
  localparam int RAW_IDLE_LATENCY = 6008;
  localparam int SCAN_SHIFT_CYCLES = 400;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic axil_aresetn = 1'b1;
  wire axil_aclk;

  logic [31:0] s_axis_pix_tdata = '0;
  logic [35:0] s_axis_pix_tuser = '0;
  logic s_axis_pix_tlast = 1'b0;
  logic s_axis_pix_tvalid = 1'b0;
  wire s_axis_pix_tready;

  wire [63:0] m_axis_enc_tdata;
  wire [7:0] m_axis_enc_tkeep;
  wire m_axis_enc_tlast;
  wire m_axis_enc_tvalid;
  logic m_axis_enc_tready = 1'b0;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cce_slice dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axil_aresetn      (axil_aresetn),
    .axil_aclk         (axil_aclk),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_enc_tdata  (m_axis_enc_tdata),
    .m_axis_enc_tkeep  (m_axis_enc_tkeep),
    .m_axis_enc_tlast  (m_axis_enc_tlast),
    .m_axis_enc_tvalid (m_axis_enc_tvalid),
    .m_axis_enc_tready (m_axis_enc_tready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 0.9376;
  int cycle_limit = 50_000_000;

  // Assert both resets 1 ps after time 0, so that asynchronous resets see a falling edge
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
  end

  // Core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // Failure report
  task automatic bench_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Random streams of the core side and the sequencer
  logic [31:0] core_random_state = 32'h1;
  logic [31:0] sequence_random_state = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int core_random(input int range);
    core_random_state = next_random(core_random_state);
    return int'(core_random_state % range);
  endfunction

  function automatic logic [31:0] core_random_word();
    core_random_state = next_random(core_random_state);
    return core_random_state;
  endfunction

  function automatic int sequence_random(input int range);
    sequence_random_state = next_random(sequence_random_state);
    return int'(sequence_random_state % range);
  endfunction

  function automatic string text_if(input bit condition, input string text);
    if (condition) begin
      return text;
    end
    return "";
  endfunction

  function automatic logic [63:0] keep_mask(input logic [7:0] keep);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i * 8 +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  function automatic logic [31:0] apply_strobes(input logic [31:0] old_value, input logic [31:0] new_value,
                                                input logic [3:0] strobes);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      value[i * 8 +: 8] = strobes[i] ? new_value[i * 8 +: 8] : old_value[i * 8 +: 8];
    end
    return value;
  endfunction

  // Case tables
  logic [71:0] pix_mem [PIX_DEPTH];
  logic [79:0] enc_mem [ENC_DEPTH];
  logic [127:0] tile_mem [TILE_DEPTH];
  bit tile_glyph_hit [TILE_DEPTH];

  string case_names [MAX_CASES];
  int case_pix_base [MAX_CASES];
  int case_pix_lines [MAX_CASES];
  int case_enc_base [MAX_CASES];
  int case_enc_lines [MAX_CASES];
  int case_tile_base [MAX_CASES];
  int case_tiles [MAX_CASES];
  int case_glyph_hits [MAX_CASES];
  bit case_framing_error [MAX_CASES];
  int cases_loaded = 0;
  int pix_used = 0;
  int enc_used = 0;
  int tile_used = 0;

  function automatic int tile_first_pixel(input int case_index, input int tile);
    return int'(tile_mem[case_tile_base[case_index] + tile][127:96]);
  endfunction

  function automatic int tile_pixels(input int case_index, input int tile);
    return int'(tile_mem[case_tile_base[case_index] + tile][95:64]);
  endfunction

  function automatic int tile_first_beat(input int case_index, input int tile);
    return int'(tile_mem[case_tile_base[case_index] + tile][63:32]);
  endfunction

  function automatic int tile_beats(input int case_index, input int tile);
    return int'(tile_mem[case_tile_base[case_index] + tile][31:0]);
  endfunction

  task automatic load_case(input string name, output int index);
    string path;
    int count;
    int pixel_sum;
    int beat_sum;
    int first;
    int lines;
    int width;
    int height;
    logic [71:0] pixel;
    logic [79:0] descriptor;
    logic [79:0] beat;
    if (cases_loaded == MAX_CASES) begin
      bench_fail("too many cases in one run");
    end
    index = cases_loaded;
    case_names[index] = name;

    // Read the pixel beats
    path = {case_dir, "/", name, ".pix.hex"};
    pix_mem[pix_used] = '1;
    $readmemh(path, pix_mem, pix_used);
    if (pix_mem[pix_used] === '1 || $isunknown(pix_mem[pix_used])) begin
      bench_fail($sformatf("cannot read %s", path));
    end
    count = int'(pix_mem[pix_used]);
    if (pix_used + 1 + count > PIX_DEPTH) begin
      bench_fail($sformatf("%s holds %0d lines, more than the bench stores", path, count));
    end
    case_pix_base[index] = pix_used + 1;
    case_pix_lines[index] = count;
    pix_used = pix_used + 1 + count;

    // Read the expected beats
    path = {case_dir, "/", name, ".enc.hex"};
    enc_mem[enc_used] = '1;
    $readmemh(path, enc_mem, enc_used);
    if (enc_mem[enc_used] === '1 || $isunknown(enc_mem[enc_used])) begin
      bench_fail($sformatf("cannot read %s", path));
    end
    count = int'(enc_mem[enc_used]);
    if (enc_used + 1 + count > ENC_DEPTH) begin
      bench_fail($sformatf("%s holds %0d lines, more than the bench stores", path, count));
    end
    case_enc_base[index] = enc_used + 1;
    case_enc_lines[index] = count;
    enc_used = enc_used + 1 + count;

    // Read the tile table
    path = {case_dir, "/", name, ".tile.hex"};
    tile_mem[tile_used] = '1;
    $readmemh(path, tile_mem, tile_used);
    if (tile_mem[tile_used] === '1 || $isunknown(tile_mem[tile_used])) begin
      bench_fail($sformatf("cannot read %s", path));
    end
    count = int'(tile_mem[tile_used]);
    if (count < 1 || tile_used + 1 + count > TILE_DEPTH) begin
      bench_fail($sformatf("%s holds %0d tiles, outside what the bench stores", path, count));
    end
    case_tile_base[index] = tile_used + 1;
    case_tiles[index] = count;
    tile_used = tile_used + 1 + count;

    // Check the three files against each other
    pixel_sum = 0;
    beat_sum = 0;
    case_glyph_hits[index] = 0;
    case_framing_error[index] = 1'b0;
    for (int tile = 0; tile < case_tiles[index]; tile++) begin
      first = tile_first_pixel(index, tile);
      lines = tile_pixels(index, tile);
      pixel = pix_mem[case_pix_base[index] + first];
      width = int'(pixel[61:56]) + 1;
      height = int'(pixel[67:62]) + 1;
      if (first != pixel_sum || lines != width * height) begin
        bench_fail($sformatf("%s tile %0d: pixel lines %0d+%0d do not match a %0dx%0d tile at line %0d",
                             name, tile, first, lines, width, height, pixel_sum));
      end
      for (int line = first; line < first + lines; line++) begin
        if (pix_mem[case_pix_base[index] + line][68] != (line == first + lines - 1)) begin
          case_framing_error[index] = 1'b1;
        end
      end
      if (tile_first_beat(index, tile) != beat_sum || tile_beats(index, tile) < 2) begin
        bench_fail($sformatf("%s tile %0d: beat lines %0d+%0d do not follow line %0d", name, tile,
                             tile_first_beat(index, tile), tile_beats(index, tile), beat_sum));
      end
      descriptor = enc_mem[case_enc_base[index] + beat_sum];
      if (descriptor[39:32] != 8'(width) || descriptor[47:40] != 8'(height)
          || descriptor[15:0] != {4'b0, pixel[43:32]} || descriptor[31:16] != {4'b0, pixel[55:44]}) begin
        bench_fail($sformatf("%s tile %0d: descriptor %h does not match tuser %h", name, tile,
                             descriptor[63:0], pixel[67:32]));
      end
      for (int line = beat_sum; line < beat_sum + tile_beats(index, tile); line++) begin
        beat = enc_mem[case_enc_base[index] + line];
        if (beat[72] != (line == beat_sum + tile_beats(index, tile) - 1)) begin
          bench_fail($sformatf("%s tile %0d: tlast misplaced at beat line %0d", name, tile, line));
        end
      end
      beat = enc_mem[case_enc_base[index] + beat_sum + 1];
      tile_glyph_hit[case_tile_base[index] + tile] = beat[1];
      if (beat[1]) begin
        case_glyph_hits[index]++;
      end
      pixel_sum += lines;
      beat_sum += tile_beats(index, tile);
    end
    if (pixel_sum != case_pix_lines[index] || beat_sum != case_enc_lines[index]) begin
      bench_fail($sformatf("%s: tiles cover %0d pixels and %0d beats, files hold %0d and %0d", name, pixel_sum,
                           beat_sum, case_pix_lines[index], case_enc_lines[index]));
    end
    cases_loaded++;
    $display("case %s: %0d tiles, %0d pixels, %0d beats, %0d glyph hits, framing errors %0d", name, case_tiles[index],
             case_pix_lines[index], case_enc_lines[index], case_glyph_hits[index], case_framing_error[index]);
  endtask

  // Core-side state, written at core_clk rising edges
  int cycle = 0;
  int progress_count = 0;
  int seen_progress_count = 0;
  int seen_axil_handshakes = 0;
  int last_progress_cycle = 0;

  int pix_case = -1;
  int pix_line = 0;
  int pix_tile = 0;
  bit pix_in_tile = 1'b0;
  int pix_hold_tile = -1;
  int pix_gap_percent = 0;
  int pix_gap_max = 1;
  int pix_gap_left = 0;
  bit pix_scramble_tuser = 1'b0;
  int tlast_flip_line [2] = '{-1, -1};

  int out_case = -1;
  int out_line = 0;
  int out_tile = 0;
  int out_ready_percent = 100;
  int out_stall_per_mille = 0;
  int out_stall_max = 1;
  int out_stall_left = 0;
  int out_hold_tile = -1;
  int out_hold_line = -1;
  bit out_hold_for_next = 1'b0;
  int progress_step = 1;

  // Tiles and messages since the last core reset
  int tiles_started = 0;
  int tiles_received = 0;
  int messages_done = 0;
  int glyph_hits_done = 0;
  int tile_start_cycle [TILE_DEPTH];
  int tile_receive_cycle [TILE_DEPTH];
  int message_done_cycle [TILE_DEPTH];
  bit message_glyph_hit [TILE_DEPTH];
  int message_latency [TILE_DEPTH];

  int latency_max = -1;
  int latency_max_tile = -1;
  int total_tiles_sent = 0;
  int total_messages = 0;

  // Reset control
  int core_reset_request = 0;
  int axil_reset_request = 0;
  int core_reset_left = POWER_ON_RESET_CYCLES;
  int axil_reset_left = POWER_ON_RESET_CYCLES + POWER_ON_AXIL_EXTRA_CYCLES;
  int restart_case = -1;
  int core_release_cycle = -1;
  int power_on_release_cycle = -1;
  int core_assert_cycle = -1;
  int core_resets = 0;
  int axil_resets = 0;
  bit reset_hit_tile = 1'b0;
  bit reset_hit_message = 1'b0;
  int axil_edges_at_core_assert = 0;
  bit core_fall_anywhere = 1'b0;
  logic [31:0] reset_offset_state = 32'h1;
  int core_fall_offset_ps = 0;
  realtime core_fall_time = -1.0;
  int core_falls_in_pulse = 0;
  int axil_edges_in_reset = 0;
  bit axil_release_check = 1'b0;

  // Previous edge
  bit previous_enc_stalled = 1'b0;
  logic [63:0] previous_enc_tdata;
  logic [7:0] previous_enc_tkeep;
  logic previous_enc_tlast;
  bit previous_core_high = 1'b0;
  int axil_edges_one_ago = 0;
  int axil_edges_two_ago = 0;

  // Register port monitor state, written at axil_aclk rising edges
  int axil_edges = 0;
  int axil_unknown_edges = 0;
  int axil_handshakes = 0;
  int axil_ar_handshakes = 0;
  int axil_r_handshakes = 0;

  task automatic report_progress();
    $display("cycle %0d: %s tiles sent %0d/%0d, messages checked %0d/%0d", cycle, case_names[out_case], pix_tile,
             case_tiles[out_case], out_tile, case_tiles[out_case]);
  endtask

  task automatic check_gating();
    if (core_rst_n !== 1'b1) begin
      if (s_axis_pix_tready !== 1'b0) begin
        bench_fail($sformatf("cycle %0d: s_axis_pix_tready is %b while core_rst_n is low", cycle, s_axis_pix_tready));
      end
      if (m_axis_enc_tvalid !== 1'b0) begin
        bench_fail($sformatf("cycle %0d: m_axis_enc_tvalid is %b while core_rst_n is low", cycle, m_axis_enc_tvalid));
      end
    end
    if (axil_aresetn !== 1'b1) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        bench_fail($sformatf("cycle %0d: awready wready arready bvalid rvalid are %b while axil_aresetn is low",
                             cycle, {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
      end
    end
  endtask

  task automatic check_divider();
    int divided_edges;
    // In test mode the divider gate is held open, so axil_aclk follows core_clk
    divided_edges = scan_mode === 1'b1 ? 2 : 1;
    if (core_rst_n === 1'b1 && core_reset_left == 0 && core_release_cycle >= 0 && cycle - core_release_cycle >= 12) begin
      if (axil_edges - axil_edges_two_ago != divided_edges) begin
        bench_fail($sformatf("cycle %0d: axil_aclk gave %0d rising edges in two core cycles, not %0d", cycle,
                             axil_edges - axil_edges_two_ago, divided_edges));
      end
    end
    if (core_rst_n !== 1'b1 && axil_aresetn === 1'b1 && axil_reset_left == 0) begin
      if (axil_edges - axil_edges_at_core_assert > DIVIDER_STOP_EDGES) begin
        bench_fail($sformatf("cycle %0d: axil_aclk still runs %0d cycles into a core reset", cycle,
                             cycle - core_assert_cycle));
      end
    end
  endtask

  task automatic check_stream_rules();
    if (core_rst_n !== 1'b1) begin
      return;
    end
    if ($isunknown(s_axis_pix_tready) || $isunknown(m_axis_enc_tvalid)) begin
      bench_fail($sformatf("cycle %0d: s_axis_pix_tready %b or m_axis_enc_tvalid %b is unknown", cycle,
                           s_axis_pix_tready, m_axis_enc_tvalid));
    end
    if (pix_in_tile && s_axis_pix_tready !== 1'b1) begin
      bench_fail($sformatf("cycle %0d: s_axis_pix_tready fell in the middle of %s tile %0d", cycle,
                           case_names[pix_case], pix_tile));
    end
    if (core_release_cycle >= 0 && cycle - core_release_cycle < INDEX_CLEAR_CYCLES && s_axis_pix_tready === 1'b1) begin
      bench_fail($sformatf("cycle %0d: s_axis_pix_tready rose %0d cycles after the core reset, before the index clear",
                           cycle, cycle - core_release_cycle));
    end
    if (previous_enc_stalled && previous_core_high) begin
      if (m_axis_enc_tvalid !== 1'b1) begin
        bench_fail($sformatf("cycle %0d: m_axis_enc_tvalid fell without a handshake", cycle));
      end
      if (m_axis_enc_tdata !== previous_enc_tdata || m_axis_enc_tkeep !== previous_enc_tkeep
          || m_axis_enc_tlast !== previous_enc_tlast) begin
        bench_fail($sformatf("cycle %0d: beat changed while stalled, %h %h %b became %h %h %b", cycle,
                             previous_enc_tdata, previous_enc_tkeep, previous_enc_tlast, m_axis_enc_tdata, m_axis_enc_tkeep,
                             m_axis_enc_tlast));
      end
    end
  endtask

  task automatic accept_pixel();
    int first;
    int count;
    if (pix_case < 0) begin
      bench_fail($sformatf("cycle %0d: pixel accepted while the bench sent none", cycle));
    end
    first = tile_first_pixel(pix_case, pix_tile);
    count = tile_pixels(pix_case, pix_tile);
    if (pix_line == first) begin
      tile_start_cycle[tiles_started] = cycle;
      tiles_started++;
      pix_in_tile = 1'b1;
    end
    if (pix_line == first + count - 1) begin
      tile_receive_cycle[tiles_received] = cycle;
      tiles_received++;
      pix_in_tile = 1'b0;
      pix_tile++;
      total_tiles_sent++;
    end
    pix_line++;
    if (pix_gap_percent > 0 && core_random(100) < pix_gap_percent) begin
      pix_gap_left = 1 + core_random(pix_gap_max);
    end
    progress_count++;
  endtask

  task automatic accept_beat();
    logic [79:0] expected;
    logic [63:0] mask;
    int first_beat;
    int beats;
    int latency;
    if (out_case < 0 || out_tile >= case_tiles[out_case]) begin
      bench_fail($sformatf("cycle %0d: unexpected beat %h tkeep %h tlast %b", cycle, m_axis_enc_tdata,
                           m_axis_enc_tkeep, m_axis_enc_tlast));
    end
    first_beat = tile_first_beat(out_case, out_tile);
    beats = tile_beats(out_case, out_tile);
    expected = enc_mem[case_enc_base[out_case] + out_line];
    mask = keep_mask(expected[71:64]);
    if (m_axis_enc_tkeep !== expected[71:64] || m_axis_enc_tlast !== expected[72]
        || (m_axis_enc_tdata & mask) !== (expected[63:0] & mask)) begin
      bench_fail($sformatf("cycle %0d: %s tile %0d beat %0d of %0d: expected tdata %h tkeep %h tlast %b, got tdata %h tkeep %h tlast %b",
                           cycle, case_names[out_case], out_tile, out_line - first_beat, beats, expected[63:0],
                           expected[71:64], expected[72], m_axis_enc_tdata, m_axis_enc_tkeep, m_axis_enc_tlast));
    end
    if (out_line == first_beat + beats - 1) begin
      if (messages_done >= tiles_received) begin
        bench_fail($sformatf("cycle %0d: %s message %0d ended before its tile was received", cycle,
                             case_names[out_case], out_tile));
      end
      latency = cycle - tile_start_cycle[messages_done];
      if (latency > latency_max) begin
        latency_max = latency;
        latency_max_tile = out_tile;
      end
      message_done_cycle[messages_done] = cycle;
      message_latency[messages_done] = latency;
      message_glyph_hit[messages_done] = tile_glyph_hit[case_tile_base[out_case] + out_tile];
      if (message_glyph_hit[messages_done]) begin
        glyph_hits_done++;
      end
      messages_done++;
      out_tile++;
      total_messages++;
      if (out_tile % progress_step == 0 || out_tile == case_tiles[out_case]) begin
        report_progress();
      end
    end
    out_line++;
    progress_count++;
  endtask

  task automatic assert_core_reset();
    core_assert_cycle = cycle;
    core_resets++;
    reset_hit_tile = pix_in_tile;
    reset_hit_message = out_case >= 0 && out_tile < case_tiles[out_case]
                        && out_line > tile_first_beat(out_case, out_tile);
    axil_edges_at_core_assert = axil_edges;
    if (reset_hit_tile && reset_hit_message) begin
      $display("cycle %0d: core reset for %0d cycles, %s tile %0d at pixel %0d of %0d, message %0d at beat %0d of %0d",
               cycle, core_reset_left, case_names[pix_case], pix_tile, pix_line - tile_first_pixel(pix_case, pix_tile),
               tile_pixels(pix_case, pix_tile), out_tile, out_line - tile_first_beat(out_case, out_tile),
               tile_beats(out_case, out_tile));
    end else begin
      $display("cycle %0d: core reset for %0d cycles", cycle, core_reset_left);
    end
    pix_case = -1;
    out_case = -1;
    pix_in_tile = 1'b0;
    pix_gap_left = 0;
    tiles_started = 0;
    tiles_received = 0;
    messages_done = 0;
    glyph_hits_done = 0;
    progress_count++;
  endtask

  task automatic release_core_reset();
    core_release_cycle = cycle;
    if (power_on_release_cycle < 0) begin
      power_on_release_cycle = cycle;
    end
    if (restart_case >= 0) begin
      pix_case = restart_case;
      out_case = restart_case;
      pix_line = 0;
      pix_tile = 0;
      out_line = 0;
      out_tile = 0;
      restart_case = -1;
      progress_step = case_tiles[out_case] / 8 > 1 ? case_tiles[out_case] / 8 : 1;
      $display("cycle %0d: core reset released, sending %s", cycle, case_names[pix_case]);
    end else begin
      $display("cycle %0d: core reset released", cycle);
    end
    progress_count++;
  endtask

  // Drop core_rst_n just after this edge, or at a random point before the next one
  task automatic drop_core_reset();
    int offset_ps;
    if (!core_fall_anywhere) begin
      core_rst_n <= 1'b0;
      core_fall_time = $realtime;
      return;
    end
    if (core_fall_offset_ps > 0) begin
      offset_ps = core_fall_offset_ps;
    end else begin
      reset_offset_state = next_random(reset_offset_state);
      offset_ps = 1 + int'(reset_offset_state % 32'(int'(period_ns * 1000.0) - 2));
    end
    fork
      begin
        #(offset_ps * 1ps);
        core_falls_in_pulse += int'(axil_aclk === 1'b1);
        core_rst_n = 1'b0;
        core_fall_time = $realtime;
      end
    join_none
  endtask

  task automatic step_resets(output bit core_low_next, output bit core_releasing);
    core_low_next = core_rst_n !== 1'b1;
    core_releasing = 1'b0;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_low_next = 1'b0;
        core_releasing = 1'b1;
        release_core_reset();
      end
    end else if (core_reset_request > 0) begin
      drop_core_reset();
      core_low_next = 1'b1;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      assert_core_reset();
    end
    // Count the edges of the last register port reset, including the one at its release
    if (axil_release_check) begin
      axil_release_check = 1'b0;
      if (axil_edges_in_reset < AXIL_EDGES_IN_RESET) begin
        bench_fail($sformatf("cycle %0d: axil_aclk gave %0d rising edges and %0d unknown ones in a register port reset",
                             cycle, axil_edges_in_reset, axil_unknown_edges));
      end
    end
    if (axil_reset_left > 0) begin
      axil_reset_left--;
      if (axil_reset_left == 0) begin
        axil_aresetn <= 1'b1;
        axil_release_check = 1'b1;
        $display("cycle %0d: register port reset released", cycle);
        progress_count++;
      end
    end else if (axil_reset_request > 0) begin
      axil_aresetn <= 1'b0;
      axil_reset_left = axil_reset_request;
      axil_reset_request = 0;
      axil_edges_in_reset = 0;
      axil_resets++;
      $display("cycle %0d: register port reset for %0d cycles", cycle, axil_reset_left);
      progress_count++;
    end
  endtask

  task automatic drive_pixel(input bit core_low_next, input bit core_releasing, input bit pix_fire);
    logic [71:0] word;
    logic [35:0] noise;
    int global_line;
    bit present;
    present = 1'b0;
    noise[35:32] = 4'(core_random(16));
    noise[31:0] = core_random_word();
    if (!core_low_next && s_axis_pix_tvalid === 1'b1 && !pix_fire && !core_releasing) begin
      return;
    end
    if (!core_low_next && pix_case >= 0 && pix_line < case_pix_lines[pix_case]) begin
      if (pix_line == tile_first_pixel(pix_case, pix_tile) && pix_tile == pix_hold_tile) begin
        present = 1'b0;
      end else if (core_releasing || pix_gap_left == 0) begin
        present = 1'b1;
      end else begin
        pix_gap_left--;
      end
    end
    if (present) begin
      global_line = case_pix_base[pix_case] + pix_line;
      word = pix_mem[global_line];
      s_axis_pix_tdata <= word[31:0];
      s_axis_pix_tuser <= word[67:32];
      if (pix_scramble_tuser && pix_line != tile_first_pixel(pix_case, pix_tile)) begin
        s_axis_pix_tuser <= noise;
      end
      s_axis_pix_tlast <= word[68] ^ (global_line == tlast_flip_line[0] || global_line == tlast_flip_line[1]);
      s_axis_pix_tvalid <= 1'b1;
    end else begin
      s_axis_pix_tdata <= noise[31:0] ^ 32'h9E37_79B9;
      s_axis_pix_tuser <= noise;
      s_axis_pix_tlast <= noise[35];
      s_axis_pix_tvalid <= 1'b0;
    end
  endtask

  task automatic drive_sink();
    if (out_hold_tile >= 0 && out_case >= 0 && out_tile == out_hold_tile) begin
      m_axis_enc_tready <= 1'b0;
    end else if (out_hold_line >= 0 && out_case >= 0 && out_line == out_hold_line) begin
      m_axis_enc_tready <= 1'b0;
    end else if (out_hold_for_next && out_case >= 0 && out_tile + 1 < case_tiles[out_case]
                 && tiles_received <= out_tile + 1) begin
      m_axis_enc_tready <= 1'b0;
    end else if (out_stall_left > 0) begin
      out_stall_left--;
      m_axis_enc_tready <= 1'b0;
    end else if (out_stall_per_mille > 0 && core_random(1000) < out_stall_per_mille) begin
      out_stall_left = core_random(out_stall_max);
      m_axis_enc_tready <= 1'b0;
    end else begin
      m_axis_enc_tready <= out_ready_percent >= 100 || core_random(100) < out_ready_percent;
    end
  endtask

  // Core side
  always @(posedge core_clk) begin : core_side
    bit pix_fire;
    bit enc_fire;
    bit core_low_next;
    bit core_releasing;
    pix_fire = s_axis_pix_tvalid === 1'b1 && s_axis_pix_tready === 1'b1;
    enc_fire = m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1;

    // Check this edge
    check_gating();
    check_divider();
    check_stream_rules();

    // Take the transfers
    if (pix_fire) begin
      accept_pixel();
    end
    if (enc_fire) begin
      accept_beat();
    end

    // Drive the next cycle
    step_resets(core_low_next, core_releasing);
    drive_pixel(core_low_next, core_releasing, pix_fire);
    drive_sink();

    // Keep this edge
    previous_enc_stalled = m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready !== 1'b1;
    previous_enc_tdata = m_axis_enc_tdata;
    previous_enc_tkeep = m_axis_enc_tkeep;
    previous_enc_tlast = m_axis_enc_tlast;
    previous_core_high = core_rst_n === 1'b1;
    axil_edges_two_ago = axil_edges_one_ago;
    axil_edges_one_ago = axil_edges;

    // Watch for progress
    if (progress_count != seen_progress_count || axil_handshakes != seen_axil_handshakes) begin
      seen_progress_count = progress_count;
      seen_axil_handshakes = axil_handshakes;
      last_progress_cycle = cycle;
    end else if (cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      bench_fail($sformatf("cycle %0d: watchdog, nothing moved for %0d cycles, %0d tiles sent, %0d messages checked",
                           cycle, WATCHDOG_CYCLES, total_tiles_sent, total_messages));
    end
    if (cycle > cycle_limit) begin
      bench_fail($sformatf("cycle %0d: cycle limit reached", cycle));
    end
    cycle <= cycle + 1;
  end

  // Core reset as the register port sees it
  // The ready outputs fall with core_rst_n and rise only when its release has passed the two-stage
  // synchronizer, so an edge sees the core released after two core_clk edges with core_rst_n high.
  int core_high_edges = 0;

  always @(posedge core_clk) begin : core_release_watch
    if (core_rst_n !== 1'b1) begin
      core_high_edges <= 0;
    end else if (core_high_edges < 2) begin
      core_high_edges <= core_high_edges + 1;
    end
  end

  function automatic bit core_in_reset();
    return core_rst_n !== 1'b1 || core_high_edges < 2;
  endfunction

  // Register port monitor
  bit monitor_aw_held = 1'b0;
  bit monitor_w_held = 1'b0;
  bit monitor_ar_held = 1'b0;
  int monitor_write_age = 0;
  int monitor_read_age = 0;
  bit monitor_aw_ready_seen = 1'b0;
  bit monitor_w_ready_seen = 1'b0;
  bit monitor_ar_ready_seen = 1'b0;
  bit monitor_b_stalled = 1'b0;
  bit monitor_r_stalled = 1'b0;
  logic [1:0] monitor_bresp;
  logic [31:0] monitor_rdata;
  logic [1:0] monitor_rresp;

  always @(posedge axil_aclk) begin : axil_monitor
    bit core_held;
    core_held = core_in_reset();
    if (axil_aclk !== 1'b1) begin
      axil_unknown_edges <= axil_unknown_edges + 1;
      if (power_on_release_cycle >= 0 && cycle - power_on_release_cycle > POWER_ON_UNKNOWN_CLOCK_EDGES) begin
        bench_fail($sformatf("cycle %0d: axil_aclk is unknown %0d cycles after the power-on core reset", cycle,
                             cycle - power_on_release_cycle));
      end
    end else if (axil_aresetn !== 1'b1) begin
      axil_edges <= axil_edges + 1;
      axil_edges_in_reset++;
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        bench_fail($sformatf("axil edge %0d: awready wready arready bvalid rvalid are %b in register port reset",
                             axil_edges, {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid,
                                          s_axil_rvalid}));
      end
      monitor_aw_held = 1'b0;
      monitor_w_held = 1'b0;
      monitor_ar_held = 1'b0;
      monitor_write_age = 0;
      monitor_read_age = 0;
      monitor_aw_ready_seen = 1'b0;
      monitor_w_ready_seen = 1'b0;
      monitor_ar_ready_seen = 1'b0;
      monitor_b_stalled = 1'b0;
      monitor_r_stalled = 1'b0;
    end else begin
      axil_edges <= axil_edges + 1;
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        bench_fail($sformatf("axil edge %0d: a register port handshake output is unknown", axil_edges));
      end

      // Check that each response rises at the edge after its request is held
      if (s_axil_bvalid !== (monitor_write_age >= 2)) begin
        bench_fail($sformatf("axil edge %0d: bvalid is %b, address held %b, data held %b, both for %0d edges", axil_edges,
                             s_axil_bvalid, monitor_aw_held, monitor_w_held, monitor_write_age));
      end
      if (s_axil_rvalid !== (monitor_read_age >= 2)) begin
        bench_fail($sformatf("axil edge %0d: rvalid is %b, read address held for %0d edges", axil_edges, s_axil_rvalid,
                             monitor_read_age));
      end
      if (monitor_b_stalled && s_axil_bresp !== monitor_bresp) begin
        bench_fail($sformatf("axil edge %0d: bresp changed while stalled", axil_edges));
      end
      if (monitor_r_stalled && (s_axil_rdata !== monitor_rdata || s_axil_rresp !== monitor_rresp)) begin
        bench_fail($sformatf("axil edge %0d: rdata or rresp changed while stalled", axil_edges));
      end

      // Check the ready signals
      if (monitor_aw_held && s_axil_awready) begin
        bench_fail($sformatf("axil edge %0d: awready while a write address is held", axil_edges));
      end
      if (monitor_w_held && s_axil_wready) begin
        bench_fail($sformatf("axil edge %0d: wready while write data is held", axil_edges));
      end
      if (monitor_ar_held && s_axil_arready) begin
        bench_fail($sformatf("axil edge %0d: arready while a read is held", axil_edges));
      end
      if (core_held && {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        bench_fail($sformatf("axil edge %0d: awready wready arready are %b while the core is in reset", axil_edges,
                             {s_axil_awready, s_axil_wready, s_axil_arready}));
      end
      if (!core_held && !monitor_aw_held && monitor_aw_ready_seen && !s_axil_awready) begin
        bench_fail($sformatf("axil edge %0d: awready low on an idle channel", axil_edges));
      end
      if (!core_held && !monitor_w_held && monitor_w_ready_seen && !s_axil_wready) begin
        bench_fail($sformatf("axil edge %0d: wready low on an idle channel", axil_edges));
      end
      if (!core_held && !monitor_ar_held && monitor_ar_ready_seen && !s_axil_arready) begin
        bench_fail($sformatf("axil edge %0d: arready low on an idle channel", axil_edges));
      end
      monitor_aw_ready_seen = monitor_aw_ready_seen || s_axil_awready;
      monitor_w_ready_seen = monitor_w_ready_seen || s_axil_wready;
      monitor_ar_ready_seen = monitor_ar_ready_seen || s_axil_arready;

      // Follow the transfers
      if (s_axil_bvalid && s_axil_bready) begin
        monitor_aw_held = 1'b0;
        monitor_w_held = 1'b0;
        axil_handshakes++;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        monitor_ar_held = 1'b0;
        axil_handshakes++;
        axil_r_handshakes++;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        monitor_aw_held = 1'b1;
        axil_handshakes++;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        monitor_w_held = 1'b1;
        axil_handshakes++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        monitor_ar_held = 1'b1;
        axil_handshakes++;
        axil_ar_handshakes++;
      end
      // Age a held write only on edges that see the core released, since the write waits for the release
      if (!(monitor_aw_held && monitor_w_held)) begin
        monitor_write_age = 0;
      end else if (monitor_write_age == 0 || !core_held) begin
        monitor_write_age++;
      end
      monitor_read_age = monitor_ar_held ? monitor_read_age + 1 : 0;
      monitor_b_stalled = s_axil_bvalid && !s_axil_bready;
      monitor_bresp = s_axil_bresp;
      monitor_r_stalled = s_axil_rvalid && !s_axil_rready;
      monitor_rdata = s_axil_rdata;
      monitor_rresp = s_axil_rresp;
    end
  end

  // Clock phase watch
  realtime core_rise_time = -1.0;
  realtime core_high_time = -1.0;
  realtime core_period = -1.0;
  realtime axil_rise_time = -1.0;
  realtime axil_fall_time = -1.0;
  int axil_pulses_checked = 0;

  always @(core_clk) begin : core_clock_watch
    if (core_clk === 1'b1) begin
      if (core_rise_time >= 0.0) begin
        core_period = $realtime - core_rise_time;
      end
      core_rise_time = $realtime;
    end else if (core_clk === 1'b0 && core_rise_time >= 0.0) begin
      core_high_time = $realtime - core_rise_time;
    end
  end

  // Check every whole phase of axil_aclk against core_clk. A phase that begins or ends unknown is not
  // measured, and the monitor already fails an unknown edge after the power-on reset.
  always @(axil_aclk) begin : axil_clock_watch
    if (axil_aclk === 1'b1) begin
      if (axil_fall_time >= 0.0 && core_period > 0.0
          && $realtime - axil_fall_time < core_period - core_high_time - 0.001) begin
        bench_fail($sformatf("cycle %0d: axil_aclk low for %0.3f ns, less than %0.3f ns", cycle,
                             $realtime - axil_fall_time, core_period - core_high_time));
      end
      axil_rise_time = $realtime;
      axil_fall_time = -1.0;
    end else if (axil_aclk === 1'b0) begin
      if (axil_rise_time >= 0.0 && core_high_time > 0.0) begin
        if ($realtime - axil_rise_time < core_high_time - 0.001 || $realtime - axil_rise_time > core_high_time + 0.001) begin
          bench_fail($sformatf("cycle %0d: axil_aclk high for %0.3f ns, core_clk high for %0.3f ns", cycle,
                               $realtime - axil_rise_time, core_high_time));
        end
        axil_pulses_checked++;
      end
      axil_rise_time = -1.0;
      axil_fall_time = $realtime;
    end else begin
      axil_rise_time = -1.0;
      axil_fall_time = -1.0;
    end
  end

  // Register port master
  int last_aw_accept_edge = -1;
  int last_w_accept_edge = -1;
  int last_ar_accept_edge = -1;
  int last_ar_accept_cycle = -1;
  int last_r_cycle = -1;
  int last_b_cycle = -1;

  // The master samples at the rising edge of axil_aclk and drives at the falling edge after it. Verilator runs
  // non-blocking assignments of initial code as blocking ones, so driving at the rising edge would race the slice.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            input int w_offset, input int b_wait, output logic [1:0] response, output bit lost);
    int step;
    int aw_start;
    int w_start;
    int b_seen;
    bit aw_fire;
    bit w_fire;
    aw_start = w_offset < 0 ? -w_offset : 0;
    w_start = w_offset > 0 ? w_offset : 0;
    b_seen = 0;
    lost = 1'b0;
    response = 2'bxx;
    @(posedge axil_aclk);
    while (axil_aresetn !== 1'b1) begin
      @(posedge axil_aclk);
    end
    step = 0;
    forever begin

      // Sample the handshakes
      aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      if (aw_fire) begin
        last_aw_accept_edge = axil_edges;
      end
      if (w_fire) begin
        last_w_accept_edge = axil_edges;
      end
      if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        last_b_cycle = cycle;
        @(negedge axil_aclk);
        s_axil_bready = 1'b0;
        return;
      end
      if (axil_aresetn !== 1'b1) begin
        @(negedge axil_aclk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        lost = 1'b1;
        return;
      end
      if (s_axil_bvalid === 1'b1) begin
        b_seen++;
      end

      // Drive the next cycle
      @(negedge axil_aclk);
      if (aw_fire) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = ~address;
      end
      if (w_fire) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = ~data;
        s_axil_wstrb = ~strobes;
      end
      if (step == aw_start) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (step == w_start) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
        s_axil_wvalid = 1'b1;
      end
      if (b_wait == 0 ? step == 0 : b_seen >= b_wait) begin
        s_axil_bready = 1'b1;
      end
      step++;
      @(posedge axil_aclk);
    end
  endtask

  task automatic axil_read(input logic [11:0] address, input int r_wait, input bit after_core_reset,
                           output logic [31:0] data, output logic [1:0] response, output bit lost);
    int step;
    int r_seen;
    bit ar_fire;
    r_seen = 0;
    lost = 1'b0;
    data = 'x;
    response = 2'bxx;
    @(posedge axil_aclk);
    while (axil_aresetn !== 1'b1 || (after_core_reset && core_rst_n !== 1'b1)) begin
      @(posedge axil_aclk);
    end
    step = 0;
    forever begin

      // Sample the handshakes
      ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      if (ar_fire) begin
        last_ar_accept_edge = axil_edges;
        last_ar_accept_cycle = cycle;
      end
      if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        last_r_cycle = cycle;
        @(negedge axil_aclk);
        s_axil_rready = 1'b0;
        return;
      end
      if (axil_aresetn !== 1'b1) begin
        @(negedge axil_aclk);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        lost = 1'b1;
        return;
      end
      if (s_axil_rvalid === 1'b1) begin
        r_seen++;
      end

      // Drive the next cycle
      @(negedge axil_aclk);
      if (ar_fire) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = ~address;
      end
      if (step == 0) begin
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
      end
      if (r_wait == 0 ? step == 0 : r_seen >= r_wait) begin
        s_axil_rready = 1'b1;
      end
      step++;
      @(posedge axil_aclk);
    end
  endtask

  // Offer a read of ID from the first cycle after the power-on reset and count its handshakes
  task automatic read_at_power_up();
    int offer_edge;
    int edges;
    logic [31:0] data;
    logic [1:0] response;
    bit taken;
    bit returned;
    @(negedge core_clk);
    while (core_reset_left > 0 || axil_reset_left > 0) begin
      @(negedge core_clk);
    end
    if (axil_ar_handshakes != 0 || axil_r_handshakes != 0) begin
      bench_fail("a read handshake before the power-on reset was released");
    end
    s_axil_araddr = REG_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    offer_edge = axil_edges;
    $display("cycle %0d: read of ID offered in the first cycle after the power-on reset", cycle);

    // Take the read
    taken = 1'b0;
    returned = 1'b0;
    edges = 0;
    while (!returned) begin
      @(posedge axil_aclk);
      if (!taken && s_axil_arready === 1'b1) begin
        taken = 1'b1;
        last_ar_accept_cycle = cycle;
      end else if (taken && s_axil_rvalid === 1'b1) begin
        returned = 1'b1;
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      edges++;
      if (edges > 40) begin
        bench_fail($sformatf("read of ID after the power-on reset: no %s within 40 edges", taken ? "R" : "AR"));
      end
      @(negedge axil_aclk);
      if (taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = ~REG_ID;
      end
    end
    s_axil_rready = 1'b0;

    // Count the handshakes once the port has been idle a while
    wait_cycles(64);
    if (data !== ID_VALUE || response !== RESP_OKAY || axil_ar_handshakes != 1 || axil_r_handshakes != 1) begin
      bench_fail($sformatf("read of ID after the power-on reset: %h response %0d, %0d AR and %0d R handshakes",
                           data, response, axil_ar_handshakes, axil_r_handshakes));
    end
    $display("cycle %0d: read ID = %h after the power-on reset, offered at axil edge %0d, taken at cycle %0d, one AR and one R",
             cycle, data, offer_edge, last_ar_accept_cycle);
  endtask

  // Checked register accesses
  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response,
                            input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int r_wait;
    r_wait = sequence_random(3);
    axil_read(address, r_wait, 1'b0, data, response, lost);
    if (lost || data !== expected || response !== expected_response) begin
      bench_fail($sformatf("read of %s at %h: expected %h response %0d, got %h response %0d%s", what, address,
                           expected, expected_response, data, response, text_if(lost, " (lost)")));
    end
    $display("cycle %0d: read %s = %h", cycle, what, data);
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    bit lost;
    int w_offset;
    int b_wait;
    w_offset = sequence_random(5) - 2;
    b_wait = sequence_random(3);
    axil_write(address, data, strobes, w_offset, b_wait, response, lost);
    if (lost || response !== expected_response) begin
      bench_fail($sformatf("write of %s at %h: expected response %0d, got %0d%s", what, address, expected_response,
                           response, text_if(lost, " (lost)")));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit lost;
    axil_read(address, 0, 1'b0, data, response, lost);
    if (lost || response !== RESP_OKAY) begin
      bench_fail($sformatf("read at %h: response %0d%s", address, response, text_if(lost, " (lost)")));
    end
  endtask

  // Sequencer tasks
  logic [31:0] scratch_model = '0;

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
    progress_count++;
  endtask

  task automatic wait_resets_released();
    @(negedge core_clk);
    while (core_reset_left > 0 || axil_reset_left > 0 || core_reset_request > 0 || axil_reset_request > 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_case_done(input int case_index);
    @(negedge core_clk);
    while (!(out_case == case_index && out_tile == case_tiles[case_index])) begin
      @(negedge core_clk);
    end
    if (pix_line != case_pix_lines[case_index]) begin
      bench_fail($sformatf("%s: every message arrived with %0d of %0d pixels sent", case_names[case_index], pix_line,
                           case_pix_lines[case_index]));
    end
  endtask

  task automatic request_reset(input int core_cycles, input int axil_cycles);
    @(negedge core_clk);
    core_reset_request = core_cycles;
    axil_reset_request = axil_cycles;
    @(negedge core_clk);
  endtask

  task automatic expect_idle_stream(input int count);
    int messages;
    messages = total_messages;
    wait_cycles(count);
    if (total_messages != messages || s_axis_pix_tvalid === 1'b1) begin
      bench_fail("traffic after the end of the case");
    end
  endtask

  function automatic int messages_done_by(input int at_cycle, input bit glyph_only);
    int count;
    count = 0;
    for (int i = 0; i < messages_done; i++) begin
      if (message_done_cycle[i] <= at_cycle && (!glyph_only || message_glyph_hit[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int tiles_received_by(input int at_cycle);
    int count;
    count = 0;
    for (int i = 0; i < tiles_received; i++) begin
      if (tile_receive_cycle[i] <= at_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  // Read a counter in traffic and bound it by the messages the sink took
  task automatic check_counter_in_traffic(input logic [11:0] address, input bit glyph_only, inout int previous);
    logic [31:0] data;
    int lower;
    int upper;
    string counter_name;
    counter_name = glyph_only ? "GLYPH_HIT_COUNT" : "MESSAGE_COUNT";
    read_register(address, data);
    lower = messages_done_by(last_ar_accept_cycle - 4, glyph_only);
    upper = messages_done_by(last_r_cycle, glyph_only);
    if (int'(data) < lower || int'(data) > upper || int'(data) < previous) begin
      bench_fail($sformatf("%s read %0d, expected %0d to %0d and at least %0d", counter_name, data, lower, upper, previous));
    end
    $display("cycle %0d: read %s = %0d in traffic (%0d to %0d)", cycle, counter_name, data, lower, upper);
    previous = int'(data);
  endtask

  // Read STATUS and check FRAMING_ERROR alone
  task automatic check_framing_error(input bit expected, input string what);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[0] !== expected) begin
      bench_fail($sformatf("STATUS read %h %s, expected FRAMING_ERROR %b", data, what, expected));
    end
    $display("cycle %0d: read STATUS = %h %s", cycle, data, what);
  endtask

  // Read STATUS in traffic and check IDLE when the window is busy throughout
  task automatic check_status_in_traffic(output bit busy);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    busy = 1'b1;
    for (int t = last_ar_accept_cycle - 4; t <= last_r_cycle; t++) begin
      if (tiles_received_by(t) <= messages_done_by(t, 1'b0)) begin
        busy = 1'b0;
      end
    end
    if (busy && data[1] !== 1'b0) begin
      bench_fail($sformatf("STATUS read %h with a tile received and unsent throughout", data));
    end
    $display("cycle %0d: read STATUS = %h in traffic%s", cycle, data, text_if(busy, " (busy)"));
  endtask

  task automatic check_scratch_strobes(input int count);
    logic [31:0] value;
    logic [3:0] strobes;
    for (int i = 0; i < count; i++) begin
      value[31:16] = 16'(sequence_random(65536));
      value[15:0] = 16'(sequence_random(65536));
      strobes = 4'(i);
      check_write(REG_SCRATCH, value, strobes, RESP_OKAY, "SCRATCH");
      scratch_model = apply_strobes(scratch_model, value, strobes);
      check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
    end
  endtask

  // Requests that meet on SCRATCH
  task automatic check_scratch_meetings();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_lost;
    bit read_lost;
    int write_edge;

    // Send AW and AR in the same cycle
    old_value = scratch_model;
    new_value = ~old_value ^ 32'h0102_0304;
    fork
      axil_write(REG_SCRATCH, new_value, 4'hF, 0, 0, write_response, write_lost);
      axil_read(REG_SCRATCH, 0, 1'b0, data, read_response, read_lost);
    join
    if (last_aw_accept_edge != last_ar_accept_edge) begin
      bench_fail("AW and AR on SCRATCH were not accepted in the same cycle");
    end
    if (write_lost || read_lost || write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== old_value) begin
      bench_fail($sformatf("AW and AR together on SCRATCH: read %h, expected the old value %h", data, old_value));
    end
    scratch_model = new_value;
    $display("cycle %0d: AW and AR together on SCRATCH returned the old value", cycle);

    // Accept the read at the write edge
    old_value = scratch_model;
    new_value = old_value + 32'h1111_1111;
    fork
      axil_write(REG_SCRATCH, new_value, 4'hF, 0, 0, write_response, write_lost);
      begin
        @(posedge axil_aclk);
        axil_read(REG_SCRATCH, 0, 1'b0, data, read_response, read_lost);
      end
    join
    write_edge = (last_aw_accept_edge > last_w_accept_edge ? last_aw_accept_edge : last_w_accept_edge) + 1;
    if (last_ar_accept_edge != write_edge) begin
      bench_fail($sformatf("read accepted at axil edge %0d, the write was performed at %0d", last_ar_accept_edge,
                           write_edge));
    end
    if (write_lost || read_lost || data !== old_value) begin
      bench_fail($sformatf("read at the write edge of SCRATCH: read %h, expected the old value %h", data, old_value));
    end
    scratch_model = new_value;

    // Accept the read one edge after the write
    old_value = scratch_model;
    new_value = old_value ^ 32'h5A5A_A5A5;
    fork
      axil_write(REG_SCRATCH, new_value, 4'hF, 0, 0, write_response, write_lost);
      begin
        @(posedge axil_aclk);
        @(posedge axil_aclk);
        axil_read(REG_SCRATCH, 0, 1'b0, data, read_response, read_lost);
      end
    join
    write_edge = (last_aw_accept_edge > last_w_accept_edge ? last_aw_accept_edge : last_w_accept_edge) + 1;
    if (last_ar_accept_edge != write_edge + 1) begin
      bench_fail($sformatf("read accepted at axil edge %0d, expected %0d", last_ar_accept_edge, write_edge + 1));
    end
    if (write_lost || read_lost || data !== new_value) begin
      bench_fail($sformatf("read after the write edge of SCRATCH: read %h, expected the new value %h", data, new_value));
    end
    scratch_model = new_value;
    $display("cycle %0d: reads at and after the write edge returned the old and the new value", cycle);
  endtask

  task automatic check_unmapped();
    logic [11:0] addresses [5] = '{12'h01C, 12'h020, 12'h118, 12'h7FC, 12'hFFF};
    foreach (addresses[i]) begin
      check_read(addresses[i], 32'h0, RESP_SLVERR, "an unmapped address");
    end
    check_write(12'h01C, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR, "an unmapped address");
    check_write(12'h118, ~scratch_model, 4'hF, RESP_SLVERR, "an unmapped address");
    check_write(12'h818, ~scratch_model, 4'hF, RESP_SLVERR, "an unmapped address");
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
  endtask

  // Reset at a given core cycle of a SCRATCH write
  task automatic reset_in_write(input int offset, input int core_cycles, input int axil_cycles, input logic [31:0] value);
    logic [1:0] response;
    logic [31:0] data;
    logic [1:0] read_response;
    bit lost;
    bit read_lost;
    fork
      axil_write(REG_SCRATCH, value, 4'hF, 0, 0, response, lost);
      begin
        @(posedge axil_aclk);
        repeat (offset) begin
          @(posedge core_clk);
        end
        request_reset(core_cycles, axil_cycles);
        if (axil_cycles > 0) begin
          axil_read(REG_SCRATCH, 0, 1'b1, data, read_response, read_lost);
          if (read_lost || read_response !== RESP_OKAY || data !== 32'h0) begin
            bench_fail($sformatf("first read after a register port reset gave %h response %0d%s", data, read_response,
                                 text_if(read_lost, " (lost)")));
          end
        end
      end
    join
    if (axil_cycles == 0) begin
      if (lost || response !== RESP_OKAY) begin
        bench_fail($sformatf("SCRATCH write with a core reset %0d cycles in: response %0d%s", offset, response,
                             text_if(lost, " (lost)")));
      end
      scratch_model = value;
    end else begin
      if (!lost && response !== RESP_OKAY) begin
        bench_fail($sformatf("SCRATCH write with a register port reset %0d cycles in: response %0d", offset, response));
      end
      scratch_model = 32'h0;
    end
    wait_resets_released();
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
  endtask

  // Reset at a given core cycle of a SCRATCH read
  task automatic reset_in_read(input int offset, input int core_cycles, input int axil_cycles);
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    fork
      axil_read(REG_SCRATCH, 0, 1'b0, data, response, lost);
      begin
        @(posedge axil_aclk);
        repeat (offset) begin
          @(posedge core_clk);
        end
        request_reset(core_cycles, axil_cycles);
      end
    join
    if (axil_cycles == 0 && lost) begin
      bench_fail($sformatf("SCRATCH read with a core reset %0d cycles in was lost", offset));
    end
    if (!lost && (response !== RESP_OKAY || data !== scratch_model)) begin
      bench_fail($sformatf("SCRATCH read with a reset %0d cycles in: read %h response %0d, expected %h", offset, data,
                           response, scratch_model));
    end
    wait_resets_released();
    if (axil_cycles > 0) begin
      scratch_model = 32'h0;
    end
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
  endtask

  // Short resets in every cycle of a write and a read
  task automatic reset_sweep(input int core_cycles, input int axil_cycles);
    logic [31:0] value;
    for (int offset = 0; offset < 10; offset++) begin
      value = 32'hC0DE_0000 + 32'(offset * 32'h0101 + 1);
      check_write(REG_SCRATCH, ~value, 4'hF, RESP_OKAY, "SCRATCH");
      scratch_model = ~value;
      reset_in_write(offset, core_cycles, axil_cycles, value);
    end
    for (int offset = 0; offset < 10; offset++) begin
      value = 32'h5EED_0000 + 32'(offset);
      check_write(REG_SCRATCH, value, 4'hF, RESP_OKAY, "SCRATCH");
      scratch_model = value;
      reset_in_read(offset, core_cycles, axil_cycles);
    end
    $display("cycle %0d: %0d short resets in writes and reads done", cycle, 20);
  endtask

  // Reset in each early cycle of a band's analysis, then start again from a small bands tile
  task automatic reset_in_analysis(input int case_index, input int count);
    int last_pixel_cycle;
    for (int offset = 0; offset < count; offset++) begin
      @(negedge core_clk);
      while (!(pix_case == case_index && tiles_received == case_tiles[case_index])) begin
        @(negedge core_clk);
      end
      last_pixel_cycle = tile_receive_cycle[tiles_received - 1];
      if (messages_done < 1) begin
        bench_fail($sformatf("%s: the band tile arrived before the small tile's message", case_names[case_index]));
      end
      while (cycle < last_pixel_cycle + offset) begin
        @(negedge core_clk);
      end
      restart_case = case_index;
      core_reset_request = CORE_RESET_CYCLES;
      wait_resets_released();
    end
    $display("cycle %0d: %0d core resets in the analysis of a band done", cycle, count);
    wait_case_done(case_index);
    expect_idle_stream(300);
  endtask

  task automatic report_latency();
    $display("largest tile latency in this run: %0d cycles (tile %0d)", latency_max, latency_max_tile);
  endtask

  // Runs
  task automatic run_traffic(input string name, input bit backpressure);
    int index;
    load_case(name, index);
    restart_case = index;
    out_hold_for_next = name == "lap";
    if (backpressure) begin
      pix_gap_percent = 20;
      pix_gap_max = 6;
      pix_scramble_tuser = 1'b1;
      out_ready_percent = 70;
      out_stall_per_mille = 2;
      out_stall_max = 600;
    end
    wait_resets_released();
    @(negedge core_clk);
    while (!(out_case == index && out_tile == case_tiles[index])) begin
      if (backpressure && cycle % 2500 == 0) begin
        pix_gap_percent = sequence_random(60);
        pix_gap_max = 1 + sequence_random(20);
        out_ready_percent = 10 + sequence_random(91);
        out_stall_per_mille = sequence_random(4);
        out_stall_max = 1 + sequence_random(3000);
      end
      @(negedge core_clk);
    end
    wait_case_done(index);
    expect_idle_stream(300);
    if (!backpressure) begin
      report_latency();
    end

    // Make sure each held message left after the next tile arrived
    if (out_hold_for_next) begin
      for (int tile = 0; tile + 1 < case_tiles[index]; tile++) begin
        if (message_done_cycle[tile] <= tile_receive_cycle[tile + 1]) begin
          bench_fail($sformatf("message %0d sent at cycle %0d, before tile %0d arrived at cycle %0d", tile,
                               message_done_cycle[tile], tile + 1, tile_receive_cycle[tile + 1]));
        end
      end
      $display("each of %0d messages was held until the next tile had arrived", case_tiles[index] - 1);
    end
    if (name == "latency") begin
      for (int tile = 0; tile < case_tiles[index]; tile++) begin
        $display("tile %0d latency %0d cycles", tile, message_latency[tile]);
      end

      // Check the raw tile into the idle slice against the specification's figure
      if (NUM_BAR_ENGINES == 6 && message_latency[0] != RAW_IDLE_LATENCY) begin
        bench_fail($sformatf("raw tile into an idle slice took %0d cycles, the specification gives %0d",
                             message_latency[0], RAW_IDLE_LATENCY));
      end
      $display("raw tile into an idle slice: %0d cycles", message_latency[0]);
    end
    if (name == "workload" || name == "latency") begin
      $display("FIGURE tile_latency_cycles %0d", latency_max);
    end
  endtask

  task automatic run_scan_shift();
    int index;

    // Send one tile in test mode from power-up
    scan_mode = 1'b1;
    load_case("scan_shift", index);
    restart_case = index;
    wait_resets_released();
    wait_case_done(index);
    expect_idle_stream(16);

    // Shift random data with every other input idle
    out_ready_percent = 0;
    @(negedge core_clk);
    $display("cycle %0d: scan shift for %0d cycles", cycle, SCAN_SHIFT_CYCLES);
    scan_en = 1'b1;
    repeat (SCAN_SHIFT_CYCLES) begin
      scan_in = 8'(sequence_random(256));
      @(negedge core_clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(4);
    $display("cycle %0d: scan shift done", cycle);
  endtask

  task automatic run_axil();
    int first_case;
    int second_case;
    int previous_count;
    int previous_hits;
    int flip_tile;
    int early_tile;
    int busy_reads;
    bit busy;
    int bvalid_cycle;
    int write_edge;
    int last_beat;
    int hold_start;
    int polls;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] read_response;
    bit lost;
    bit read_lost;

    load_case("mixed_short", first_case);
    load_case("cache_reset", second_case);
    if (case_tiles[second_case] < 8) begin
      bench_fail("case cache_reset has fewer than 8 tiles");
    end

    // Break tlast on two tiles, which must only set FRAMING_ERROR
    flip_tile = case_tiles[first_case] > 3 ? 3 : case_tiles[first_case] - 1;
    early_tile = -1;
    tlast_flip_line[0] = case_pix_base[first_case] + tile_first_pixel(first_case, flip_tile)
                         + tile_pixels(first_case, flip_tile) - 1;
    for (int tile = flip_tile + 1; tile < case_tiles[first_case]; tile++) begin
      if (tlast_flip_line[1] < 0 && tile_pixels(first_case, tile) >= 3) begin
        tlast_flip_line[1] = case_pix_base[first_case] + tile_first_pixel(first_case, tile) + 1;
        early_tile = tile;
        $display("tlast is dropped in tile %0d and set early in tile %0d of mixed_short", flip_tile, tile);
      end
    end
    if (early_tile < 0) begin
      bench_fail("mixed_short has no tile of three pixels or more after the one without tlast");
    end

    // Hold the tile with the early tlast until the dropped one has been checked alone
    pix_hold_tile = early_tile;
    restart_case = first_case;
    out_ready_percent = 90;
    wait_resets_released();

    // Identification and strobes in traffic
    check_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    check_read(REG_ID | 12'h003, ID_VALUE, RESP_OKAY, "ID with address bits [1:0] set");
    check_read(REG_CONFIG, CONFIG_VALUE, RESP_OKAY, "CONFIG");
    check_read(REG_SCRATCH, 32'h0, RESP_OKAY, "SCRATCH");
    check_write(REG_SCRATCH | 12'h003, 32'hDEAD_BEEF, 4'hF, RESP_OKAY, "SCRATCH with address bits [1:0] set");
    scratch_model = 32'hDEAD_BEEF;
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
    check_scratch_strobes(16);
    check_scratch_meetings();
    check_unmapped();

    // Check the dropped tlast alone, clear the flag, then let the early tlast through
    @(negedge core_clk);
    while (messages_done <= flip_tile) begin
      @(negedge core_clk);
    end
    check_framing_error(1'b1, "after the tile without tlast");
    check_write(REG_STATUS, 32'h0000_0001, 4'h1, RESP_OKAY, "STATUS clearing FRAMING_ERROR");
    check_framing_error(1'b0, "cleared, with the early tlast held back");
    pix_hold_tile = -1;

    // Writes without effect
    check_write(REG_CONTROL, 32'h0000_0001, 4'hE, RESP_OKAY, "CONTROL without wstrb[0]");
    check_write(REG_CONTROL, 32'h0000_0000, 4'hF, RESP_OKAY, "CONTROL with 0");
    check_read(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
    check_write(REG_SCRATCH, 32'h0BAD_F00D, 4'hF, RESP_OKAY, "SCRATCH");
    scratch_model = 32'h0BAD_F00D;

    // Read counters and status while a message is pending
    previous_count = 0;
    previous_hits = 0;
    busy_reads = 0;
    for (int i = 0; i < 8 && out_tile < case_tiles[first_case]; i++) begin
      @(negedge core_clk);
      while (tiles_received <= messages_done && out_tile < case_tiles[first_case]) begin
        @(negedge core_clk);
      end
      check_status_in_traffic(busy);
      busy_reads += int'(busy);
      check_counter_in_traffic(REG_MESSAGE_COUNT, 1'b0, previous_count);
      check_counter_in_traffic(REG_GLYPH_HIT_COUNT, 1'b1, previous_hits);
      wait_cycles(100 + sequence_random(300));
    end
    if (busy_reads == 0) begin
      bench_fail("no STATUS read fell while a received tile was waiting for its message");
    end

    // Status at the end of the first case
    wait_case_done(first_case);
    expect_idle_stream(300);
    check_read(REG_STATUS, STATUS_IDLE | STATUS_FRAMING_ERROR, RESP_OKAY, "STATUS");
    check_write(REG_STATUS, 32'h0000_0001, 4'hE, RESP_OKAY, "STATUS without wstrb[0]");
    check_write(REG_STATUS, 32'h0000_0000, 4'hF, RESP_OKAY, "STATUS with 0");
    check_read(REG_STATUS, STATUS_IDLE | STATUS_FRAMING_ERROR, RESP_OKAY, "STATUS");
    check_write(REG_STATUS, 32'h0000_0001, 4'h1, RESP_OKAY, "STATUS clearing FRAMING_ERROR");
    check_read(REG_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS");
    check_read(REG_MESSAGE_COUNT, case_tiles[first_case], RESP_OKAY, "MESSAGE_COUNT");
    check_read(REG_GLYPH_HIT_COUNT, case_glyph_hits[first_case], RESP_OKAY, "GLYPH_HIT_COUNT");
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");

    // Start the second case from a fresh core
    pix_hold_tile = 6;
    out_hold_tile = 5;
    restart_case = second_case;
    request_reset(CORE_RESET_CYCLES, 0);
    wait_resets_released();
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH after the core reset");

    // Stall the sink at message 5 until its descriptor waits, then open tile 6
    @(negedge core_clk);
    while (!(out_tile == 5 && out_line == tile_first_beat(second_case, 5) && m_axis_enc_tvalid === 1'b1)) begin
      @(negedge core_clk);
    end
    $display("cycle %0d: descriptor of message 5 waits at the stalled sink, opening tile 6", cycle);
    pix_hold_tile = 7;
    while (tiles_started < 7) begin
      @(negedge core_clk);
    end

    // Write CACHE_RESET while tile 6 arrives and message 5 waits, and read CONTROL at the write edge
    fork
      axil_write(REG_CONTROL, 32'h0000_0001, 4'h1, 0, 0, response, lost);
      begin
        @(posedge axil_aclk);
        axil_read(REG_CONTROL, 0, 1'b0, data, read_response, read_lost);
      end
    join
    bvalid_cycle = last_b_cycle - 2;
    if (lost || response !== RESP_OKAY) begin
      bench_fail($sformatf("CONTROL.CACHE_RESET write: response %0d%s", response, text_if(lost, " (lost)")));
    end
    write_edge = (last_aw_accept_edge > last_w_accept_edge ? last_aw_accept_edge : last_w_accept_edge) + 1;
    if (last_ar_accept_edge != write_edge) begin
      bench_fail($sformatf("CONTROL read accepted at axil edge %0d, the CACHE_RESET write was performed at %0d",
                           last_ar_accept_edge, write_edge));
    end
    if (read_lost || read_response !== RESP_OKAY || data !== 32'h0) begin
      bench_fail($sformatf("read of CONTROL accepted at the edge of the CACHE_RESET write: read %h response %0d%s, expected the value before the write 00000000, so the core acted on the write before that edge",
                           data, read_response, text_if(read_lost, " (lost)")));
    end
    $display("cycle %0d: read CONTROL accepted at the edge of the CACHE_RESET write = %h", cycle, data);
    if (tile_start_cycle[6] > bvalid_cycle || (tiles_received > 6 && tile_receive_cycle[6] <= bvalid_cycle)) begin
      bench_fail($sformatf("tile 6 was not arriving when bvalid rose at cycle %0d", bvalid_cycle));
    end
    if (messages_done != 5 || out_line != tile_first_beat(second_case, 5)) begin
      bench_fail($sformatf("%0d messages and %0d beats of message 5 taken when bvalid rose", messages_done,
                           out_line - tile_first_beat(second_case, 5)));
    end
    $display("cycle %0d: CACHE_RESET written during tile 6 with message 5 held, bvalid rose at cycle %0d", cycle,
             bvalid_cycle);

    // Keep the sink stalled past the length of a clear, then open tile 7
    check_read(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL while the cache reset waits");
    wait_cycles(2 * INDEX_CLEAR_CYCLES);
    if (tiles_started != 7 || messages_done != 5) begin
      bench_fail($sformatf("%0d tiles started and %0d messages sent with message 5 held after the cache reset",
                           tiles_started, messages_done));
    end

    // Hold the last beat of message 6 past the length of a clear while tile 7 is offered
    last_beat = tile_first_beat(second_case, 6) + tile_beats(second_case, 6) - 1;
    out_hold_line = last_beat;
    out_hold_tile = -1;
    @(negedge core_clk);
    pix_hold_tile = -1;
    while (!(out_line == last_beat && m_axis_enc_tvalid === 1'b1)) begin
      if (tiles_started > 7) begin
        bench_fail($sformatf("cycle %0d: tile 7 accepted at cycle %0d before message 6 was sent, the indexes were cleared before every accepted message had left the stream",
                             cycle, tile_start_cycle[7]));
      end
      @(negedge core_clk);
    end
    hold_start = cycle;
    $display("cycle %0d: last beat of message 6 held at the sink for %0d cycles, tile 7 offered", cycle,
             LAST_BEAT_HOLD_CYCLES);
    while (cycle < hold_start + LAST_BEAT_HOLD_CYCLES) begin
      if (tiles_started > 7) begin
        bench_fail($sformatf("cycle %0d: tile 7 accepted at cycle %0d while the last beat of message 6 was held, the indexes were cleared before every accepted message had left the stream",
                             cycle, tile_start_cycle[7]));
      end
      @(negedge core_clk);
    end
    if (!(s_axis_pix_tvalid === 1'b1 && pix_line == tile_first_pixel(second_case, 7))) begin
      bench_fail($sformatf("cycle %0d: the first pixel of tile 7 was not offered while message 6 was held", cycle));
    end
    check_read(REG_CONTROL, 32'h1, RESP_OKAY, "CONTROL while message 6 is held");
    if (tiles_started != 7 || messages_done != 6) begin
      bench_fail($sformatf("%0d tiles started and %0d messages sent with the last beat of message 6 held",
                           tiles_started, messages_done));
    end
    out_hold_line = -1;
    polls = 0;
    data = 32'h1;
    while (data[0] === 1'b1) begin
      read_register(REG_CONTROL, data);
      if (data !== 32'h0 && data !== 32'h1) begin
        bench_fail($sformatf("CONTROL read %h", data));
      end
      polls++;
      if (polls > 5000) begin
        bench_fail("CONTROL.CACHE_RESET never returned to 0");
      end
    end
    $display("cycle %0d: CONTROL.CACHE_RESET reads 0 after %0d polls", cycle, polls);
    wait_case_done(second_case);
    expect_idle_stream(300);
    if (tile_start_cycle[7] < message_done_cycle[6] + INDEX_CLEAR_CYCLES || tile_start_cycle[7] < bvalid_cycle + INDEX_CLEAR_CYCLES) begin
      bench_fail($sformatf("tile 7 accepted at cycle %0d, message 6 sent at %0d, bvalid at %0d: no room for the clear",
                           tile_start_cycle[7], message_done_cycle[6], bvalid_cycle));
    end
    $display("tile 7 accepted %0d cycles after message 6 and %0d after bvalid", tile_start_cycle[7] - message_done_cycle[6],
             tile_start_cycle[7] - bvalid_cycle);

    // Final state
    check_read(REG_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS");
    check_read(REG_MESSAGE_COUNT, case_tiles[second_case], RESP_OKAY, "MESSAGE_COUNT");
    check_read(REG_GLYPH_HIT_COUNT, case_glyph_hits[second_case], RESP_OKAY, "GLYPH_HIT_COUNT");
    check_read(REG_CONTROL, 32'h0, RESP_OKAY, "CONTROL");
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");
  endtask

  task automatic run_reset(input bit both);
    int first_case;
    int second_case;
    int third_case;
    int messages_before;
    int first_pixel;
    int first_beat;
    int reset_cycles;
    logic [31:0] expected_scratch;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    reset_cycles = both ? AXIL_RESET_CYCLES : CORE_RESET_CYCLES;
    core_fall_anywhere = !both;
    load_case("reset_a", first_case);
    load_case("reset_b", second_case);
    restart_case = first_case;
    out_ready_percent = 85;
    if (both) begin
      read_at_power_up();
    end
    wait_resets_released();
    scratch_model = 32'hA5C3_0000 + 32'(seed);
    check_write(REG_SCRATCH, scratch_model, 4'hF, RESP_OKAY, "SCRATCH");

    // Find a cycle in the middle of a tile and of a message
    messages_before = 1 + sequence_random(3);
    @(negedge core_clk);
    forever begin
      if (pix_case != first_case) begin
        bench_fail("reset_a ended before a point in the middle of a tile and a message");
      end
      first_pixel = tile_first_pixel(pix_case, pix_tile);
      first_beat = out_tile < case_tiles[out_case] ? tile_first_beat(out_case, out_tile) : 0;
      if (messages_done >= messages_before && pix_in_tile && pix_line + 3 < first_pixel + tile_pixels(pix_case, pix_tile)
          && out_tile < case_tiles[out_case] && out_line > first_beat
          && out_line + 3 < first_beat + tile_beats(out_case, out_tile)) begin
        break;
      end
      @(negedge core_clk);
    end
    restart_case = second_case;
    core_reset_request = reset_cycles;
    axil_reset_request = both ? reset_cycles : 0;
    @(negedge core_clk);
    if (!reset_hit_tile || !reset_hit_message) begin
      bench_fail("the reset did not land in the middle of a tile and a message");
    end

    // Read from the first cycle after the release
    expected_scratch = both ? 32'h0 : scratch_model;
    axil_read(REG_MESSAGE_COUNT, 0, 1'b1, data, response, lost);
    if (lost || response !== RESP_OKAY || data !== 32'h0) begin
      bench_fail($sformatf("first MESSAGE_COUNT read after the reset gave %h response %0d", data, response));
    end
    $display("cycle %0d: first read after the reset accepted at cycle %0d, %0d cycles after the release", cycle,
             last_ar_accept_cycle, last_ar_accept_cycle - core_release_cycle);
    check_read(REG_SCRATCH, expected_scratch, RESP_OKAY, "SCRATCH after the reset");
    check_read(REG_STATUS, 32'h0, RESP_OKAY, "STATUS during the index clear");
    scratch_model = expected_scratch;
    wait_case_done(second_case);
    expect_idle_stream(300);
    check_read(REG_MESSAGE_COUNT, case_tiles[second_case], RESP_OKAY, "MESSAGE_COUNT");
    check_read(REG_GLYPH_HIT_COUNT, case_glyph_hits[second_case], RESP_OKAY, "GLYPH_HIT_COUNT");

    // Core resets while the engines read a band
    if (!both) begin
      load_case("reset_c", third_case);
      restart_case = third_case;
      request_reset(CORE_RESET_CYCLES, 0);
      wait_resets_released();
      reset_in_analysis(third_case, ANALYSIS_RESETS);
      check_read(REG_MESSAGE_COUNT, case_tiles[third_case], RESP_OKAY, "MESSAGE_COUNT");
    end

    // Short resets in register transfers
    reset_sweep(reset_cycles, both ? reset_cycles : 0);
    wait_cycles(INDEX_CLEAR_CYCLES + 100);
    check_read(REG_STATUS, STATUS_IDLE, RESP_OKAY, "STATUS");
    check_read(REG_MESSAGE_COUNT, 32'h0, RESP_OKAY, "MESSAGE_COUNT");

    // Make sure some core resets fell inside a pulse of axil_aclk
    if (!both) begin
      $display("%0d of %0d core resets fell in a high phase of axil_aclk, %0d pulses checked", core_falls_in_pulse,
               core_resets, axil_pulses_checked);
      if (core_falls_in_pulse < 4) begin
        bench_fail($sformatf("only %0d core resets fell in a high phase of axil_aclk", core_falls_in_pulse));
      end
    end
  endtask

  task automatic run_reset_axil();
    int index;
    logic [31:0] data;
    load_case("mixed_short", index);
    restart_case = index;
    out_ready_percent = 40;
    wait_resets_released();
    check_write(REG_SCRATCH, 32'h1234_5678, 4'hF, RESP_OKAY, "SCRATCH");
    scratch_model = 32'h1234_5678;
    check_read(REG_SCRATCH, scratch_model, RESP_OKAY, "SCRATCH");

    // Register port resets in transfers, in traffic
    reset_sweep(0, AXIL_RESET_CYCLES);
    if (out_tile >= case_tiles[index]) begin
      bench_fail("mixed_short ended before the register port resets");
    end

    // Register port reset with idle transfers
    check_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "SCRATCH");
    request_reset(0, AXIL_RESET_CYCLES);
    check_read(REG_SCRATCH, 32'h0, RESP_OKAY, "SCRATCH after the register port reset");
    scratch_model = 32'h0;
    check_read(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    wait_case_done(index);
    expect_idle_stream(300);
    check_read(REG_MESSAGE_COUNT, case_tiles[index], RESP_OKAY, "MESSAGE_COUNT");
    check_read(REG_GLYPH_HIT_COUNT, case_glyph_hits[index], RESP_OKAY, "GLYPH_HIT_COUNT");
    check_read(REG_STATUS, case_framing_error[index] ? STATUS_IDLE | STATUS_FRAMING_ERROR : STATUS_IDLE, RESP_OKAY,
               "STATUS");
    read_register(REG_SCRATCH, data);
    if (data !== scratch_model) begin
      bench_fail($sformatf("SCRATCH read %h, expected %h", data, scratch_model));
    end
  endtask

  // Register port in a core reset
  localparam int PORT_PLACES = 5;
  localparam int PORT_TILES = 2;
  localparam int PORT_MESSAGES_BEFORE = 2;
  localparam int PORT_GLYPH_HITS_BEFORE = 1;

  typedef enum int {
    PRESENTED_BEFORE,
    PRESENTED_STOPPED,
    PRESENTED_AT_RELEASE,
    PRESENTED_AFTER
  } port_place_t;

  logic [11:0] port_reads [$] = '{REG_CONTROL, REG_STATUS, REG_MESSAGE_COUNT, REG_GLYPH_HIT_COUNT};
  logic [11:0] port_writes [$] = '{REG_CONTROL, REG_STATUS};
  int port_trials = 0;
  int port_places_seen [4] = '{0, 0, 0, 0};

  function automatic string port_register_name(input logic [11:0] address);
    case (address)
      REG_CONTROL: return "CONTROL";
      REG_STATUS: return "STATUS";
      REG_MESSAGE_COUNT: return "MESSAGE_COUNT";
      REG_GLYPH_HIT_COUNT: return "GLYPH_HIT_COUNT";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  // Value of a core register before the reset, once port_prepare has run
  function automatic logic [31:0] port_value_before(input logic [11:0] address);
    case (address)
      REG_CONTROL: return 32'h1;
      REG_STATUS: return STATUS_IDLE;
      REG_MESSAGE_COUNT: return PORT_MESSAGES_BEFORE;
      REG_GLYPH_HIT_COUNT: return PORT_GLYPH_HITS_BEFORE;
      default: return 32'h0;
    endcase
  endfunction

  // Value read back after a write of 1 performed once the core is released, during the index clear
  function automatic logic [31:0] port_value_written(input logic [11:0] address);
    case (address)
      REG_CONTROL: return 32'h1;
      default: return 32'h0;
    endcase
  endfunction

  // Give a register its value before the reset
  task automatic port_prepare(input logic [11:0] address);
    case (address)
      REG_CONTROL: check_write(REG_CONTROL, 32'h1, 4'h1, RESP_OKAY, "CONTROL.CACHE_RESET before a core reset");
      default: ;
    endcase
  endtask

  // Place the fall of core_rst_n against a transfer
  // The sequence starts at an axil_aclk edge S. The master presents the transfer at the edge `place` + 2 after S,
  // and core_rst_n falls after core_clk edge 6 + axil_low after S, a quarter of a cycle in when core_low is 0 and
  // three quarters in when it is 1. Places 0 and 1 are the last two edges before the fall, and the higher places
  // reach up to the divider's stop and past it.
  task automatic port_trial(input bit write, input logic [11:0] address, input int place, input bit axil_low,
                            input bit core_low, input int case_index);
    string what;
    realtime start_time;
    realtime planned_fall;
    realtime presented_time;
    realtime taken_time;
    realtime answered_time;
    realtime released_time;
    realtime previous_time;
    realtime period;
    bit fell;
    bit done;
    bit answer_seen;
    int aw_taken;
    int w_taken;
    int ar_taken;
    port_place_t presented;
    port_place_t expected;
    logic [31:0] data;
    logic [31:0] value_before;
    logic [1:0] response;
    bit lost;
    what = $sformatf("%s of %s presented at place %0d, core_rst_n falling in the %s phase of core_clk and the %s phase of axil_aclk",
                     {text_if(write, "write"), text_if(!write, "read")}, port_register_name(address), place,
                     {text_if(core_low, "low"), text_if(!core_low, "high")},
                     {text_if(axil_low, "low"), text_if(!axil_low, "high")});

    // Start from an idle slice that has sent its first messages
    @(negedge core_clk);
    while (messages_done < PORT_MESSAGES_BEFORE || s_axis_pix_tready !== 1'b1) begin
      @(negedge core_clk);
    end
    wait_cycles(16);
    value_before = port_value_before(address);
    if (!write) begin
      port_prepare(address);
      check_read(address, value_before, RESP_OKAY, {port_register_name(address), " before a core reset"});
    end

    // Run the master, the reset and a watch of the port from one axil_aclk edge
    period = core_period > 0.0 ? core_period : period_ns;
    @(negedge core_clk);
    @(posedge axil_aclk);
    start_time = $realtime;
    planned_fall = start_time + (6.0 + axil_low + (core_low ? 0.75 : 0.25)) * period;
    done = 1'b0;
    fell = 1'b0;
    answer_seen = 1'b0;
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    presented_time = -1.0;
    taken_time = -1.0;
    answered_time = -1.0;
    released_time = -1.0;
    previous_time = -1.0;
    fork
      begin
        repeat (5 + axil_low) begin
          @(posedge core_clk);
        end
        @(negedge core_clk);
        core_fall_offset_ps = int'((core_low ? 0.75 : 0.25) * period * 1000.0);
        restart_case = case_index;
        core_reset_request = CORE_RESET_CYCLES;
      end
      begin
        repeat (place) begin
          @(posedge axil_aclk);
        end
        if (write) begin
          axil_write(address, 32'h1, 4'hF, 0, 0, response, lost);
        end else begin
          axil_read(address, 0, 1'b0, data, response, lost);
        end
        done = 1'b1;
      end
      while (!done || released_time < 0.0) begin
        @(posedge axil_aclk);
        fell = fell || core_rst_n !== 1'b1;
        if (fell && released_time < 0.0 && !core_in_reset()) begin
          released_time = $realtime;
        end
        if (presented_time < 0.0 && (s_axil_awvalid === 1'b1 || s_axil_arvalid === 1'b1)) begin
          presented_time = $realtime;
        end
        if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
          aw_taken++;
          taken_time = $realtime;
        end
        if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
          w_taken++;
        end
        if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
          ar_taken++;
          taken_time = $realtime;
        end
        if (!answer_seen && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)) begin
          answer_seen = 1'b1;
          answered_time = previous_time;
        end
        previous_time = $realtime;
      end
    join
    core_fall_offset_ps = 0;
    port_trials++;

    // Check that the fall and the transfer met as planned
    if (core_fall_time < planned_fall - 0.002 || core_fall_time > planned_fall + 0.002 || released_time < 0.0) begin
      bench_fail($sformatf("%s: core_rst_n fell at %0.3f ns instead of %0.3f ns", what, core_fall_time, planned_fall));
    end
    if (presented_time < core_fall_time) begin
      presented = PRESENTED_BEFORE;
    end else if (presented_time < released_time) begin
      presented = PRESENTED_STOPPED;
    end else if (presented_time == released_time) begin
      presented = PRESENTED_AT_RELEASE;
    end else begin
      presented = PRESENTED_AFTER;
    end
    if (place < 2) begin
      expected = PRESENTED_BEFORE;
    end else if (place < 3 + axil_low) begin
      expected = PRESENTED_STOPPED;
    end else if (place == 3 + axil_low) begin
      expected = PRESENTED_AT_RELEASE;
    end else begin
      expected = PRESENTED_AFTER;
    end
    if (presented != expected) begin
      bench_fail($sformatf("%s: presented at %0.3f ns, %s, with the fall at %0.3f ns and the release seen at %0.3f ns",
                           what, presented_time, presented.name(), core_fall_time, released_time));
    end
    port_places_seen[presented]++;

    // Check that the transfer was taken exactly once, and never in the reset
    if (write ? aw_taken != 1 || w_taken != 1 : ar_taken != 1) begin
      bench_fail($sformatf("%s: taken %0d times", what, write ? (aw_taken > w_taken ? aw_taken : w_taken) : ar_taken));
    end
    if (taken_time > core_fall_time && taken_time < released_time) begin
      bench_fail($sformatf("%s: taken at %0.3f ns, in the core reset from %0.3f ns to %0.3f ns", what, taken_time,
                           core_fall_time, released_time));
    end
    if (taken_time != (presented == PRESENTED_STOPPED ? released_time : presented_time)) begin
      bench_fail($sformatf("%s: taken at %0.3f ns, expected at %0.3f ns", what, taken_time,
                           presented == PRESENTED_STOPPED ? released_time : presented_time));
    end
    if (lost || response !== RESP_OKAY) begin
      bench_fail($sformatf("%s: response %0d%s", what, response, text_if(lost, " (lost)")));
    end

    // Check the write's edge and its effect
    if (write) begin
      if (answered_time > core_fall_time && answered_time < released_time) begin
        bench_fail($sformatf("%s: write performed at %0.3f ns, in the core reset from %0.3f ns to %0.3f ns", what,
                             answered_time, core_fall_time, released_time));
      end
      check_read(address, answered_time < core_fall_time ? 32'h0 : port_value_written(address), RESP_OKAY,
                 {port_register_name(address), " after a ", what});
      $display("cycle %0d: %s taken at %0.3f ns, performed at %0.3f ns, reset from %0.3f ns to %0.3f ns", cycle, what,
               taken_time, answered_time, core_fall_time, released_time);
      return;
    end

    // Check the read data: the value before the reset, the reset value, or either for a read answered in the reset
    if (answered_time < core_fall_time ? data !== value_before
        : answered_time >= released_time ? data !== 32'h0 : data !== value_before && data !== 32'h0) begin
      bench_fail($sformatf("%s: read %h, answered at %0.3f ns, the value before the reset is %h and the reset value 0",
                           what, data, answered_time, value_before));
    end
    $display("cycle %0d: %s taken at %0.3f ns, answered at %0.3f ns with %h, reset from %0.3f ns to %0.3f ns", cycle,
             what, taken_time, answered_time, data, core_fall_time, released_time);
  endtask

  task automatic run_reset_port();
    int index;
    load_case("cache_reset", index);
    if (case_tiles[index] <= PORT_TILES || case_glyph_hits[index] == 0) begin
      bench_fail("cache_reset does not start with the tiles that this run expects");
    end
    pix_hold_tile = PORT_TILES;
    restart_case = index;
    core_fall_anywhere = 1'b1;
    wait_resets_released();

    // Every core register, read and written, at each place of each fall
    foreach (port_reads[i]) begin
      for (int fall = 0; fall < 4; fall++) begin
        for (int place = 0; place < PORT_PLACES; place++) begin
          port_trial(1'b0, port_reads[i], place, fall[1], fall[0], index);
        end
      end
    end
    foreach (port_writes[i]) begin
      for (int fall = 0; fall < 4; fall++) begin
        for (int place = 0; place < PORT_PLACES; place++) begin
          port_trial(1'b1, port_writes[i], place, fall[1], fall[0], index);
        end
      end
    end
    $display("%0d transfers against a core reset: %0d presented before the fall, %0d while the divider ran or stood, %0d at the release, %0d after it",
             port_trials, port_places_seen[PRESENTED_BEFORE], port_places_seen[PRESENTED_STOPPED],
             port_places_seen[PRESENTED_AT_RELEASE], port_places_seen[PRESENTED_AFTER]);
  endtask

  // Sequencer
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    core_random_state = 32'h9E37_79B9 ^ 32'(seed);
    sequence_random_state = 32'h85EB_CA6B ^ (32'(seed) << 7);
    $display("cce_slice_tb: test %s, seed %0d, core_clk period %0.4f ns, cases in %s", test_name, seed, period_ns, case_dir);
    case (test_name)
      "workload": run_traffic("workload", 1'b0);
      "backpressure": run_traffic("mixed", 1'b1);
      "glyph", "bars", "lap", "palette", "latency": run_traffic(test_name, 1'b0);
      "axil": run_axil();
      "scan_shift": run_scan_shift();
      "reset_core": run_reset(1'b0);
      "reset_axil": run_reset_axil();
      "reset_both": run_reset(1'b1);
      "reset_port": run_reset_port();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d tiles sent, %0d messages checked, %0d core resets, %0d register port resets, %0d cycles", total_tiles_sent,
             total_messages, core_resets, axil_resets, cycle);
    @(negedge core_clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
