// Register port

module cce_axil_regs
  import cce_pkg::*;
#(
  parameter int NUM_BAR_ENGINES = 6
) (
  input  logic        axil_clk,
  input  logic        axil_reset,
  input  logic        axil_rst_sync_n,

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

  output logic        cache_reset_write,
  output logic        framing_clear_write,
  input  logic        cache_reset_busy,
  input  logic        framing_error,
  input  logic        slice_idle,
  input  logic [31:0] message_count,
  input  logic [31:0] glyph_hit_count
);

  // Register map, word addresses
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CONFIG = 10'd1;
  localparam logic [9:0] ADDR_CONTROL = 10'd2;
  localparam logic [9:0] ADDR_STATUS = 10'd3;
  localparam logic [9:0] ADDR_MESSAGE_COUNT = 10'd4;
  localparam logic [9:0] ADDR_GLYPH_HIT_COUNT = 10'd5;
  localparam logic [9:0] ADDR_SCRATCH = 10'd6;

  localparam logic [31:0] ID_VALUE = 32'h4343_4501;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(BAND_HEIGHT), 4'd0, 4'(NUM_BAR_ENGINES)};

  logic        aw_ready;
  logic        w_ready;
  logic        b_valid;
  logic        ar_ready;
  logic        read_held;
  logic        r_valid;
  logic [9:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;
  logic        write_perform;
  logic [9:0]  read_addr;
  logic [31:0] scratch_before;
  logic        busy_before;
  logic        framing_before;
  logic        write_error;
  logic        read_error;

  // Answer SLVERR (2) for an unmapped address, else OKAY (0)
  assign s_axil_bresp = {write_error, 1'b0};
  assign s_axil_rresp = {read_error, 1'b0};

  // Gate the handshake outputs with the reset
  // The handshakes inside use the registers alone, which the synchronous
  // reset clears at the next edge, so the asynchronous gate stays off every
  // internal path.
  assign s_axil_awready = aw_ready & axil_rst_sync_n;
  assign s_axil_wready = w_ready & axil_rst_sync_n;
  assign s_axil_bvalid = b_valid & axil_rst_sync_n;
  assign s_axil_arready = ar_ready & axil_rst_sync_n;
  assign s_axil_rvalid = r_valid & axil_rst_sync_n;

  // Perform the write once address and data are held
  assign write_perform = !aw_ready && !w_ready && !b_valid;
  assign write_mapped = write_addr <= ADDR_SCRATCH;

  // Request core-side actions for the write edge
  // These are combinational from the held write, so they are 1 exactly in
  // the register cycle that ends with the edge performing the write.
  assign cache_reset_write = write_perform && write_addr == ADDR_CONTROL && write_strb[0] && write_data[0];
  assign framing_clear_write = write_perform && write_addr == ADDR_STATUS && write_strb[0] && write_data[0];

  // Keep the writable fields as they were before the last edge
  // A read takes only its address at the handshake and selects its data at
  // the next edge, so the inputs meet nothing but registers. These copies
  // give it the values of the handshake edge, before a write performed there.
  always_ff @(posedge axil_clk) begin
    scratch_before <= scratch;
    busy_before <= cache_reset_busy;
    framing_before <= framing_error;
  end

  // Select the read value
  assign read_mapped = read_addr <= ADDR_SCRATCH;

  always_comb begin
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CONTROL: read_value = {31'd0, busy_before};
      ADDR_STATUS: read_value = {30'd0, slice_idle, framing_before};
      ADDR_MESSAGE_COUNT: read_value = message_count;
      ADDR_GLYPH_HIT_COUNT: read_value = glyph_hit_count;
      ADDR_SCRATCH: read_value = scratch_before;
      default: read_value = 32'd0;
    endcase
  end

  // Write address and data channels
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      aw_ready <= 1'b1;
      w_ready <= 1'b1;
    end else begin
      if (s_axil_awvalid && aw_ready) begin
        aw_ready <= 1'b0;
      end
      if (s_axil_wvalid && w_ready) begin
        w_ready <= 1'b0;
      end
      if (b_valid && s_axil_bready) begin
        aw_ready <= 1'b1;
        w_ready <= 1'b1;
      end
    end
  end

  // Load the address and data registers on every edge of an idle channel
  // The last load is the handshake's, and no input drives an enable.
  always_ff @(posedge axil_clk) begin
    if (aw_ready) begin
      write_addr <= s_axil_awaddr[11:2];
    end
    if (w_ready) begin
      write_data <= s_axil_wdata;
      write_strb <= s_axil_wstrb;
    end
  end

  // Write response
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      b_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      if (write_perform) begin
        b_valid <= 1'b1;
        write_error <= !write_mapped;
      end
      if (b_valid && s_axil_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  // Scratch register with byte strobes
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      scratch <= 32'd0;
    end else if (write_perform && write_addr == ADDR_SCRATCH) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strb[lane]) begin
          scratch[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Read channel, answered at the edge after the address handshake
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      ar_ready <= 1'b1;
      read_held <= 1'b0;
      r_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_held <= s_axil_arvalid && ar_ready;
      if (s_axil_arvalid && ar_ready) begin
        ar_ready <= 1'b0;
      end
      if (read_held) begin
        r_valid <= 1'b1;
        read_error <= !read_mapped;
      end
      if (r_valid && s_axil_rready) begin
        ar_ready <= 1'b1;
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_ready) begin
      read_addr <= s_axil_araddr[11:2];
    end
    if (read_held) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
