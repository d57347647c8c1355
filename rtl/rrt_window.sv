// ============================================================================
// rrt_window.sv    Window unit: view select, bit set, base advance
// ============================================================================

module rrt_window
  import rrt_pkg::*;
(
  input  logic                    clock,
  input  logic                    data_clock,
  input  logic                    reset,

  // Packet and corrected memory word
  input  logic                    read_valid,
  input  packet_t                 read_packet,
  input  state_t                  read_state,
  input  logic                    read_empty,
  input  logic                    read_single_error,
  input  logic                    read_double_error,

  // Older states held in the bank
  input  state_t                  writeback_state,
  input  state_t                  copy_1_state,
  input  state_t                  copy_2_state,

  // Stage valids and W2 register
  output logic                    w1_valid,
  output logic                    w2_valid,
  output logic                    w2_lane,
  output logic [ROW_BITS-1:0]     w2_row,
  output logic [PATH_BITS-1:0]    w2_path,
  output logic [DELAY_BITS-1:0]   w2_delay,
  output state_t                  w2_state,
  output logic                    w2_accepted,
  output logic [1:0]              w2_kind,
  output logic [COUNT_BITS-1:0]   w2_released,
  output logic                    w2_hole,

  // Context errors seen by a packet
  output logic                    corrected_event,
  output logic                    uncorrected_event
);

  // ==========================================================================
  // W1: view, distance-1 merge, window tests, bit set
  // ==========================================================================

  logic                    w1_lane;
  logic [ROW_BITS-1:0]     w1_row;
  logic [OFFSET_BITS-1:0]  w1_index;
  logic [PATH_BITS-1:0]    w1_path;
  logic [DELAY_BITS-1:0]   w1_delay;
  logic                    w1_distance_1;
  state_t                  w1_state;
  logic [WINDOW-1:0]       w1_from_base;
  logic                    w1_accepted;
  logic                    w1_beyond;
  logic [OFFSET_BITS-1:0]  w1_offset;
  logic [DELAY_BITS-1:0]   w1_previous_delay;

  logic                    select_w2;
  logic                    select_writeback;
  logic                    select_copy_1;
  logic                    select_copy_2;
  logic                    select_w1;
  logic                    select_memory;
  logic                    select_stored;
  logic                    select_fresh;
  state_t                  fresh_state;
  state_t                  source_state;

  logic                    merge_previous;
  logic [OFFSET_BITS-1:0]  previous_offset;
  logic [WINDOW-1:0]       previous_mark;
  logic                    previous_beyond_base;
  state_t                  view_state;
  logic [DELAY_BITS-1:0]   previous_delay;

  logic [WINDOW-1:0]       view_bitmap;
  logic [OFFSET_BITS-1:0]  read_index;
  logic [SEQ_BITS-1:0]     own_offset;
  logic                    own_behind;
  logic                    own_beyond;
  logic                    own_marked;
  logic                    own_accepted;
  logic [WINDOW-1:0]       own_mark;
  state_t                  marked_state;
  logic [OFFSET_BITS-1:0]  view_base_index;
  logic [WINDOW-1:0]       view_from_base;

  // Source of the view
  assign select_w2        = read_packet.nearest[0];
  assign select_writeback = read_packet.nearest[1];
  assign select_copy_1    = read_packet.nearest[2];
  assign select_copy_2    = read_packet.nearest[3];
  assign select_w1        = read_packet.distance_1 && (read_packet.nearest == '0);
  assign select_memory    = !read_packet.distance_1 && (read_packet.nearest == '0);
  assign select_stored    = select_memory && !read_empty && !read_double_error;
  assign select_fresh     = select_memory && (read_empty || read_double_error);

  // An empty or unreadable flow starts at the packet's own number.
  always_comb begin
    fresh_state                            = '0;
    fresh_state.flow_context.base          = read_packet.seq;
    fresh_state.flow_context.minimum_delay = DELAY_MAX;
  end

  // The packet one ahead left its own view, with its mark, in the W1
  // register. That view is whole only when no same-row packet sits at
  // distance 2 to 5, which is exactly when it is selected here.
  always_comb begin
    source_state = ({STATE_BITS{select_w2}}        & w2_state)
                 | ({STATE_BITS{select_writeback}} & writeback_state)
                 | ({STATE_BITS{select_copy_1}}    & copy_1_state)
                 | ({STATE_BITS{select_copy_2}}    & copy_2_state)
                 | ({STATE_BITS{select_w1}}        & w1_state)
                 | ({STATE_BITS{select_stored}}    & read_state)
                 | ({STATE_BITS{select_fresh}}     & fresh_state);
  end

  // Distance-1 merge
  assign merge_previous       = read_packet.distance_1 && w1_accepted;
  assign previous_offset      = w1_index - source_state.flow_context.base[OFFSET_BITS-1:0];
  assign previous_beyond_base = merge_previous && (previous_offset != '0);
  assign previous_delay       = merge_previous ? w1_delay : DELAY_MAX;

  always_comb begin
    previous_mark = '0;
    previous_mark[w1_index] = merge_previous;
  end

  always_comb begin
    view_state                    = source_state;
    view_state.bitmap             = source_state.bitmap | previous_mark;
    view_state.flow_context.count = source_state.flow_context.count + COUNT_BITS'(previous_beyond_base);
    if (merge_previous && (previous_offset > source_state.flow_context.head)) begin
      view_state.flow_context.head = previous_offset;
    end
  end

  // Window tests against the view's base
  assign view_bitmap  = view_state.bitmap;
  assign read_index   = read_packet.seq[OFFSET_BITS-1:0];
  assign own_offset   = read_packet.seq - view_state.flow_context.base;
  assign own_behind   = own_offset[SEQ_BITS-1];
  assign own_beyond   = !own_behind && (own_offset[SEQ_BITS-2:OFFSET_BITS] != '0);
  assign own_marked   = view_bitmap[read_index];
  assign own_accepted = !own_behind && !own_beyond && !own_marked;

  always_comb begin
    own_mark = '0;
    own_mark[read_index] = own_accepted;
  end

  always_comb begin
    marked_state        = view_state;
    marked_state.bitmap = view_state.bitmap | own_mark;
  end

  // Positions at or above the view's base, formed here off the W1 critical
  // path because the first-zero search of W2 cannot wait for them.
  assign view_base_index = view_state.flow_context.base[OFFSET_BITS-1:0];

  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      view_from_base[position] = (OFFSET_BITS'(position) >= view_base_index);
    end
  end

  // W1 register
  always_ff @(posedge clock) begin
    if (reset) begin
      w1_valid          <= 1'b0;
      corrected_event   <= 1'b0;
      uncorrected_event <= 1'b0;
    end else begin
      w1_valid          <= read_valid;
      corrected_event   <= read_valid && select_memory && read_single_error;
      uncorrected_event <= read_valid && select_memory && read_double_error;
    end
  end

  always_ff @(posedge data_clock) begin
    w1_lane           <= read_packet.lane;
    w1_row            <= read_packet.row;
    w1_index          <= read_packet.seq[OFFSET_BITS-1:0];
    w1_path           <= read_packet.path;
    w1_delay          <= read_packet.delay;
    w1_distance_1     <= read_packet.distance_1;
    w1_state          <= marked_state;
    w1_from_base      <= view_from_base;
    w1_accepted       <= own_accepted;
    w1_beyond         <= own_beyond;
    w1_offset         <= own_offset[OFFSET_BITS-1:0];
    w1_previous_delay <= previous_delay;
  end

  // ==========================================================================
  // W2: first-zero search, base advance, count, head, delay, hole test
  // ==========================================================================

  logic [COUNT_BITS-1:0]   hole_threshold;
  logic [OFFSET_BITS-1:0]  base_index;
  logic [WINDOW-1:0]       from_base;
  logic [WINDOW-1:0]       w1_bitmap;
  logic [WINDOW-1:0]       clear_marks;
  logic [OFFSET_BITS:0]    upper_first;
  logic [OFFSET_BITS:0]    any_first;
  logic                    wrap;
  logic [OFFSET_BITS-1:0]  stop;
  logic [WINDOW-1:0]       below_stop;
  logic [WINDOW-1:0]       clear_mask;
  logic                    base_marked;
  logic [OFFSET_BITS:0]    own_reach;
  logic                    in_order;
  logic                    own_increment;
  logic [COUNT_BITS+1:0]   count_before;
  logic [COUNT_BITS+2:0]   hole_limit;
  logic [COUNT_BITS+2:0]   wrap_limit;
  logic                    straight_enough;
  logic                    wrapped_enough;
  logic                    count_enough;
  logic [OFFSET_BITS+1:0]  head_base;
  logic [COUNT_BITS-1:0]   count_after;
  logic [OFFSET_BITS-1:0]  head_reach;
  logic [OFFSET_BITS+1:0]  head_difference;
  logic [COUNT_BITS-1:0]   released;
  logic                    reported_in;
  logic                    reported_kept;
  logic                    hole_found;
  logic [DELAY_BITS-1:0]   own_delay;
  logic [DELAY_BITS-1:0]   minimum_delay;
  state_t                  next_state;
  logic [1:0]              next_kind;

  assign hole_threshold = COUNT_BITS'(HOLE_THRESHOLD_DEFAULT);

  // Lowest set bit as {found, index}
  function automatic logic [OFFSET_BITS:0] first_set(input logic [WINDOW-1:0] bits);
    logic [WINDOW-1:0]                  found;
    logic [WINDOW-1:0][OFFSET_BITS-1:0] index;
    int                                 blocks;
    found  = bits;
    index  = '0;
    blocks = WINDOW;
    for (int level = 0; level < OFFSET_BITS; level++) begin
      blocks = blocks / 2;
      for (int block = 0; block < blocks; block++) begin
        index[block] = found[2*block] ? index[2*block] : (index[2*block+1] | OFFSET_BITS'(1 << level));
        found[block] = found[2*block] | found[2*block+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First clear mark at or after the base, searched without turning the
  // bitmap: first at or above the base, else first from bit 0 (wrap). With
  // every mark set the stop is the base itself and the advance is 128.
  assign base_index  = w1_state.flow_context.base[OFFSET_BITS-1:0];
  assign w1_bitmap   = w1_state.bitmap;
  assign clear_marks = ~w1_bitmap;

  assign from_base   = w1_from_base;
  assign upper_first = first_set(clear_marks & from_base);
  assign any_first   = first_set(clear_marks);
  assign wrap        = !upper_first[OFFSET_BITS];

  always_comb begin
    if (upper_first[OFFSET_BITS]) begin
      stop = upper_first[OFFSET_BITS-1:0];
    end else if (any_first[OFFSET_BITS]) begin
      stop = any_first[OFFSET_BITS-1:0];
    end else begin
      stop = base_index;
    end
  end

  // Marks passed by the advance, from the base up to the stop
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      below_stop[position] = (OFFSET_BITS'(position) < stop);
    end
  end

  always_comb begin
    if (!any_first[OFFSET_BITS]) begin
      clear_mask = '1;
    end else if (wrap) begin
      clear_mask = from_base | below_stop;
    end else begin
      clear_mask = from_base & below_stop;
    end
  end

  // Own kind; the packet's own mark is set, so the advance passes it exactly
  // when every number between the base and the packet has arrived. The
  // advance is stop - base, plus 128 on a wrap.
  assign own_reach     = {1'b0, base_index} + {1'b0, w1_offset};
  assign in_order      = w1_accepted && ({wrap, stop} > own_reach);
  assign own_increment = w1_accepted && (w1_offset != '0);
  assign base_marked   = w1_bitmap[base_index];

  always_comb begin
    if (w1_accepted) begin
      next_kind = in_order ? KIND_IN_ORDER : KIND_OUT_OF_ORDER;
    end else begin
      next_kind = w1_beyond ? KIND_BEYOND_WINDOW : KIND_DUPLICATE;
    end
  end

  // Count: the advance removes every passed mark above the old base. The
  // terms that do not wait for the stop are summed first, and the hole
  // threshold is compared against the stop for the same reason.
  assign count_before    = {2'b00, w1_state.flow_context.count} + (COUNT_BITS+2)'(own_increment) + (COUNT_BITS+2)'(base_marked) + {2'b00, base_index};
  assign count_after     = COUNT_BITS'(count_before - {2'b00, stop});
  assign hole_limit      = {1'b0, count_before} - {3'b000, hole_threshold};
  assign wrap_limit      = hole_limit - (COUNT_BITS+3)'(WINDOW);
  assign straight_enough = !hole_limit[COUNT_BITS+2] && (hole_limit[COUNT_BITS+1:0] >= {2'b00, stop});
  assign wrapped_enough  = !wrap_limit[COUNT_BITS+2] && (wrap_limit[COUNT_BITS+1:0] >= {2'b00, stop});
  assign count_enough    = wrap ? wrapped_enough : straight_enough;

  // Head
  assign head_reach      = (w1_accepted && (w1_offset > w1_state.flow_context.head)) ? w1_offset : w1_state.flow_context.head;
  assign head_base       = {2'b00, head_reach} + {2'b00, base_index};
  assign head_difference = head_base - {2'b00, stop} - {1'b0, wrap, {OFFSET_BITS{1'b0}}};

  // Released
  assign released = stop - COUNT_BITS'(own_reach) - 1'b1;

  // Minimum of three delays
  assign own_delay = w1_accepted ? w1_delay : DELAY_MAX;

  always_comb begin
    minimum_delay = w1_state.flow_context.minimum_delay;
    if (w1_previous_delay < minimum_delay) begin
      minimum_delay = w1_previous_delay;
    end
    if (own_delay < minimum_delay) begin
      minimum_delay = own_delay;
    end
  end

  // Reported flag: taken from the packet one ahead when it is the same flow,
  // and cleared only by this packet's own in-order arrival, so that a
  // repeated advance never reports a hole twice.
  assign reported_in   = w1_distance_1 ? w2_state.flow_context.reported : w1_state.flow_context.reported;
  assign reported_kept = reported_in && !in_order;
  assign hole_found    = w1_accepted && !reported_kept && count_enough;

  // Whole state after this packet
  always_comb begin
    next_state                            = w1_state;
    next_state.bitmap                     = w1_state.bitmap & ~clear_mask;
    next_state.flow_context.base          = {w1_state.flow_context.base[SEQ_BITS-1:OFFSET_BITS] + (SEQ_BITS-OFFSET_BITS)'(wrap), stop};
    next_state.flow_context.count         = count_after;
    next_state.flow_context.head          = head_difference[OFFSET_BITS+1] ? '0 : head_difference[COUNT_BITS-1:0];
    next_state.flow_context.minimum_delay = minimum_delay;
    next_state.flow_context.reported      = reported_kept || hole_found;
  end

  // W2 register
  always_ff @(posedge clock) begin
    if (reset) begin
      w2_valid <= 1'b0;
      w2_hole  <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
      w2_hole  <= w1_valid && hole_found;
    end
  end

  always_ff @(posedge data_clock) begin
    w2_lane     <= w1_lane;
    w2_row      <= w1_row;
    w2_path     <= w1_path;
    w2_delay    <= w1_delay;
    w2_state    <= next_state;
    w2_accepted <= w1_accepted;
    w2_kind     <= next_kind;
    w2_released <= in_order ? released : '0;
  end

endmodule
