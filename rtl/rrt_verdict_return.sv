// ============================================================================
// rrt_verdict_return.sv    Handle delay lines and verdict registers
// ============================================================================

module rrt_verdict_return
  import rrt_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,

  // Steering register
  input  logic [1:0]              send_valid,
  input  logic [BANK_BITS-1:0]    send_bank   [2],
  input  logic [SEQ_BITS-1:0]     send_seq    [2],
  input  logic [HANDLE_BITS-1:0]  send_handle [2],

  // W2 results of the banks
  input  logic [RESULT_BITS-1:0]  bank_result [BANKS],

  // Verdict ports
  output logic                    verdict0_valid,
  output logic [VERDICT_BITS-1:0] verdict0_data,
  output logic                    verdict1_valid,
  output logic [VERDICT_BITS-1:0] verdict1_data
);

  // The bank result leaves W2 five edges after the send edge.
  localparam int STAGES = 5;

  logic [1:0]              line_valid  [STAGES];
  logic [BANK_BITS-1:0]    line_bank   [STAGES][2];
  logic [SEQ_BITS-1:0]     line_seq    [STAGES][2];
  logic [HANDLE_BITS-1:0]  line_handle [STAGES][2];
  logic [RESULT_BITS-1:0]  lane_result [2];

  // Delay lines
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        line_valid[stage] <= '0;
      end
    end else begin
      line_valid[0] <= send_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        line_valid[stage] <= line_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      line_bank[0][lane]   <= send_bank[lane];
      line_seq[0][lane]    <= send_seq[lane];
      line_handle[0][lane] <= send_handle[lane];
      for (int stage = 1; stage < STAGES; stage++) begin
        line_bank[stage][lane]   <= line_bank[stage-1][lane];
        line_seq[stage][lane]    <= line_seq[stage-1][lane];
        line_handle[stage][lane] <= line_handle[stage-1][lane];
      end
    end
  end

  // Result select
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_result[lane] = bank_result[line_bank[STAGES-1][lane]];
    end
  end

  // Verdict registers
  always_ff @(posedge clock) begin
    if (reset) begin
      verdict0_valid <= 1'b0;
      verdict1_valid <= 1'b0;
    end else begin
      verdict0_valid <= line_valid[STAGES-1][0];
      verdict1_valid <= line_valid[STAGES-1][1];
    end
  end

  always_ff @(posedge clock) begin
    verdict0_data <= {lane_result[0], line_handle[STAGES-1][0], line_seq[STAGES-1][0]};
    verdict1_data <= {lane_result[1], line_handle[STAGES-1][1], line_seq[STAGES-1][1]};
  end

endmodule
