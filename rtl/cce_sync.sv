// Synchronizer

module cce_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_CLEAR = 0
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // Clear the stages at once when ASYNC_CLEAR is set, so a reset asserts without a clock
  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], d};
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
