// ============================================================================
// rrt_skew.sv    Per-path skew accumulators and estimate arbiter
// ============================================================================

module rrt_skew
  import rrt_pkg::*;
#(
  parameter int PATHS = 32
) (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  // Samples from the W3 registers, one slot per lane
  input  logic [1:0]             sample_valid,
  input  logic [PATH_BITS-1:0]   sample_path   [2],
  input  logic [DELAY_BITS-1:0]  sample_excess [2],

  // Settings
  input  logic [2:0]             samples_log2,
  input  logic                   clear,

  // Message port
  output logic                   skew_valid,
  input  logic                   skew_ready,
  output logic [SKEW_BITS-1:0]   skew_data,

  output logic [1:0]             lost
);

  logic [1:0]              input_valid;
  logic [PATH_BITS-1:0]    input_path   [2];
  logic [DELAY_BITS-1:0]   input_excess [2];
  logic [1:0]              decoded_hit   [PATHS];
  logic [1:0]              path_hit      [PATHS];
  logic [DELAY_BITS-1:0]   staged_excess [2];
  logic [7:0]              target;
  logic                    single;
  logic [DELAY_BITS:0]     pair_sum;
  logic [DELAY_BITS-1:0]   pair_largest;

  logic [PATHS-1:0]        waiting_valid;
  logic [SUM_BITS-1:0]     waiting_sum     [PATHS];
  logic [DELAY_BITS-1:0]   waiting_largest [PATHS];
  logic [PATHS-1:0]        grant;
  logic [1:0]              path_lost [PATHS];

  logic [PATHS-1:0]        above_last;
  logic [PATHS-1:0]        upper_request;
  logic [PATHS-1:0]        upper_first;
  logic [PATHS-1:0]        lower_first;
  logic [PATHS-1:0]        choice;
  logic                    take;
  logic                    offer;
  logic [PATH_BITS-1:0]    chosen_path;
  logic [SUM_BITS-1:0]     chosen_sum;
  logic [DELAY_BITS-1:0]   chosen_largest;
  logic [23:0]             chosen_mean;
  logic [1:0]              any_lost;

  // ==========================================================================
  // Input register; paths from PATHS up are not tracked
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid[0] <= sample_valid[0] && (sample_path[0] < PATH_BITS'(PATHS));
      input_valid[1] <= sample_valid[1] && (sample_path[1] < PATH_BITS'(PATHS));
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      input_path[lane]   <= sample_path[lane];
      input_excess[lane] <= sample_excess[lane];
    end
  end

  // ==========================================================================
  // Path decode and pair sums
  // ==========================================================================

  // A second register stage decodes the path and adds the two samples once
  // for all paths, so each path accumulator starts from registers.
  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      decoded_hit[path][0] = input_valid[0] && (input_path[0] == PATH_BITS'(path));
      decoded_hit[path][1] = input_valid[1] && (input_path[1] == PATH_BITS'(path));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      for (int path = 0; path < PATHS; path++) begin
        path_hit[path] <= '0;
      end
    end else begin
      for (int path = 0; path < PATHS; path++) begin
        path_hit[path] <= decoded_hit[path];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      staged_excess[lane] <= input_excess[lane];
    end
    pair_sum     <= {1'b0, input_excess[0]} + {1'b0, input_excess[1]};
    pair_largest <= (input_excess[1] > input_excess[0]) ? input_excess[1] : input_excess[0];
  end

  assign target = 8'd1 << samples_log2;
  assign single = samples_log2 == '0;

  // ==========================================================================
  // Paths
  // ==========================================================================

  for (genvar index = 0; index < PATHS; index++) begin : g_path
    rrt_skew_path u_path (
      .clock           (clock),
      .reset           (reset),
      .test_enable     (test_enable),
      .hit             (path_hit[index]),
      .sample_excess   (staged_excess),
      .pair_sum        (pair_sum),
      .pair_largest    (pair_largest),
      .target          (target),
      .single          (single),
      .clear           (clear),
      .waiting_valid   (waiting_valid[index]),
      .waiting_sum     (waiting_sum[index]),
      .waiting_largest (waiting_largest[index]),
      .grant           (grant[index]),
      .lost            (path_lost[index])
    );
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // Waiting paths above the last one served go first, then the rest. Nothing
  // leaves in the cycle of a clear, whose samples-per-estimate is already new.
  assign upper_request = waiting_valid & above_last;
  assign upper_first   = upper_request & (~upper_request + 1'b1);
  assign lower_first   = waiting_valid & (~waiting_valid + 1'b1);
  assign choice        = (upper_request != '0) ? upper_first : lower_first;
  assign take          = !skew_valid || skew_ready;
  assign offer         = (waiting_valid != '0) && !clear;
  assign grant         = (take && !clear) ? choice : '0;

  always_ff @(posedge clock) begin
    if (reset) begin
      above_last <= '0;
    end else if (take && offer) begin
      above_last <= ~((choice << 1) - 1'b1);
    end
  end

  always_comb begin
    chosen_path    = '0;
    chosen_sum     = '0;
    chosen_largest = '0;
    for (int path = 0; path < PATHS; path++) begin
      if (choice[path]) begin
        chosen_path    = chosen_path | PATH_BITS'(path);
        chosen_sum     = chosen_sum | waiting_sum[path];
        chosen_largest = chosen_largest | waiting_largest[path];
      end
    end
  end

  assign chosen_mean = 24'(chosen_sum >> samples_log2);

  // ==========================================================================
  // Message register
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      skew_valid <= 1'b0;
    end else if (take) begin
      skew_valid <= offer;
    end
  end

  always_ff @(posedge clock) begin
    if (take) begin
      skew_data <= {chosen_path, 2'b00, target, chosen_mean, 24'(chosen_largest)};
    end
  end

  // ==========================================================================
  // Lost estimates
  // ==========================================================================

  always_comb begin
    any_lost = '0;
    for (int path = 0; path < PATHS; path++) begin
      any_lost = any_lost | path_lost[path];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lost <= '0;
    end else begin
      lost <= any_lost;
    end
  end

endmodule
