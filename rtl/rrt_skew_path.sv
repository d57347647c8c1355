// ============================================================================
// rrt_skew_path.sv    Excess accumulator and waiting estimate of one path
// ============================================================================

module rrt_skew_path
  import rrt_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  // Samples of this path in this cycle, lane 0 first, and the sum and
  // larger one of the two samples of the cycle
  input  logic [1:0]             hit,
  input  logic [DELAY_BITS-1:0]  sample_excess [2],
  input  logic [DELAY_BITS:0]    pair_sum,
  input  logic [DELAY_BITS-1:0]  pair_largest,

  // Samples per estimate and clear
  input  logic [7:0]             target,
  input  logic                   single,
  input  logic                   clear,

  // Waiting estimate
  output logic                   waiting_valid,
  output logic [SUM_BITS-1:0]    waiting_sum,
  output logic [DELAY_BITS-1:0]  waiting_largest,
  input  logic                   grant,
  output logic [1:0]             lost
);

  logic                   accumulator_clock;
  logic                   enable;

  logic [SUM_BITS-1:0]    sum;
  logic [DELAY_BITS-1:0]  largest;
  logic [7:0]             count;

  logic                   split;
  logic                   both;
  logic [DELAY_BITS:0]    added_sum;
  logic [DELAY_BITS-1:0]  added_largest;
  logic [1:0]             added_count;
  logic [SUM_BITS-1:0]    next_sum;
  logic [DELAY_BITS-1:0]  next_largest;
  logic [7:0]             next_count;
  logic                   done;
  logic                   first_done;
  logic                   second_done;
  logic                   slot_free;

  // ==========================================================================
  // Accumulator clock gate
  // ==========================================================================

  assign enable = (hit != '0) || clear || reset;

  rrt_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (accumulator_clock)
  );

  // ==========================================================================
  // Samples of this cycle
  // ==========================================================================

  // When the lane 0 sample completes an estimate, the lane 1 sample of the
  // same path is split off and starts the next one (with one sample per
  // estimate it is an estimate of its own, and is lost behind lane 0's).
  assign split = (hit == 2'b11) && ((count + 1'b1) == target);
  assign both  = (hit == 2'b11) && !split;

  always_comb begin
    if (both) begin
      added_sum     = pair_sum;
      added_largest = pair_largest;
      added_count   = 2'd2;
    end else if (hit[0]) begin
      added_sum     = {1'b0, sample_excess[0]};
      added_largest = sample_excess[0];
      added_count   = 2'd1;
    end else if (hit[1]) begin
      added_sum     = {1'b0, sample_excess[1]};
      added_largest = sample_excess[1];
      added_count   = 2'd1;
    end else begin
      added_sum     = '0;
      added_largest = '0;
      added_count   = 2'd0;
    end
  end

  assign next_sum     = sum + SUM_BITS'(added_sum);
  assign next_largest = (added_largest > largest) ? added_largest : largest;
  assign next_count   = count + 8'(added_count);
  assign done         = (hit != '0) && (next_count == target);
  assign first_done   = done && (split || (hit == 2'b01));
  assign second_done  = (done && hit[1] && !split) || (split && single);

  // ==========================================================================
  // Accumulator and waiting estimate
  // ==========================================================================

  always_ff @(posedge accumulator_clock) begin
    if (reset || clear || (done && !split) || (split && single)) begin
      sum     <= '0;
      largest <= '0;
      count   <= '0;
    end else if (split) begin
      sum     <= SUM_BITS'(sample_excess[1]);
      largest <= sample_excess[1];
      count   <= 8'd1;
    end else begin
      sum     <= next_sum;
      largest <= next_largest;
      count   <= next_count;
    end
  end

  // A new estimate needs a free slot; one formed while the slot still waits
  // is lost, and so is lane 1's when lane 0's has just taken the slot.
  assign slot_free = !waiting_valid || grant;
  assign lost[0]   = !clear && first_done && !slot_free;
  assign lost[1]   = !clear && second_done && (first_done || !slot_free);

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      waiting_valid <= 1'b0;
    end else if (done && slot_free) begin
      waiting_valid <= 1'b1;
    end else if (grant) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge accumulator_clock) begin
    if (done && slot_free) begin
      waiting_sum     <= next_sum;
      waiting_largest <= next_largest;
    end
  end

endmodule
