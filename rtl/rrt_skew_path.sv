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

  // Sample counts one and two short of an estimate, and clear
  input  logic [7:0]             last,
  input  logic [7:0]             before_last,
  input  logic                   single,
  input  logic                   clear,

  // Waiting estimate; it waits until the port transfers it
  output logic                   request,
  output logic [SUM_BITS-1:0]    waiting_sum,
  output logic [DELAY_BITS-1:0]  waiting_largest,
  input  logic                   grant,
  input  logic                   transferred,

  // Estimates lost at this edge, by lane: always, or unless the waiting
  // estimate leaves the port at this edge
  output logic [1:0]             lost_always,
  output logic [1:0]             lost_held
);

  logic                   accumulator_clock;
  logic                   enable;

  logic [SUM_BITS-1:0]    sum;
  logic [DELAY_BITS-1:0]  largest;
  logic [7:0]             count;
  logic                   at_last;
  logic                   at_before_last;

  logic                   split;
  logic                   both;
  logic [DELAY_BITS:0]    added_sum;
  logic [DELAY_BITS-1:0]  added_largest;
  logic [1:0]             added_count;
  logic [SUM_BITS-1:0]    next_sum;
  logic [DELAY_BITS-1:0]  next_largest;
  logic [7:0]             next_count;
  logic                   restart;
  logic [7:0]             count_after;
  logic                   done;
  logic                   first_done;
  logic                   second_done;
  logic                   waiting_valid;
  logic                   handed;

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
  // The count is compared with the target a cycle ahead, in at_last and
  // at_before_last, so that the adders start from registers.
  assign split = (hit == 2'b11) && at_last;
  assign both  = (hit == 2'b11) && !at_last;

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
  assign done         = ((hit != '0) && at_last) || (both && at_before_last);
  assign first_done   = done && (split || (hit == 2'b01));
  assign second_done  = (done && hit[1] && !split) || (split && single);
  assign restart      = clear || (done && !split) || (split && single);

  always_comb begin
    if (restart) begin
      count_after = '0;
    end else if (split) begin
      count_after = 8'd1;
    end else begin
      count_after = next_count;
    end
  end

  // ==========================================================================
  // Accumulator and waiting estimate
  // ==========================================================================

  always_ff @(posedge accumulator_clock) begin
    if (reset || restart) begin
      sum     <= '0;
      largest <= '0;
    end else if (split) begin
      sum     <= SUM_BITS'(sample_excess[1]);
      largest <= sample_excess[1];
    end else begin
      sum     <= next_sum;
      largest <= next_largest;
    end
  end

  always_ff @(posedge accumulator_clock) begin
    if (reset) begin
      count          <= '0;
      at_last        <= SKEW_SAMPLES_LOG2_DEFAULT == 3'd0;
      at_before_last <= SKEW_SAMPLES_LOG2_DEFAULT == 3'd1;
    end else begin
      count          <= count_after;
      at_last        <= count_after == last;
      at_before_last <= count_after == before_last;
    end
  end

  // An estimate waits from its completion until the port transfers it,
  // including its time in the message stage (handed). A new estimate is
  // lost while the previous one waits, unless that one leaves at this edge.
  // skew_ready reaches this register only through transferred, which is
  // therefore the first choice.
  assign lost_always[0] = 1'b0;
  assign lost_always[1] = !clear && second_done && first_done;
  assign lost_held[0]   = !clear && first_done && waiting_valid;
  assign lost_held[1]   = !clear && second_done && !first_done && waiting_valid;
  assign request        = waiting_valid && !handed;

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      waiting_valid <= 1'b0;
      handed        <= 1'b0;
    end else if (transferred) begin
      waiting_valid <= done;
      handed        <= 1'b0;
    end else if (done && !waiting_valid) begin
      waiting_valid <= 1'b1;
      handed        <= 1'b0;
    end else if (grant) begin
      handed        <= 1'b1;
    end
  end

  // The held copy is free once the message stage has taken it, so the
  // write does not wait for skew_ready.
  always_ff @(posedge accumulator_clock) begin
    if (done && (!waiting_valid || handed)) begin
      waiting_sum     <= next_sum;
      waiting_largest <= next_largest;
    end
  end

endmodule
