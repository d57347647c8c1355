// ============================================================================
// rrt_ring_station.sv    Register ring station: frames, pass-through, replies
// ============================================================================

module rrt_ring_station
  import rrt_pkg::*;
(
  input  logic         clock,
  input  logic         early_reset,
  input  logic         reset,

  // Ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Bridge, ring side
  output logic         request_valid,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic [31:0]  request_data,
  input  logic         bridge_busy,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [31:0]  response_data
);

  logic         input_live;
  logic         input_valid;
  logic [15:0]  input_data;
  logic [15:0]  middle_data;
  logic [15:0]  first_data;
  logic [1:0]   run;
  logic         aligned;

  logic         frame_complete;
  logic         frame_response;
  logic [2:0]   frame_hops;
  logic         frame_own;
  logic         forward_start;
  logic [15:0]  forward_header;

  logic         own_pending;
  logic [15:0]  own_header;
  logic         reply_pending;
  logic         reply_error;
  logic [31:0]  reply_data;
  logic         reply_start;
  logic [15:0]  reply_header;

  logic [1:0]   remaining;
  logic [15:0]  pending_high;
  logic [15:0]  pending_low;
  logic         sender_idle;

  // ==========================================================================
  // Input side
  // ==========================================================================

  // Run counts the valid beats ahead of the one in the input register. After
  // reset nothing is taken until an idle beat has been received, so a frame
  // cut by the reset is never read from its middle.
  always_ff @(posedge clock) begin
    if (early_reset) begin
      input_live  <= 1'b0;
      input_valid <= 1'b0;
      run         <= '0;
      aligned     <= 1'b0;
    end else begin
      input_live  <= 1'b1;
      input_valid <= ring_in_valid;
      run         <= !input_valid ? 2'd0 : ((run == 2'd3) ? 2'd3 : run + 1'b1);
      aligned     <= aligned || (input_live && !input_valid);
    end
  end

  always_ff @(posedge clock) begin
    input_data  <= ring_in_data;
    middle_data <= input_data;
    first_data  <= middle_data;
  end

  // Frame decode
  assign frame_complete = input_valid && aligned && (run == 2'd2);
  assign frame_response = first_data[HEADER_RESPONSE];
  assign frame_hops     = first_data[HEADER_HOPS_LSB +: 3];
  assign frame_own      = !frame_response && (frame_hops == '0);
  assign forward_start  = frame_complete && !frame_own;

  always_comb begin
    forward_header = first_data;
    if (!frame_response) begin
      forward_header[HEADER_HOPS_LSB +: 3] = frame_hops - 1'b1;
    end
  end

  // ==========================================================================
  // Own request and reply
  // ==========================================================================

  // The ring carries one request at a time, so a request that finds the
  // bridge busy is dropped.
  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid <= 1'b0;
      own_pending   <= 1'b0;
      reply_pending <= 1'b0;
    end else begin
      request_valid <= frame_complete && frame_own && !bridge_busy && !own_pending;
      if (frame_complete && frame_own && !bridge_busy && !own_pending) begin
        own_pending <= 1'b1;
      end else if (reply_start) begin
        own_pending <= 1'b0;
      end
      if (response_valid) begin
        reply_pending <= 1'b1;
      end else if (reply_start) begin
        reply_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (frame_complete && frame_own && !own_pending) begin
      own_header      <= first_data;
      request_write   <= first_data[HEADER_WRITE];
      request_address <= first_data[7:0];
      request_data    <= {middle_data, input_data};
    end
  end

  always_ff @(posedge clock) begin
    if (response_valid) begin
      reply_error <= response_error;
      reply_data  <= request_write ? request_data : response_data;
    end
  end

  always_comb begin
    reply_header                  = own_header;
    reply_header[HEADER_RESPONSE] = 1'b1;
    reply_header[HEADER_ERROR]    = reply_error;
  end

  // ==========================================================================
  // Output side
  // ==========================================================================

  // A reply waits for an idle beat on the output, so frames stay apart.
  assign sender_idle = (remaining == '0) && !ring_out_valid;
  assign reply_start = reply_pending && sender_idle && !forward_start;

  always_ff @(posedge clock) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      remaining      <= '0;
    end else if (forward_start || reply_start) begin
      ring_out_valid <= 1'b1;
      remaining      <= 2'd2;
    end else begin
      ring_out_valid <= remaining != '0;
      remaining      <= (remaining == '0) ? 2'd0 : remaining - 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (forward_start) begin
      ring_out_data <= forward_header;
      pending_high  <= middle_data;
      pending_low   <= input_data;
    end else if (reply_start) begin
      ring_out_data <= reply_header;
      pending_high  <= reply_data[31:16];
      pending_low   <= reply_data[15:0];
    end else begin
      ring_out_data <= pending_high;
      pending_high  <= pending_low;
    end
  end

endmodule
