// ============================================================================
// rrt_ring_bridge.sv    Four-phase register bridge between ring and core
// ============================================================================

module rrt_ring_bridge (
  // Ring side
  input  logic         ring_clock,
  input  logic         ring_reset,
  input  logic         station_request_valid,
  input  logic         station_request_write,
  input  logic [7:0]   station_request_address,
  input  logic [31:0]  station_request_data,
  output logic         station_busy,
  output logic         station_response_valid,
  output logic         station_response_error,
  output logic [31:0]  station_response_data,

  // Core side
  input  logic         core_clock,
  input  logic         core_reset,
  output logic         access_valid,
  output logic         access_write,
  output logic [7:0]   access_address,
  output logic [31:0]  access_write_data,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_read_data
);

  // Request word, held while request is high
  logic         request;
  logic         request_write;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic         releasing;
  logic         acknowledge_ring;

  // Response word, held while acknowledge is high
  logic         acknowledge;
  logic         response_error_held;
  logic [31:0]  response_data_held;
  logic         request_core;
  logic         pending;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // A new request waits until the acknowledge of the last one has fallen,
  // also after a ring reset that cut an access short.
  assign station_busy = request || releasing || acknowledge_ring;

  always_ff @(posedge ring_clock) begin
    if (ring_reset) begin
      request                <= 1'b0;
      releasing              <= 1'b0;
      station_response_valid <= 1'b0;
    end else begin
      station_response_valid <= request && acknowledge_ring;
      if (station_request_valid && !station_busy) begin
        request <= 1'b1;
      end else if (request && acknowledge_ring) begin
        request <= 1'b0;
      end
      if (request && acknowledge_ring) begin
        releasing <= 1'b1;
      end else if (!acknowledge_ring) begin
        releasing <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clock) begin
    if (station_request_valid && !station_busy) begin
      request_write   <= station_request_write;
      request_address <= station_request_address;
      request_data    <= station_request_data;
    end
  end

  always_ff @(posedge ring_clock) begin
    if (request && acknowledge_ring) begin
      station_response_error <= response_error_held;
      station_response_data  <= response_data_held;
    end
  end

  rrt_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_synchronizer (
    .clock    (ring_clock),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  rrt_synchronizer #(
    .WIDTH (1)
  ) u_request_synchronizer (
    .clock    (core_clock),
    .data_in  (request),
    .data_out (request_core)
  );

  assign access_valid      = request_core && !acknowledge && !pending;
  assign access_write      = request_write;
  assign access_address    = request_address;
  assign access_write_data = request_data;

  // A core reset keeps an acknowledge that the ring side may already have
  // seen, so the held response word is not loaded again under it.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      pending     <= 1'b0;
      acknowledge <= acknowledge && request_core;
    end else begin
      if (access_valid) begin
        pending <= 1'b1;
      end else if (response_valid) begin
        pending <= 1'b0;
      end
      if (pending && response_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clock) begin
    if (pending && response_valid) begin
      response_error_held <= response_error;
      response_data_held  <= response_read_data;
    end
  end

endmodule
