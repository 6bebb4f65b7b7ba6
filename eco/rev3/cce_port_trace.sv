// Port trace of cce_slice

module cce_port_trace (
  input logic        core_clk,
  input logic        axil_aclk,
  input logic        axil_aresetn,
  input logic [63:0] m_axis_enc_tdata,
  input logic [7:0]  m_axis_enc_tkeep,
  input logic        m_axis_enc_tlast,
  input logic        m_axis_enc_tvalid,
  input logic        m_axis_enc_tready,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready
);

  int          file = 0;
  string       path;
  longint      cycle = 0;
  realtime     core_edge_time = -1.0;
  logic [11:0] write_address = '0;
  logic [11:0] read_address = '0;

  // Open the trace named by +trace=PATH, else record nothing
  initial begin
    if ($value$plusargs("trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $error("cannot write the port trace %s", path);
      end
    end
  end

  // Count core edges and record each stream beat
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_edge_time = $realtime;
    if (file != 0 && m_axis_enc_tvalid === 1'b1 && m_axis_enc_tready === 1'b1) begin
      $fdisplay(file, "beat %0d %h %h %b", cycle, m_axis_enc_tdata, m_axis_enc_tkeep, m_axis_enc_tlast);
    end
  end

  // Record each register port response with the address it answers
  // The register clock rises with a core edge, and this block can run before
  // the core block in the same time step, so the edge is taken from the time.
  always @(posedge axil_aclk) begin
    longint edge_number;
    if (file != 0 && axil_aclk === 1'b1 && axil_aresetn === 1'b1) begin
      edge_number = $realtime == core_edge_time ? cycle : cycle + 1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1) begin
        $fdisplay(file, "write %0d %h %b", edge_number, write_address, s_axil_bresp);
      end
      if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1) begin
        $fdisplay(file, "read %0d %h %h %b", edge_number, read_address, s_axil_rdata, s_axil_rresp);
      end
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
        write_address = s_axil_awaddr;
      end
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
        read_address = s_axil_araddr;
      end
    end
  end

  // Close the trace with its last edge, so that a cut trace shows
  final begin
    if (file != 0) begin
      $fdisplay(file, "end %0d", cycle);
      $fclose(file);
    end
  end

endmodule

bind cce_slice cce_port_trace u_port_trace (.*);
