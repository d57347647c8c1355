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
  output logic [DELAY_BITS-1:0]  head_delay
);

  // Descriptors stay in the entry that captured them; only the pointers
  // move, so a send does not reload the entries. The entry under the write
  // pointer takes the port at every edge at which ready is high.
  logic [DESC_BITS-1:0]   entry_data       [2];
  logic [TIME_BITS-1:0]   entry_arrival    [2];
  logic [TIME_BITS-1:0]   entry_difference [2];
  logic [DELAY_BITS-1:0]  entry_delay      [2];
  logic                   write_pointer;
  logic                   read_pointer;
  logic [1:0]             held;
  logic                   transfer;
  logic [1:0]             held_next;

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  assign transfer  = desc_valid && desc_ready;
  assign held_next = held + 2'(transfer) - 2'(pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      held          <= '0;
    end else begin
      write_pointer <= write_pointer ^ transfer;
      read_pointer  <= read_pointer ^ pop;
      held          <= held_next;
    end
  end

  always_ff @(posedge clock) begin
    if (early_reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= initialized && (held_next != 2'd2);
    end
  end

  // ==========================================================================
  // Entries, with the fabric time of the transfer edge
  // ==========================================================================

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (desc_ready && (write_pointer == entry[0])) begin
        entry_data[entry]    <= desc_data;
        entry_arrival[entry] <= fabric_time;
      end
    end
  end

  // Delay of each entry, formed before the head select so that the select
  // is the last step. Signed difference, held to 0 below and to 18 bits above.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      entry_difference[entry] = entry_arrival[entry] - entry_data[entry][DESC_SEND_TIME_LSB +: TIME_BITS];
      if (entry_difference[entry][TIME_BITS-1]) begin
        entry_delay[entry] = '0;
      end else if (entry_difference[entry][TIME_BITS-2:DELAY_BITS] != '0) begin
        entry_delay[entry] = DELAY_MAX;
      end else begin
        entry_delay[entry] = entry_difference[entry][DELAY_BITS-1:0];
      end
    end
  end

  // Oldest descriptor
  assign head_valid = held != '0;
  assign head_data  = entry_data[read_pointer];
  assign head_delay = entry_delay[read_pointer];

endmodule
