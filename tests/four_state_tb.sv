// ============================================================================
// four_state_tb.sv    Unknown control outputs around both resets
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real CORE_HALF_NS    = 0.444;
  localparam real RING_HALF_NS    = 2.0;
  localparam real RING_PHASE_NS   = 1.37;

  // Icarus gives no falling edge of a reset that is low from time 0, so the
  // first edge clears the asynchronous synchronizer stages, the next two
  // carry the reset through the plain stages and the fourth resets the
  // functional flip-flops. Outputs are judged from the fourth edge on.
  localparam int  SETTLE_EDGES    = 4;

  localparam int  POWER_ON_CORE   = 16;
  localparam int  POWER_ON_RING   = 8;
  localparam int  CORE_RESET_HOLD = 10;
  localparam int  RING_RESET_HOLD = 5;
  localparam int  TRAFFIC_CYCLES  = 400;
  localparam int  DRAIN_CYCLES    = 300;
  localparam int  READY_LIMIT     = 200;
  localparam int  RING_TIMEOUT    = 200;
  localparam int  RING_SILENCE    = 40;
  localparam int  FLOWS_PER_LANE  = 32;
  localparam real WATCHDOG_NS     = 20000.0;

  localparam logic [15:0] RESPONSE      = 16'h8000;
  localparam logic [15:0] WRITE         = 16'h4000;
  localparam logic [15:0] ERROR         = 16'h0400;
  localparam logic [15:0] READ_ID       = 16'h0000;
  localparam logic [15:0] WRITE_LOG2    = WRITE | 16'h0002;
  localparam logic [31:0] BLOCK_ID      = 32'h52525431;

  // ==========================================================================
  // Ports of the block
  // ==========================================================================

  logic        core_clk       = 1'b0;
  logic        core_rst_n     = 1'b0;
  logic        desc0_valid    = 1'b0;
  logic        desc0_ready;
  logic [95:0] desc0_data     = '0;
  logic        desc1_valid    = 1'b0;
  logic        desc1_ready;
  logic [95:0] desc1_data     = '0;
  logic [31:0] fabric_time    = 32'h1000_0000;
  logic        verdict0_valid;
  logic [63:0] verdict0_data;
  logic        verdict1_valid;
  logic [63:0] verdict1_data;
  logic        hole_valid;
  logic        hole_ready     = 1'b1;
  logic [47:0] hole_data;
  logic        skew_valid;
  logic        skew_ready     = 1'b1;
  logic [63:0] skew_data;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        ring_in_valid  = 1'b0;
  logic [15:0] ring_in_data   = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [8:0]  scan_in        = '0;
  logic [8:0]  scan_out;

  purchase_rrt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc0_valid    (desc0_valid),
    .desc0_ready    (desc0_ready),
    .desc0_data     (desc0_data),
    .desc1_valid    (desc1_valid),
    .desc1_ready    (desc1_ready),
    .desc1_data     (desc1_data),
    .fabric_time    (fabric_time),
    .verdict0_valid (verdict0_valid),
    .verdict0_data  (verdict0_data),
    .verdict1_valid (verdict1_valid),
    .verdict1_data  (verdict1_data),
    .hole_valid     (hole_valid),
    .hole_ready     (hole_ready),
    .hole_data      (hole_data),
    .skew_valid     (skew_valid),
    .skew_ready     (skew_ready),
    .skew_data      (skew_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and edge counts
  // ==========================================================================

  int core_edges = 0;
  int ring_edges = 0;

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) core_edges <= core_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // ==========================================================================
  // Failure
  // ==========================================================================

  string phase = "power-up reset";

  task automatic fail(input string message);
    $display("FOUR-STATE FAIL at %0t ps, core edge %0d, ring edge %0d, %s: %s",
             $time, core_edges, ring_edges, phase, message);
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the sequence did not end");
  end

  // ==========================================================================
  // Unknown outputs, judged at the falling edge of their clock
  // ==========================================================================

  int core_checks = 0;
  int path_unknown_checks = 0;
  logic hole_seen = 1'b0;
  int ring_checks = 0;
  int verdicts    = 0;
  int holes       = 0;
  int messages    = 0;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      if ($isunknown(desc0_ready))    fail($sformatf("desc0_ready is %b", desc0_ready));
      if ($isunknown(desc1_ready))    fail($sformatf("desc1_ready is %b", desc1_ready));
      if ($isunknown(verdict0_valid)) fail($sformatf("verdict0_valid is %b", verdict0_valid));
      if ($isunknown(verdict1_valid)) fail($sformatf("verdict1_valid is %b", verdict1_valid));
      if ($isunknown(hole_valid))     fail($sformatf("hole_valid is %b", hole_valid));
      if ($isunknown(skew_valid))     fail($sformatf("skew_valid is %b", skew_valid));
      if ($isunknown(scan_out))       fail($sformatf("scan_out is %b", scan_out));

      // data words under their valid
      if (verdict0_valid && $isunknown(verdict0_data)) fail($sformatf("verdict0_data is %h", verdict0_data));
      if (verdict1_valid && $isunknown(verdict1_data)) fail($sformatf("verdict1_data is %h", verdict1_data));
      if (hole_valid && $isunknown(hole_data))         fail($sformatf("hole_data is %h", hole_data));
      if (skew_valid && $isunknown(skew_data))         fail($sformatf("skew_data is %h", skew_data));
      // The report register has no reset, as its word is read only under
      // hole_valid, and the path field that it holds in bits 5:0 is
      // unknown from power-up until the first report. The sign-off rtl
      // check's random runs compare the final netlist with this unknown
      // in cycle 0.
      if (hole_valid) hole_seen = 1'b1;
      if (!hole_seen) begin
        if (hole_data[5:0] !== 6'bxxxxxx)
          fail($sformatf("hole_data[5:0] is %b before the first report", hole_data[5:0]));
        path_unknown_checks++;
      end
      core_checks++;
      verdicts += int'(verdict0_valid) + int'(verdict1_valid);
      holes    += int'(hole_valid && hole_ready);
      messages += int'(skew_valid && skew_ready);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(scan_out))       fail($sformatf("scan_out is %b", scan_out));
      if (ring_out_valid && $isunknown(ring_out_data)) fail($sformatf("ring_out_data is %h", ring_out_data));
      ring_checks++;
    end
  end

  // ==========================================================================
  // Traffic: both lanes always valid while it runs
  // ==========================================================================

  // Each flow receives its numbers in blocks of five as 0, 2, 3, 4, 1, so
  // every block reports a hole and then fills it. Paths 24 to 31 are not
  // tracked.
  function automatic logic [95:0] descriptor(input int lane, input int index, input logic [31:0] now);
    int          flow;
    int          position;
    int          offset;
    logic [23:0] seq;
    logic [5:0]  path;
    logic [31:0] send_time;
    logic [23:0] handle;
    flow      = 2 * (index % FLOWS_PER_LANE) + lane;
    position  = index / FLOWS_PER_LANE;
    case (position % 5)
      0:       offset = position;
      1:       offset = position + 1;
      2:       offset = position + 1;
      3:       offset = position + 1;
      default: offset = position - 3;
    endcase
    seq       = 24'(1000 * flow + offset);
    path      = 6'((index * 7 + lane) % 32);
    send_time = now - 32'(100 + (index * 13) % 400);
    handle    = {lane[0], 23'(index)};
    return {handle, send_time, path, seq, 10'(flow)};
  endfunction

  bit          traffic_on = 1'b0;
  int          next_index [2];
  logic        offered    [2];
  int          transfers  = 0;
  logic [15:0] lfsr       = 16'hACE1;

  // Ready is registered, so its value at the falling edge is the one that
  // the next rising edge samples.
  always @(negedge core_clk) begin
    fabric_time = fabric_time + 32'd1;
    lfsr        = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    hole_ready  = lfsr[0] || lfsr[4];
    skew_ready  = lfsr[7];

    if (offered[0] && desc0_ready) begin
      next_index[0]++;
      transfers++;
    end
    if (offered[1] && desc1_ready) begin
      next_index[1]++;
      transfers++;
    end

    offered[0]  = traffic_on;
    offered[1]  = traffic_on;
    desc0_valid = offered[0];
    desc1_valid = offered[1];
    desc0_data  = descriptor(0, next_index[0], fabric_time);
    desc1_data  = descriptor(1, next_index[1], fabric_time);
  end

  // ==========================================================================
  // Ring: driver and monitor
  // ==========================================================================

  int          frames_seen = 0;
  logic [15:0] frame_header;
  logic [31:0] frame_data;
  int          beat_count  = 0;
  logic [15:0] beats [3];

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (beat_count < 3)
        beats[beat_count] = ring_out_data;
      beat_count++;
    end else if (beat_count != 0) begin
      if (beat_count != 3)
        fail($sformatf("ring frame of %0d beats", beat_count));
      frame_header = beats[0];
      frame_data   = {beats[1], beats[2]};
      frames_seen++;
      beat_count   = 0;
    end
  end

  task automatic ring_beats(input logic [15:0] header, input logic [31:0] data, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = beat == 0 ? header : (beat == 1 ? data[31:16] : data[15:0]);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic ring_access(input logic [15:0] header, input logic [31:0] data,
                             input logic [15:0] expected_header, input bit data_checked,
                             input logic [31:0] expected_data);
    int frame_count;
    int waited;
    frame_count = frames_seen;
    ring_beats(header, data, 3);
    waited = 0;
    while (frames_seen == frame_count) begin
      @(negedge ring_clk);
      waited++;
      if (waited > RING_TIMEOUT)
        fail($sformatf("no response to ring request %04h within %0d ring cycles", header, RING_TIMEOUT));
    end
    if (frame_header !== expected_header)
      fail($sformatf("ring request %04h: response header %04h, expected %04h", header, frame_header,
                     expected_header));
    if (data_checked && frame_data !== expected_data)
      fail($sformatf("ring request %04h: response data %08h, expected %08h", header, frame_data,
                     expected_data));
  endtask

  task automatic ring_silence(input string what);
    int frame_count;
    frame_count = frames_seen;
    repeat (RING_SILENCE) @(negedge ring_clk);
    if (frames_seen != frame_count)
      fail($sformatf("ring frame %04h %08h %s", frame_header, frame_data, what));
  endtask

  // ==========================================================================
  // Core reset and ready
  // ==========================================================================

  int release_edge = 0;

  task automatic wait_ready();
    while (!(desc0_ready === 1'b1 && desc1_ready === 1'b1)) begin
      @(negedge core_clk);
      if (core_edges - release_edge > READY_LIMIT)
        fail($sformatf("ready still low %0d edges after core_rst_n rose", core_edges - release_edge));
    end
    $display("ready rose %0d edges after core_rst_n rose", core_edges - release_edge);
  endtask

  task automatic core_reset(input int hold);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (hold) @(negedge core_clk);
    core_rst_n   = 1'b1;
    release_edge = core_edges;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int transfer_count;

    next_index = '{0, 0};
    offered    = '{1'b0, 1'b0};

    // power-up, ring released first
    wait (ring_edges >= POWER_ON_RING);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait (core_edges >= POWER_ON_CORE);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    release_edge = core_edges;
    phase = "initialization sweep";
    wait_ready();

    // registers, then traffic from the first cycle of ready
    phase = "ring accesses after power-up";
    ring_access(READ_ID, 32'd0, RESPONSE | READ_ID, 1'b1, BLOCK_ID);
    ring_access(WRITE_LOG2, 32'd0, RESPONSE | WRITE_LOG2, 1'b1, 32'd0);

    phase = "traffic after power-up";
    @(negedge core_clk);
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    // core reset alone, with a register read that meets it
    phase = "core reset in mid-traffic";
    transfer_count = transfers;
    fork
      core_reset(CORE_RESET_HOLD);
      ring_access(READ_ID, 32'd0, RESPONSE | ERROR | READ_ID, 1'b0, 32'd0);
    join
    phase = "initialization after the core reset";
    wait_ready();
    phase = "traffic after the core reset";
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    if (transfers == transfer_count)
      fail("no descriptor accepted around the core reset");
    ring_access(READ_ID, 32'd0, RESPONSE | READ_ID, 1'b1, BLOCK_ID);

    // ring reset alone, cutting a frame, in mid-traffic; a frame in the first
    // cycle after the release is dropped, and the next one is served
    phase = "ring reset in mid-traffic";
    transfer_count = transfers;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = beat == 0 ? READ_ID : 16'h0000;
    end
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    repeat (RING_RESET_HOLD - 1) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_beats(READ_ID, 32'd0, 3);
    ring_silence("answered after the ring reset");
    phase = "traffic after the ring reset";
    ring_access(READ_ID, 32'd0, RESPONSE | READ_ID, 1'b1, BLOCK_ID);
    if (transfers == transfer_count)
      fail("no descriptor accepted across the ring reset");

    // drain
    phase = "drain";
    traffic_on = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    $display("%0d core and %0d ring cycles judged", core_checks, ring_checks);
    $display("%0d descriptors, %0d verdicts, %0d hole reports, %0d skew messages, %0d ring frames",
             transfers, verdicts, holes, messages, frames_seen);
    if (path_unknown_checks == 0)
      fail("hole_data[5:0] never judged before the first report");
    $display("%0d core cycles with hole_data[5:0] unknown before the first report", path_unknown_checks);
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
