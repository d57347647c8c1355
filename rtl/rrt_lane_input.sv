// ============================================================================
// rrt_lane_input.sv    Two-descriptor lane buffer with registered ready
// ============================================================================

module rrt_lane_input
  import rrt_pkg::*;
(
  input  logic                   clock,
  input  logic                   early_reset,
  input  logic                   reset,

  // Port
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_BITS-1:0]   desc_data,
  input  logic [TIME_BITS-1:0]   fabric_time,

  // Steering
  input  logic                   initialized,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [DESC_BITS-1:0]   head_data,
  output logic [TIME_BITS-1:0]   head_arrival
);

  // The capture entry takes the port at every edge at which ready is high;
  // the hold entry keeps the older descriptor while the capture entry refills.
  logic                   capture_valid;
  logic [DESC_BITS-1:0]   capture_data;
  logic [TIME_BITS-1:0]   capture_arrival;
  logic                   hold_valid;
  logic [DESC_BITS-1:0]   hold_data;
  logic [TIME_BITS-1:0]   hold_arrival;
  logic                   move;
  logic                   capture_valid_next;
  logic                   hold_valid_next;

  // Oldest descriptor
  assign head_valid   = hold_valid || capture_valid;
  assign head_data    = hold_valid ? hold_data : capture_data;
  assign head_arrival = hold_valid ? hold_arrival : capture_arrival;

  // Entry moves
  assign move               = capture_valid && (hold_valid ? pop : !pop);
  assign hold_valid_next    = hold_valid ? (capture_valid || !pop) : (capture_valid && !pop);
  assign capture_valid_next = (desc_valid && desc_ready) || (capture_valid && hold_valid && !pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      capture_valid <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      hold_valid    <= hold_valid_next;
    end
  end

  always_ff @(posedge clock) begin
    if (early_reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= initialized && !(capture_valid_next && hold_valid_next);
    end
  end

  // Capture at the transfer edge, with the fabric time of that edge
  always_ff @(posedge clock) begin
    if (desc_ready) begin
      capture_data    <= desc_data;
      capture_arrival <= fabric_time;
    end
  end

  always_ff @(posedge clock) begin
    if (move) begin
      hold_data    <= capture_data;
      hold_arrival <= capture_arrival;
    end
  end

endmodule
