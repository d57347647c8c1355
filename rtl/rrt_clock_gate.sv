// ============================================================================
// rrt_clock_gate.sv    Latch-based clock gate
// ============================================================================

module rrt_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  always_latch begin
    if (!clock) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latched;

endmodule
