// Four-state check after reset

`timescale 1ns/1ps

module cce_four_state_tb;

  localparam real PERIOD_NS = 0.9376;

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        axil_aresetn;
  logic        axil_aclk;
  logic        s_axis_pix_tready;
  logic [63:0] m_axis_enc_tdata;
  logic [7:0]  m_axis_enc_tkeep;
  logic        m_axis_enc_tlast;
  logic        m_axis_enc_tvalid;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [7:0]  scan_out;
  int          errors = 0;

  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  cce_slice dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axil_aresetn      (axil_aresetn),
    .axil_aclk         (axil_aclk),
    .s_axis_pix_tdata  (32'd0),
    .s_axis_pix_tuser  (36'd0),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_enc_tdata  (m_axis_enc_tdata),
    .m_axis_enc_tkeep  (m_axis_enc_tkeep),
    .m_axis_enc_tlast  (m_axis_enc_tlast),
    .m_axis_enc_tvalid (m_axis_enc_tvalid),
    .m_axis_enc_tready (1'b1),
    .s_axil_awaddr     (12'd0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'd0),
    .s_axil_wstrb      (4'd0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (12'd0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b1),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // Check one control output for unknown bits
  task automatic check(input string name, input logic [7:0] value, input int cycle);
    if ($isunknown(value)) begin
      $display("cycle %0d: %s is unknown (%b)", cycle, name, value);
      errors++;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    axil_aresetn = 1'b0;
    $display("four-state check: both resets low for 20 cycles, core_rst_n released first, axil_aresetn 19 cycles later");
    repeat (21) @(posedge core_clk);
    #0.001;
    core_rst_n = 1'b1;
    repeat (19) @(posedge core_clk);
    #0.001;
    axil_aresetn = 1'b1;

    // Leave time for the synchronizers and the index clear
    repeat (300) @(posedge core_clk);

    // Check the control outputs for 64 cycles
    for (int cycle = 0; cycle < 64; cycle++) begin
      // Sample the divided clock in the high phase, where a gated pulse shows
      @(posedge core_clk);
      #(PERIOD_NS / 4.0);
      check("axil_aclk", {7'd0, axil_aclk}, cycle);
      @(negedge core_clk);
      check("s_axis_pix_tready", {7'd0, s_axis_pix_tready}, cycle);
      check("m_axis_enc_tvalid", {7'd0, m_axis_enc_tvalid}, cycle);
      check("m_axis_enc_tlast", {7'd0, m_axis_enc_tlast}, cycle);
      check("m_axis_enc_tkeep", m_axis_enc_tkeep, cycle);
      check("s_axil_awready", {7'd0, s_axil_awready}, cycle);
      check("s_axil_wready", {7'd0, s_axil_wready}, cycle);
      check("s_axil_bvalid", {7'd0, s_axil_bvalid}, cycle);
      check("s_axil_arready", {7'd0, s_axil_arready}, cycle);
      check("s_axil_rvalid", {7'd0, s_axil_rvalid}, cycle);
      check("scan_out", scan_out, cycle);
    end

    // Check the divider toggle, which has no reset of its own
    if ($isunknown(dut.u_clock_reset.divider_toggle) || $isunknown(axil_aclk)) begin
      $display("four-state check: the divider toggle or axil_aclk is unknown after the reset sequence");
      errors++;
    end

    if (errors == 0) begin
      $display("four-state check: no control output unknown after reset");
      $display("FOUR STATE PASS");
    end else begin
      $display("four-state check: %0d unknown values", errors);
      $error("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
