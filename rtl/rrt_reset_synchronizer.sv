// ============================================================================
// rrt_reset_synchronizer.sv    Reset synchronizer with early ready reset
// ============================================================================

module rrt_reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic early_reset,
  output logic reset
);

  logic stage_1;
  logic stage_2;
  logic stage_3;
  logic stage_4;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Two plain stages make assertion synchronous as well. The third stage
  // drops ready one cycle before the fourth puts the rest into reset.
  always_ff @(posedge clock) begin
    stage_3 <= stage_2;
    stage_4 <= stage_3;
  end

  assign early_reset = !stage_3 && !test_mode;
  assign reset       = !stage_4 && !test_mode;

endmodule
