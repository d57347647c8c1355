// ============================================================================
// rrt_bank.sv    One bank: dispatch, memories, window unit
// ============================================================================

module rrt_bank
  import rrt_pkg::*;
(
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   test_enable,

  // Steering register
  input  logic [1:0]             dispatch_select,
  input  packet_t                lane_0_packet,
  input  packet_t                lane_1_packet,

  // Initialization sweep
  input  logic                   sweep_valid,
  input  logic [ROW_BITS-1:0]    sweep_row,

  // Error injection
  input  logic                   inject_armed,
  input  logic                   inject_start,
  input  logic [WORD_BITS-1:0]   inject_mask,
  output logic                   inject_done,

  // Hole threshold
  input  logic [3:0]             hole_threshold,

  // Result to the verdict register
  output logic [RESULT_BITS-1:0] result,

  // Hole event
  output logic                   hole_valid,
  output logic                   hole_lane,
  output logic [ROW_BITS-1:0]    hole_row,
  output logic [SEQ_BITS-1:0]    hole_first,
  output logic                   hole_wraps,
  output logic [COUNT_BITS-1:0]  hole_later,
  output logic [OFFSET_BITS-1:0] hole_bound,
  output logic [PATH_BITS-1:0]   hole_path,

  // Skew sample
  output logic                   sample_valid,
  output logic                   sample_lane,
  output logic [PATH_BITS-1:0]   sample_path,
  output logic [DELAY_BITS-1:0]  sample_excess,

  // Context errors
  output logic                   corrected_event,
  output logic                   uncorrected_event
);

  logic                  data_clock;
  logic                  pipeline_enable;

  logic                  read_enable;
  logic [ROW_BITS-1:0]   read_row;
  logic                  memory_valid;
  packet_t               memory_packet;
  logic                  bypass;
  logic [WORD_BITS-1:0]  written_context;

  logic [WORD_BITS-1:0]  context_ram_word;
  logic [WORD_BITS-1:0]  bitmap_low_ram_word;
  logic [WORD_BITS-1:0]  bitmap_high_ram_word;
  logic [WORD_BITS-1:0]  context_word;
  logic [WINDOW-1:0]     bitmap_word;
  context_t              corrected_context;
  logic                  single_error;
  logic                  double_error;

  logic                  read_valid;
  packet_t               read_packet;
  context_t              read_context;
  logic [WINDOW-1:0]     read_bitmap;
  nearest_copies_t       read_nearest;
  seq_copies_t           read_seq;
  state_t                read_state;
  logic                  read_single_error;
  logic                  read_double_error;

  logic                  w0_valid;
  logic                  w1_valid;
  logic                  w2_valid;
  logic                  w2_lane;
  logic [ROW_BITS-1:0]   w2_row;
  logic [PATH_BITS-1:0]  w2_path;
  logic [DELAY_BITS-1:0] w2_delay;
  state_t                w2_state;
  logic                  w2_accepted;
  logic [1:0]            w2_kind;
  logic [COUNT_BITS-1:0] w2_released;
  logic                   run_found;
  logic [OFFSET_BITS-1:0] run_bound;
  logic [COUNT_BITS-1:0]  run_later;
  logic [OFFSET_BITS-1:0] kept_end;
  logic [COUNT_BITS-1:0]  kept_beyond;
  logic                   w3_run;
  logic [OFFSET_BITS-1:0] w3_run_index;
  logic                   w3_run_wraps;
  context_t               rest_context;
  context_t               w3_context;
  context_t               hole_context;
  logic [WORD_BITS-1:0]   rest_word;
  logic [WORD_BITS-1:0]   hole_word;
  logic [WORD_BITS-1:0]   stored_word;

  logic [WORD_BITS-1:0]  encoded_word;
  logic                  inject_apply;
  logic                  inject_taken;
  logic                  writeback_write;
  logic                  writeback_inject;
  logic [ROW_BITS-1:0]   writeback_row;
  logic [WORD_BITS-1:0]  writeback_word;
  logic [WINDOW-1:0]     writeback_bitmap;
  logic [COUNT_BITS-1:0] writeback_count;
  state_t                writeback_state;
  logic [WORD_BITS-1:0]  context_write_data;
  state_t                copy_1_state;

  // ==========================================================================
  // Pipeline clock gate
  // ==========================================================================

  assign pipeline_enable = read_enable
                        || memory_valid
                        || read_valid
                        || w0_valid
                        || w1_valid
                        || w2_valid
                        || writeback_write
                        || sweep_valid;

  rrt_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  // ==========================================================================
  // Memory read, straight from the steering register
  // ==========================================================================

  // The macros take the row from the steering register, so the read is one
  // edge after the send and a packet misses the writes of the six packets
  // ahead of it. The sixth lands on the edge of the read, which returns the
  // old word, and its written word replaces the read data (bypass). The
  // nearer five are forwarded as whole states.
  assign read_enable = dispatch_select != '0;
  assign read_row    = dispatch_select[1] ? lane_1_packet.row : lane_0_packet.row;

  always_ff @(posedge clock) begin
    if (reset) begin
      memory_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      memory_valid <= read_enable;
      read_valid   <= memory_valid;
    end
  end

  always_ff @(posedge data_clock) begin
    memory_packet   <= dispatch_select[1] ? lane_1_packet : lane_0_packet;
    bypass          <= read_enable && writeback_write && (read_row == writeback_row);
    written_context <= context_write_data;
  end

  // Context, bitmap low and bitmap high
  rrt_sram_128x64 u_context_ram (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (context_ram_word),
    .write_enable  (writeback_write),
    .write_address (writeback_row),
    .write_data    (context_write_data)
  );

  rrt_sram_128x64 u_bitmap_low_ram (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (bitmap_low_ram_word),
    .write_enable  (writeback_write),
    .write_address (writeback_row),
    .write_data    (writeback_bitmap[WORD_BITS-1:0])
  );

  rrt_sram_128x64 u_bitmap_high_ram (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_row),
    .read_data     (bitmap_high_ram_word),
    .write_enable  (writeback_write),
    .write_address (writeback_row),
    .write_data    (writeback_bitmap[WINDOW-1:WORD_BITS])
  );

  assign context_word = bypass ? written_context : context_ram_word;
  assign bitmap_word  = bypass ? copy_1_state.bitmap : {bitmap_high_ram_word, bitmap_low_ram_word};

  // ==========================================================================
  // Correction and read register
  // ==========================================================================

  rrt_secded_decoder u_secded_decoder (
    .word         (context_word),
    .data         (corrected_context),
    .single_error (single_error),
    .double_error (double_error)
  );

  always_ff @(posedge data_clock) begin
    read_packet       <= memory_packet;
    read_context      <= corrected_context;
    read_bitmap       <= bitmap_word;
    read_single_error <= single_error;
    read_double_error <= double_error;
  end

  // The memories hold no count, and W0 counts the marks instead.
  assign read_state = {COUNT_BITS'(0), read_context, read_bitmap};

  // Copies of the hazard tags, one per slice of the preview select, and of
  // the sequence number, one per window test of W0, kept apart in synthesis
  for (genvar slice = 0; slice < STATE_SLICES; slice++) begin : g_read_slice
    (* keep *)
    always_ff @(posedge data_clock) begin
      read_nearest[slice] <= memory_packet.nearest;
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_read_seq
    (* keep *)
    always_ff @(posedge data_clock) begin
      read_seq[copy] <= memory_packet.seq;
    end
  end

  // ==========================================================================
  // Window unit, W0 to W2
  // ==========================================================================

  rrt_window u_window (
    .clock             (clock),
    .data_clock        (data_clock),
    .reset             (reset),
    .read_valid        (read_valid),
    .read_packet       (read_packet),
    .read_nearest      (read_nearest),
    .read_seq          (read_seq),
    .read_state        (read_state),
    .read_single_error (read_single_error),
    .read_double_error (read_double_error),
    .writeback_state   (writeback_state),
    .copy_1_state      (copy_1_state),
    .w0_valid          (w0_valid),
    .w1_valid          (w1_valid),
    .w2_valid          (w2_valid),
    .w2_lane           (w2_lane),
    .w2_row            (w2_row),
    .w2_path           (w2_path),
    .w2_delay          (w2_delay),
    .w2_state          (w2_state),
    .w2_accepted       (w2_accepted),
    .w2_kind           (w2_kind),
    .w2_released       (w2_released),
    .hole_threshold    (hole_threshold),
    .run_found         (run_found),
    .run_bound         (run_bound),
    .run_later         (run_later),
    .kept_end          (kept_end),
    .kept_beyond       (kept_beyond),
    .w3_run            (w3_run),
    .w3_run_index      (w3_run_index),
    .w3_run_wraps      (w3_run_wraps),
    .corrected_event   (corrected_event),
    .uncorrected_event (uncorrected_event)
  );

  assign result = {w2_kind, w2_released, w2_state.count};

  // ==========================================================================
  // W3: hole run, check bits, write-back register, skew sample
  // ==========================================================================

  // The hole run decides the reported end and the count beyond last, so the
  // write-back register holds the check bits of the other fields only. The
  // share of the two fields is added after the register, on the way to the
  // macro, as the code is linear. This keeps the check bits out of the loop
  // through W3.
  always_comb begin
    rest_context              = w2_state.flow_context;
    rest_context.reported_end = '0;
    rest_context.count_beyond = '0;
    w3_context                = w2_state.flow_context;
    w3_context.reported_end   = run_found ? run_bound : kept_end;
    w3_context.count_beyond   = run_found ? run_later : kept_beyond;
  end

  rrt_secded_encoder u_rest_encoder (
    .data (rest_context),
    .word (rest_word)
  );

  assign encoded_word = {rest_word[WORD_BITS-1:DATA_BITS], w3_context};

  // The flip mask is used once per arm: the bank holds it taken until the
  // next write of the control register, because the armed bit falls only a
  // cycle after the done pulse. A packet that takes the mask in the cycle of
  // that write sets the flag too, or the next packet would take it again.
  assign inject_apply = w2_valid && inject_armed && !inject_taken;

  always_ff @(posedge clock) begin
    if (reset) begin
      writeback_write  <= 1'b0;
      writeback_inject <= 1'b0;
      inject_taken     <= 1'b0;
      sample_valid     <= 1'b0;
    end else begin
      writeback_write  <= w2_valid || sweep_valid;
      writeback_inject <= inject_apply;
      inject_taken     <= inject_apply || (inject_taken && !inject_start);
      sample_valid     <= w2_valid && w2_accepted;
    end
  end

  always_ff @(posedge data_clock) begin
    writeback_row    <= sweep_valid ? sweep_row : w2_row;
    writeback_word   <= sweep_valid ? EMPTY_WORD : encoded_word;
    writeback_bitmap <= sweep_valid ? '0 : w2_state.bitmap;
    writeback_count  <= w2_state.count;
    sample_lane      <= w2_lane;
    sample_path      <= w2_path;
    sample_excess    <= w2_delay - w2_state.flow_context.minimum_delay;
  end

  // After a run the reported end is its bound and the count beyond its
  // later count. The path of the packet that found the run is tied to 0
  // until the report carries it.
  assign hole_valid = w3_run;
  assign hole_lane  = sample_lane;
  assign hole_row   = writeback_row;
  assign hole_first = {writeback_state.flow_context.base[SEQ_BITS-1:OFFSET_BITS], w3_run_index};
  assign hole_wraps = w3_run_wraps;
  assign hole_later = writeback_state.flow_context.count_beyond;
  assign hole_bound = writeback_state.flow_context.reported_end;

  rrt_tie #(
    .WIDTH (PATH_BITS),
    .VALUE ('0)
  ) u_path_tie (
    .value (hole_path)
  );

  assign inject_done        = writeback_inject;
  // Check bits completed with the share of the hole fields
  always_comb begin
    hole_context              = '0;
    hole_context.reported_end = writeback_state.flow_context.reported_end;
    hole_context.count_beyond = writeback_state.flow_context.count_beyond;
  end

  rrt_secded_encoder u_hole_encoder (
    .data (hole_context),
    .word (hole_word)
  );

  assign stored_word        = {writeback_word[WORD_BITS-1:DATA_BITS] ^ hole_word[WORD_BITS-1:DATA_BITS], writeback_word[DATA_BITS-1:0]};
  assign context_write_data = writeback_inject ? (stored_word ^ inject_mask) : stored_word;

  // Older states for the preview
  assign writeback_state.count        = writeback_count;
  assign writeback_state.flow_context = writeback_word[DATA_BITS-1:0];
  assign writeback_state.bitmap       = writeback_bitmap;

  always_ff @(posedge data_clock) begin
    copy_1_state <= writeback_state;
  end

endmodule
