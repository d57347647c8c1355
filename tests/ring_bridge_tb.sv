// ============================================================================
// ring_bridge_tb.sv    Register bridge handshake across a core reset
// ============================================================================

`timescale 1ns / 1ps

module ring_bridge_tb;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================

  localparam real CORE_HALF_NS     = 0.444;
  localparam real RING_HALF_NS     = 2.0;
  localparam real RING_PHASE_NS    = 1.37;

  localparam int  POWER_ON_CORE    = 12;
  localparam int  POWER_ON_RING    = 6;
  localparam int  INIT_CYCLES      = 128;
  localparam int  SETTLE_CYCLES    = 40;

  localparam real DELAY_FIRST_NS   = 0.5;
  localparam real DELAY_STEP_NS    = 0.05;
  localparam int  DELAY_STEPS      = 240;
  localparam real HOLD_FIRST_NS    = 2.8;
  localparam real HOLD_STEP_NS     = 1.0;
  localparam int  HOLDS            = 3;

  localparam real TIMEOUT_NS       = 2000.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset;
  logic ring_reset;
  logic core_early_reset;
  logic ring_early_reset;

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  rrt_reset_synchronizer u_core_reset_sync (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (1'b0),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  rrt_reset_synchronizer u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (1'b0),
    .early_reset (ring_early_reset),
    .reset       (ring_reset)
  );

  // ==========================================================================
  // Bridge
  // ==========================================================================

  logic        station_request_valid   = 1'b0;
  logic        station_request_write   = 1'b0;
  logic [7:0]  station_request_address = '0;
  logic [31:0] station_request_data    = '0;
  logic        station_busy;
  logic        station_response_valid;
  logic        station_response_error;
  logic [31:0] station_response_data;

  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;

  rrt_ring_bridge u_bridge (
    .ring_clock              (ring_clk),
    .ring_reset              (ring_reset),
    .station_request_valid   (station_request_valid),
    .station_request_write   (station_request_write),
    .station_request_address (station_request_address),
    .station_request_data    (station_request_data),
    .station_busy            (station_busy),
    .station_response_valid  (station_response_valid),
    .station_response_error  (station_response_error),
    .station_response_data   (station_response_data),
    .core_clock              (core_clk),
    .core_reset              (core_reset),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .response_valid          (response_valid),
    .response_error          (response_error),
    .response_read_data      (response_read_data)
  );

  // ==========================================================================
  // Register block stand-in
  // ==========================================================================

  // Each answer carries a serial number, so a stale word never passes for
  // a new one.
  int          init_left     = INIT_CYCLES;
  logic        initialized;
  logic [15:0] answer_serial = 16'h0001;

  assign initialized = init_left == 0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      response_valid <= 1'b0;
      init_left      <= INIT_CYCLES;
    end else begin
      response_valid <= access_valid;
      if (init_left != 0)
        init_left <= init_left - 1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      response_error     <= !initialized;
      response_read_data <= initialized ? {access_address, 8'h5A, answer_serial} : '0;
      answer_serial      <= answer_serial + 16'd1;
    end
  end

  // ==========================================================================
  // Failure
  // ==========================================================================

  bit    failed = 1'b0;
  int    trial  = 0;
  string phase  = "power-on";

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BRIDGE FAIL trial %0d (%s) at %0.3f ns: %s", trial, phase, $realtime, message);
      $finish;
    end
  endtask

  // ==========================================================================
  // Answers taken by the core side
  // ==========================================================================

  // An answer counts when the bridge samples it out of reset. The one that
  // meets the first edge of a reset is discarded with the access, which is
  // then run again once the core leaves reset.
  bit          request_open   = 1'b0;
  int          answers        = 0;
  logic [32:0] first_answer;
  int          discarded      = 0;
  bit          reset_met      = 1'b0;

  always @(posedge core_clk) begin
    if (response_valid && !core_reset) begin
      if (!request_open)
        fail("the core answered an access with no request open");
      if (answers == 0)
        first_answer = {response_error, response_read_data};
      answers++;
    end
    if (response_valid && core_reset)
      discarded++;
    if (core_reset && u_bridge.request_core)
      reset_met = 1'b1;
  end

  // ==========================================================================
  // Held response word
  // ==========================================================================

  // The held word may change only at the first rise of acknowledge for a
  // request, while acknowledge_ring is still low. It is also loaded, with
  // acknowledge low, at the edge at which a reset discards an answer, since
  // the ring side cannot take it before acknowledge rises again.
  logic [32:0] edge_held;
  logic        edge_acknowledge;
  logic        edge_acknowledge_ring;
  logic        edge_request;
  logic        edge_request_core;
  logic        edge_reset;
  bit          edge_seen  = 1'b0;
  int          rises      = 0;

  always @(posedge core_clk) begin
    edge_held             = {u_bridge.response_error_held, u_bridge.response_data_held};
    edge_acknowledge      = u_bridge.acknowledge;
    edge_acknowledge_ring = u_bridge.acknowledge_ring;
    edge_request          = u_bridge.request;
    edge_request_core     = u_bridge.request_core;
    edge_reset            = core_reset;
    edge_seen             = 1'b1;
  end

  always @(negedge core_clk) begin
    logic [32:0] held;
    bit          rose;
    bit          busy;
    if (edge_seen && !failed) begin
      held = {u_bridge.response_error_held, u_bridge.response_data_held};
      rose = edge_acknowledge === 1'b0 && u_bridge.acknowledge === 1'b1;
      busy = edge_request || edge_request_core || edge_acknowledge || edge_acknowledge_ring;
      if (edge_request_core !== 1'b1)
        rises = 0;

      if (held !== edge_held && busy
          && !(rose && rises == 0 && !edge_acknowledge_ring)
          && !(edge_reset && !u_bridge.acknowledge && !edge_acknowledge_ring))
        fail($sformatf("held response word changed from %0h to %0h (request %0b/%0b, acknowledge %0b/%0b, reset %0b)",
                       edge_held, held, edge_request, edge_request_core, edge_acknowledge,
                       edge_acknowledge_ring, edge_reset));
      if (rose && rises != 0)
        fail("acknowledge rose a second time for one request");
      if (edge_request_core === 1'b0 && u_bridge.acknowledge === 1'b1)
        fail("acknowledge still high an edge after the request fell");
      if (rose)
        rises++;
    end
  end

  // ==========================================================================
  // Ring side: requests and responses
  // ==========================================================================

  int          responses  = 0;
  logic [32:0] response_word;
  bit          reset_done = 1'b1;

  always @(negedge ring_clk) begin
    if (station_response_valid && !failed) begin
      if (!request_open)
        fail($sformatf("response %0h with no request open", {station_response_error, station_response_data}));
      response_word = {station_response_error, station_response_data};
      responses++;
    end
  end

  // One request as the station drives it, optionally with a core reset
  task automatic access(input bit with_reset, input real delay, input real hold);
    real start;
    int  seen;

    @(negedge ring_clk);
    while (station_busy)
      @(negedge ring_clk);
    answers                 = 0;
    reset_met               = 1'b0;
    request_open            = 1'b1;
    seen                    = responses;
    station_request_valid   = 1'b1;
    station_request_address = 8'(trial);
    start                   = $realtime;
    reset_done              = !with_reset;
    if (with_reset)
      fork
        begin
          #(delay);
          core_rst_n = 1'b0;
          #(hold);
          core_rst_n = 1'b1;
          reset_done = 1'b1;
        end
      join_none
    @(negedge ring_clk);
    station_request_valid = 1'b0;

    while (responses == seen) begin
      @(negedge ring_clk);
      if ($realtime - start > TIMEOUT_NS)
        fail("no response");
    end
    if (answers == 0)
      fail($sformatf("response %0h before the core answered", response_word));
    else if (response_word !== first_answer)
      fail($sformatf("response %0h, the core's first answer out of reset was %0h", response_word, first_answer));

    // The request stays open until the core is initialized again, so that
    // an access run a second time is seen.
    wait (reset_done);
    wait (initialized && !core_reset);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    if (answers != 1)
      fail($sformatf("the core answered one request %0d times", answers));
    if (responses != seen + 1)
      fail($sformatf("%0d responses to one request", responses - seen));
    request_open = 1'b0;
  endtask

  // ==========================================================================
  // Sweep
  // ==========================================================================

  int kept      = 0;
  int run_again = 0;

  initial begin
    fork
      begin
        repeat (POWER_ON_RING) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (POWER_ON_CORE) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    wait (initialized && !core_reset && !ring_reset);

    // plain access
    phase = "plain access";
    access(1'b0, 0.0, 0.0);
    if (first_answer[32])
      fail("plain access answered with error");

    // The reset falls from before the request reaches the core to well
    // after acknowledge rises, in steps much shorter than a core period.
    // The ring clock's phase to the core clock also moves on at every trial.
    for (int pass = 0; pass < HOLDS; pass++) begin
      for (int step = 0; step < DELAY_STEPS; step++) begin
        real delay;
        real hold;
        delay = DELAY_FIRST_NS + step * DELAY_STEP_NS;
        hold  = HOLD_FIRST_NS + pass * HOLD_STEP_NS;
        trial++;
        phase = $sformatf("reset %0.2f ns after the request, held %0.1f ns", delay, hold);
        access(1'b1, delay, hold);
        if (!reset_met)
          fail("the core reset missed the request");
        if (first_answer[32])
          run_again++;
        else
          kept++;

        // next access on its own
        trial++;
        phase = "access after the reset";
        access(1'b0, 0.0, 0.0);
        if (first_answer[32])
          fail("access after the reset answered with error");
      end
    end

    $display("trials %0d: answered before the reset %0d, run again with error %0d, answers discarded by a reset %0d",
             trial, kept, run_again, discarded);
    if (kept == 0 || run_again == 0 || discarded == 0)
      fail("the sweep did not cross the edge at which acknowledge rises");
    if (!failed)
      $display("BRIDGE PASS");
    $finish;
  end

  initial begin
    #(2.0e6);
    fail("watchdog");
  end

endmodule
