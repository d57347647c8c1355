// ============================================================================
// rrt_skew_path.sv    Excess accumulator and waiting estimate of one path
// ============================================================================

module rrt_skew_path
  import rrt_pkg::*;
#(
  parameter int PATH = 0
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  // Samples of this cycle, lane 0 first
  input  logic [1:0]             sample_valid,
  input  logic [PATH_BITS-1:0]   sample_path   [2],
  input  logic [DELAY_BITS-1:0]  sample_excess [2],

  // Samples per estimate and clear
  input  logic [7:0]             target,
  input  logic                   clear,

  // Waiting estimate
  output logic                   waiting_valid,
  output logic [SUM_BITS-1:0]    waiting_sum,
  output logic [DELAY_BITS-1:0]  waiting_largest,
  input  logic                   grant,
  output logic [1:0]             lost
);

  logic                   accumulator_clock;
  logic [1:0]             hit;
  logic                   enable;

  logic [SUM_BITS-1:0]    sum;
  logic [DELAY_BITS-1:0]  largest;
  logic [7:0]             count;

  logic [SUM_BITS-1:0]    first_sum;
  logic [DELAY_BITS-1:0]  first_largest;
  logic [7:0]             first_count;
  logic                   first_done;
  logic [SUM_BITS-1:0]    carried_sum;
  logic [DELAY_BITS-1:0]  carried_largest;
  logic [7:0]             carried_count;
  logic [SUM_BITS-1:0]    second_sum;
  logic [DELAY_BITS-1:0]  second_largest;
  logic [7:0]             second_count;
  logic                   second_done;
  logic                   slot_free;

  assign hit[0] = sample_valid[0] && (sample_path[0] == PATH_BITS'(PATH));
  assign hit[1] = sample_valid[1] && (sample_path[1] == PATH_BITS'(PATH));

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
  // Lane 0 sample, then lane 1 sample
  // ==========================================================================

  always_comb begin
    first_sum     = sum;
    first_largest = largest;
    first_count   = count;
    if (hit[0]) begin
      first_sum   = sum + SUM_BITS'(sample_excess[0]);
      first_count = count + 1'b1;
      if (sample_excess[0] > largest) begin
        first_largest = sample_excess[0];
      end
    end
  end

  assign first_done      = hit[0] && (first_count == target);
  assign carried_sum     = first_done ? '0 : first_sum;
  assign carried_largest = first_done ? '0 : first_largest;
  assign carried_count   = first_done ? '0 : first_count;

  always_comb begin
    second_sum     = carried_sum;
    second_largest = carried_largest;
    second_count   = carried_count;
    if (hit[1]) begin
      second_sum   = carried_sum + SUM_BITS'(sample_excess[1]);
      second_count = carried_count + 1'b1;
      if (sample_excess[1] > carried_largest) begin
        second_largest = sample_excess[1];
      end
    end
  end

  assign second_done = hit[1] && (second_count == target);

  // ==========================================================================
  // Accumulator and waiting estimate
  // ==========================================================================

  always_ff @(posedge accumulator_clock) begin
    if (reset || clear || second_done) begin
      sum     <= '0;
      largest <= '0;
      count   <= '0;
    end else begin
      sum     <= second_sum;
      largest <= second_largest;
      count   <= second_count;
    end
  end

  // A new estimate needs a free slot; one formed while the slot still waits
  // is lost. With one sample per estimate, lane 1 can find lane 0's there.
  assign slot_free = !waiting_valid || grant;
  assign lost[0]   = !clear && first_done && !slot_free;
  assign lost[1]   = !clear && second_done && (first_done || !slot_free);

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      waiting_valid <= 1'b0;
    end else if ((first_done || second_done) && slot_free) begin
      waiting_valid <= 1'b1;
    end else if (grant) begin
      waiting_valid <= 1'b0;
    end
  end

  always_ff @(posedge accumulator_clock) begin
    if (first_done && slot_free) begin
      waiting_sum     <= first_sum;
      waiting_largest <= first_largest;
    end else if (second_done && slot_free) begin
      waiting_sum     <= second_sum;
      waiting_largest <= second_largest;
    end
  end

endmodule
