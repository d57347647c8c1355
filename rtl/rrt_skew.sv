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

  // Each group of paths has its own copy of the samples and settings,
  // placed beside its accumulators, so that no register drives every path.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (PATHS + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [1:0]              input_valid;
  logic [PATH_BITS-1:0]    input_path   [2];
  logic [DELAY_BITS-1:0]   input_excess [2];
  logic [1:0]              decoded_hit   [PATHS];
  logic [1:0]              path_hit      [PATHS];
  logic [DELAY_BITS:0]     input_pair_sum;
  logic [DELAY_BITS-1:0]   input_pair_largest;

  logic [2:0]              setting_log2;
  logic [7:0]              setting_last;
  logic [7:0]              setting_before_last;
  logic                    setting_single;
  logic                    setting_clear;

  logic [PATHS-1:0]        request;
  logic [SUM_BITS-1:0]     waiting_sum     [PATHS];
  logic [DELAY_BITS-1:0]   waiting_largest [PATHS];
  logic [PATHS-1:0]        grant;
  logic [PATHS-1:0]        transferred;
  logic [1:0]              path_lost_always [PATHS];
  logic [1:0]              path_lost_held   [PATHS];

  logic [2:0]              message_log2;
  logic                    message_clear;
  logic [7:0]              target;
  logic [PATHS-1:0]        above_last;
  logic [PATHS-1:0]        upper_request;
  logic [PATHS-1:0]        upper_first;
  logic [PATHS-1:0]        lower_first;
  logic [PATHS-1:0]        choice;
  logic [PATHS-1:0]        chosen_above;
  logic                    offer;
  logic [PATH_BITS-1:0]    chosen_path;
  logic [SUM_BITS-1:0]     chosen_sum;
  logic [DELAY_BITS-1:0]   chosen_largest;
  logic [23:0]             chosen_mean;
  logic [SKEW_BITS-1:0]    offered_message;
  logic                    take;
  logic                    staged_valid;
  logic [SKEW_BITS-1:0]    staged_data;
  logic                    port_live;
  logic [1:0]              lost_always;
  logic [1:0]              lost_held;
  logic [PATH_BITS-1:0]    held_path [2];
  logic [1:0]              held_on_port;

  // Sample counts one and two short of an estimate of 2^log2 samples
  function automatic logic [7:0] short_of_target(input logic [2:0] log2, input logic [7:0] samples);
    return (8'd1 << log2) - samples;
  endfunction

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
  // Settings
  // ==========================================================================

  // The settings are decoded once here and reach the paths through the group
  // registers, two cycles after the register write. The clear and the
  // arbiter's copy follow the same two stages, so that every part of the
  // unit changes its samples per estimate at the same edge.
  always_ff @(posedge clock) begin
    if (reset) begin
      setting_log2        <= SKEW_SAMPLES_LOG2_DEFAULT;
      setting_last        <= short_of_target(SKEW_SAMPLES_LOG2_DEFAULT, 8'd1);
      setting_before_last <= short_of_target(SKEW_SAMPLES_LOG2_DEFAULT, 8'd2);
      setting_single      <= SKEW_SAMPLES_LOG2_DEFAULT == 3'd0;
      setting_clear       <= 1'b0;
      message_log2        <= SKEW_SAMPLES_LOG2_DEFAULT;
      message_clear       <= 1'b0;
    end else begin
      setting_log2        <= samples_log2;
      setting_last        <= short_of_target(samples_log2, 8'd1);
      setting_before_last <= short_of_target(samples_log2, 8'd2);
      setting_single      <= samples_log2 == 3'd0;
      setting_clear       <= clear;
      message_log2        <= setting_log2;
      message_clear       <= setting_clear;
    end
  end

  // ==========================================================================
  // Path decode and group registers
  // ==========================================================================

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

  assign input_pair_sum     = {1'b0, input_excess[0]} + {1'b0, input_excess[1]};
  assign input_pair_largest = (input_excess[1] > input_excess[0]) ? input_excess[1] : input_excess[0];

  // A group register loads when one of its paths takes a sample, and while
  // the settings change.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int FIRST = group * GROUP_SIZE;
    localparam int AFTER = (FIRST + GROUP_SIZE < PATHS) ? FIRST + GROUP_SIZE : PATHS;

    logic                   enable;
    logic                   group_clock;
    logic [DELAY_BITS-1:0]  excess [2];
    logic [DELAY_BITS:0]    pair_sum;
    logic [DELAY_BITS-1:0]  pair_largest;
    logic [7:0]             last;
    logic [7:0]             before_last;
    logic                   single;
    logic                   clearing;

    always_comb begin
      enable = reset || setting_clear || clearing;
      for (int path = FIRST; path < AFTER; path++) begin
        enable = enable || (decoded_hit[path] != '0);
      end
    end

    rrt_clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (reset) begin
        last        <= short_of_target(SKEW_SAMPLES_LOG2_DEFAULT, 8'd1);
        before_last <= short_of_target(SKEW_SAMPLES_LOG2_DEFAULT, 8'd2);
        single      <= SKEW_SAMPLES_LOG2_DEFAULT == 3'd0;
        clearing    <= 1'b0;
      end else begin
        last        <= setting_last;
        before_last <= setting_before_last;
        single      <= setting_single;
        clearing    <= setting_clear;
      end
    end

    always_ff @(posedge group_clock) begin
      excess[0]    <= input_excess[0];
      excess[1]    <= input_excess[1];
      pair_sum     <= input_pair_sum;
      pair_largest <= input_pair_largest;
    end

    // ========================================================================
    // Paths of the group
    // ========================================================================

    for (genvar index = FIRST; index < AFTER; index++) begin : g_path
      rrt_skew_path u_path (
        .clock           (clock),
        .reset           (reset),
        .test_enable     (test_enable),
        .hit             (path_hit[index]),
        .sample_excess   (excess),
        .pair_sum        (pair_sum),
        .pair_largest    (pair_largest),
        .last            (last),
        .before_last     (before_last),
        .single          (single),
        .clear           (clearing),
        .request         (request[index]),
        .waiting_sum     (waiting_sum[index]),
        .waiting_largest (waiting_largest[index]),
        .grant           (grant[index]),
        .transferred     (transferred[index]),
        .lost_always     (path_lost_always[index]),
        .lost_held       (path_lost_held[index])
      );
    end
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  // Requests above the last path served go first, then the rest. Nothing is
  // granted in the cycle of a clear, whose samples-per-estimate is already
  // new, nor while the staging register is full, so a grant never waits for
  // skew_ready.
  assign upper_request = request & above_last;
  assign upper_first   = upper_request & (~upper_request + 1'b1);
  assign lower_first   = request & (~request + 1'b1);
  assign choice        = (upper_request != '0) ? upper_first : lower_first;
  assign offer         = (request != '0) && !staged_valid && !message_clear;
  assign grant         = offer ? choice : '0;

  always_comb begin
    chosen_above = '0;
    for (int path = 1; path < PATHS; path++) begin
      chosen_above[path] = chosen_above[path-1] || choice[path-1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      above_last <= '0;
    end else if (offer) begin
      above_last <= chosen_above;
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

  assign target          = 8'd1 << message_log2;
  assign chosen_mean     = 24'(chosen_sum >> message_log2);
  assign offered_message = {chosen_path, 2'b00, target, chosen_mean, 24'(chosen_largest)};

  // ==========================================================================
  // Message stage: staging register and port register
  // ==========================================================================

  // A granted estimate goes straight to the port when the port is free, and
  // to the staging register otherwise. Only these registers see skew_ready.
  // A clear drops the staged estimate; the port keeps its message, which
  // then no longer frees its path when it leaves.
  assign take = !skew_valid || skew_ready;

  always_ff @(posedge clock) begin
    if (reset) begin
      skew_valid   <= 1'b0;
      staged_valid <= 1'b0;
      port_live    <= 1'b0;
    end else begin
      if (take) begin
        skew_valid <= !message_clear && (staged_valid || offer);
        port_live  <= 1'b1;
      end else if (message_clear) begin
        port_live  <= 1'b0;
      end
      staged_valid <= !message_clear && (staged_valid ? !take : (offer && !take));
    end
  end

  always_ff @(posedge clock) begin
    if (offer) begin
      staged_data <= offered_message;
    end
    if (take) begin
      skew_data <= staged_valid ? staged_data : offered_message;
    end
  end

  always_comb begin
    for (int path = 0; path < PATHS; path++) begin
      transferred[path] = skew_valid && skew_ready && port_live && (skew_data[63:58] == PATH_BITS'(path));
    end
  end

  // ==========================================================================
  // Lost estimates
  // ==========================================================================

  // Each lane's sample reaches one path, so at most one path per lane loses
  // an estimate. skew_ready comes last: it saves the estimate when it takes
  // the waiting one of the same path off the port.
  always_comb begin
    lost_always = '0;
    lost_held   = '0;
    for (int lane = 0; lane < 2; lane++) begin
      held_path[lane] = '0;
      for (int path = 0; path < PATHS; path++) begin
        lost_always[lane] = lost_always[lane] || path_lost_always[path][lane];
        lost_held[lane]   = lost_held[lane] || path_lost_held[path][lane];
        if (path_lost_held[path][lane]) begin
          held_path[lane] = held_path[lane] | PATH_BITS'(path);
        end
      end
      held_on_port[lane] = skew_valid && port_live && (skew_data[63:58] == held_path[lane]);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lost <= '0;
    end else begin
      lost <= lost_always | (lost_held & ~(held_on_port & {2{skew_ready}}));
    end
  end

endmodule
