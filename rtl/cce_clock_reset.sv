// Clocks and resets

module cce_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axil_aresetn,
  input  logic scan_mode,
  output logic axil_clk,
  output logic axil_aclk,
  output logic core_reset,
  output logic core_rst_sync_n,
  output logic axil_reset,
  output logic axil_rst_sync_n,
  output logic axil_phase
);

  logic core_release;
  logic core_pin_sync;
  logic axil_pin_sync;
  logic divider_hold;
  logic core_pin_last;
  logic core_pin_rise;
  logic divider_toggle;
  logic axil_release;

  // Synchronize the core reset release
  cce_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (1)
  ) u_sync_core (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_release)
  );

  // In test mode the pin resets the core directly
  cce_reset_select u_core_select (
    .test_mode (scan_mode),
    .pin_n     (core_rst_n),
    .release_n (core_release),
    .reset_n   (core_rst_sync_n)
  );
  assign core_reset = !core_rst_sync_n;

  // Synchronize both reset pins for the divider
  // The divider must only stop or start on a clock edge, so it never sees the
  // asynchronous assertion and always ends on a whole pulse.
  cce_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (0)
  ) u_sync_core_pin (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (core_rst_n),
    .q       (core_pin_sync)
  );

  cce_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (0)
  ) u_sync_axil_pin (
    .clk     (core_clk),
    .clear_n (1'b1),
    .d       (axil_aresetn),
    .q       (axil_pin_sync)
  );

  // Hold the divider for a core reset alone
  // While axil_aresetn is low the divider runs, so the register port and its
  // master get clock edges in their reset even when both resets are low.
  assign divider_hold = !core_pin_sync && axil_pin_sync;

  // Find the release of the core reset
  always_ff @(posedge core_clk) begin
    core_pin_last <= core_pin_sync;
  end

  assign core_pin_rise = core_pin_sync && !core_pin_last;

  // Toggle on alternate core cycles
  // The toggle is also cleared for one cycle at the core reset's release, so
  // that it has a known phase even after both resets were low from power-up.
  always_ff @(posedge core_clk) begin
    if (divider_hold || core_pin_rise) begin
      divider_toggle <= 1'b0;
    end else begin
      divider_toggle <= !divider_toggle;
    end
  end

  assign axil_phase = divider_toggle;

  // Divide the core clock by two
  cce_clock_gate u_divider_gate (
    .clk         (core_clk),
    .enable      (divider_toggle),
    .test_enable (scan_mode),
    .gated_clk   (axil_clk)
  );

  assign axil_aclk = axil_clk;

  // Synchronize the register port reset release
  cce_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (1)
  ) u_sync_axil (
    .clk     (axil_clk),
    .clear_n (axil_aresetn),
    .d       (1'b1),
    .q       (axil_release)
  );

  // In test mode the pin resets the register port directly
  cce_reset_select u_axil_select (
    .test_mode (scan_mode),
    .pin_n     (axil_aresetn),
    .release_n (axil_release),
    .reset_n   (axil_rst_sync_n)
  );
  assign axil_reset = !axil_rst_sync_n;

endmodule
