// ============================================================================
// rrt_steering.sv    Bank map, collision stall, hazard tags
// ============================================================================

module rrt_steering
  import rrt_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,

  // Lane heads
  input  logic [1:0]             head_valid,
  input  logic [DESC_BITS-1:0]   head_data    [2],
  input  logic [DELAY_BITS-1:0]  head_delay   [2],
  output logic [1:0]             pop,

  // Hole queue nearly full
  input  logic                   hole_stop,

  // Steering register
  output logic [1:0]             send_valid,
  output logic [BANKS-1:0]       send_bank_select [2],
  output logic [BANK_BITS-1:0]   send_bank        [2],
  output packet_t                send_packet      [2],
  output logic [SEQ_BITS-1:0]    send_seq         [2],
  output logic [HANDLE_BITS-1:0] send_handle      [2],

  // Initialization sweep
  output logic                   sweep_valid,
  output logic [ROW_BITS-1:0]    sweep_row,
  output logic                   initialized,

  output logic                   collision_event
);

  localparam int HISTORY = 4;

  logic                    sending;
  logic [FLOW_BITS-1:0]    head_flow     [2];
  logic [BANK_BITS-1:0]    head_bank     [2];
  logic [1:0]              offered;
  logic                    collision;
  logic                    lane_1_first;
  logic [1:0]              send;

  logic [FLOW_BITS-1:0]    send_flow     [2];
  logic [1:0]              history_valid [HISTORY];
  logic [FLOW_BITS-1:0]    history_flow  [HISTORY][2];
  logic [HISTORY-1:0]      seen          [2];
  logic [1:0]              seen_last;
  logic [NEAR_SOURCES-1:0] nearest       [2];
  packet_t                 packet        [2];

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (reset) begin
      sweep_valid <= 1'b1;
      sweep_row   <= '0;
      initialized <= 1'b0;
    end else if (sweep_valid) begin
      sweep_valid <= sweep_row != '1;
      sweep_row   <= sweep_row + 1'b1;
      initialized <= sweep_row == '1;
    end
  end

  // ==========================================================================
  // Collision stall
  // ==========================================================================

  assign sending = initialized && !hole_stop;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      head_flow[lane] = head_data[lane][DESC_FLOW_LSB +: FLOW_BITS];
      head_bank[lane] = head_flow[lane][BANK_BITS-1:0];
    end
  end

  // The lane that waited at the last collision goes first at the next one.
  assign offered   = head_valid & {2{sending}};
  assign collision = (offered == 2'b11) && (head_bank[0] == head_bank[1]);
  assign send[0]   = offered[0] && !(collision && lane_1_first);
  assign send[1]   = offered[1] && !(collision && !lane_1_first);
  assign pop       = send;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_1_first    <= 1'b0;
      collision_event <= 1'b0;
    end else begin
      lane_1_first    <= lane_1_first ^ collision;
      collision_event <= collision;
    end
  end

  // ==========================================================================
  // Hazard tags
  // ==========================================================================

  // Flows sent at distances 2 to 5; distance 1 is the steering register.
  always_ff @(posedge clock) begin
    if (reset) begin
      for (int distance = 0; distance < HISTORY; distance++) begin
        history_valid[distance] <= '0;
      end
    end else begin
      history_valid[0] <= send_valid;
      for (int distance = 1; distance < HISTORY; distance++) begin
        history_valid[distance] <= history_valid[distance-1];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      history_flow[0][lane] <= send_flow[lane];
      for (int distance = 1; distance < HISTORY; distance++) begin
        history_flow[distance][lane] <= history_flow[distance-1][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      seen_last[lane] = (send_valid[0] && (send_flow[0] == head_flow[lane]))
                     || (send_valid[1] && (send_flow[1] == head_flow[lane]));
      for (int distance = 0; distance < HISTORY; distance++) begin
        seen[lane][distance] = (history_valid[distance][0] && (history_flow[distance][0] == head_flow[lane]))
                            || (history_valid[distance][1] && (history_flow[distance][1] == head_flow[lane]));
      end
    end
  end

  // Newest of distances 3 to 5
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      nearest[lane] = seen[lane][HISTORY-1:1] & (~seen[lane][HISTORY-1:1] + 1'b1);
    end
  end

  // ==========================================================================
  // Steering register
  // ==========================================================================

  // Fields in packet order: lane, row, seq, path, delay, distances 1 and 2,
  // nearest
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      packet[lane] = {lane[0],
                      head_flow[lane][FLOW_BITS-1:BANK_BITS],
                      head_data[lane][DESC_SEQ_LSB +: SEQ_BITS],
                      head_data[lane][DESC_PATH_LSB +: PATH_BITS],
                      head_delay[lane],
                      seen_last[lane],
                      seen[lane][0],
                      nearest[lane]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      send_valid <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        send_bank_select[lane] <= '0;
      end
    end else begin
      send_valid <= send;
      for (int lane = 0; lane < 2; lane++) begin
        send_bank_select[lane] <= send[lane] ? (BANKS'(1) << head_bank[lane]) : '0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      send_flow[lane]   <= head_flow[lane];
      send_bank[lane]   <= head_bank[lane];
      send_packet[lane] <= packet[lane];
      send_seq[lane]    <= head_data[lane][DESC_SEQ_LSB +: SEQ_BITS];
      send_handle[lane] <= head_data[lane][DESC_HANDLE_LSB +: HANDLE_BITS];
    end
  end

endmodule
