-- ============================================================================
-- rrt_pipeline.m    Bank pipeline checked against the sequential rules
-- ============================================================================

const
  SEQUENCE_SIZE : 16;
  HALF          : 8;
  WINDOW        : 4;
  THRESHOLD     : 2;

type
  sequence_t : 0..SEQUENCE_SIZE - 1;
  mark_t     : 0..WINDOW - 1;
  count_t    : 0..WINDOW - 1;
  advance_t  : 0..WINDOW;
  delay_t    : 0..1;
  row_t      : 0..1;
  kind_t     : enum { IN_ORDER, OUT_OF_ORDER, DUPLICATE, BEYOND_WINDOW };
  view_t     : enum { VIEW_MEMORY, VIEW_W2_OUTPUT, VIEW_WRITEBACK, VIEW_COPY1, VIEW_COPY2 };

  flow_t : record
    empty    : boolean;
    base     : sequence_t;
    marks    : array [mark_t] of boolean;
    count    : count_t;
    head     : count_t;
    minimum  : delay_t;
    reported : boolean;
  end;

  result_t : record
    kind          : kind_t;
    released      : count_t;
    held          : count_t;
    hole          : boolean;
    hole_sequence : sequence_t;
    hole_later    : count_t;
  end;

  -- The number and delay are drawn when the packet enters W1, the first stage
  -- that reads them, so that earlier stages do not multiply the states.
  packet_t : record
    valid : boolean;
    row   : row_t;
    near  : boolean;
    view  : view_t;
  end;

  read_t : record
    packet : packet_t;
    word   : flow_t;
  end;

  judged_t : record
    packet         : packet_t;
    sequence       : sequence_t;
    delay          : delay_t;
    offset         : sequence_t;
    accepted       : boolean;
    rejected       : kind_t;
    state          : flow_t;
    expected       : result_t;
    expected_state : flow_t;
  end;

  stored_t : record
    valid : boolean;
    row   : row_t;
    state : flow_t;
  end;

  sent_t : record
    valid : boolean;
    row   : row_t;
  end;

  mismatch_t : record
    valid          : boolean;
    row            : row_t;
    result         : result_t;
    expected       : result_t;
    state          : flow_t;
    expected_state : flow_t;
  end;

var
  memory         : array [row_t] of flow_t;
  memory_error   : array [row_t] of boolean;

  dispatch_stage : packet_t;
  read_stage     : read_t;
  w1_stage       : read_t;
  w2_stage       : judged_t;
  w2_output      : stored_t;
  writeback      : stored_t;
  copy1          : stored_t;
  copy2          : stored_t;

  reference      : array [row_t] of flow_t;
  reference_lost : array [row_t] of boolean;
  lost_distance  : array [row_t] of 0..6;
  last_sent      : sent_t;
  previous_base  : sequence_t;
  mismatch       : mismatch_t;

-- ============================================================================
-- Flow state
-- ============================================================================

function offset_of(sequence : sequence_t; base : sequence_t) : sequence_t;
begin
  return (sequence + SEQUENCE_SIZE - base) % SEQUENCE_SIZE;
end;

function smaller(a : delay_t; b : delay_t) : delay_t;
begin
  if a < b then return a; else return b; end;
end;

function empty_flow() : flow_t;
var flow : flow_t;
begin
  undefine flow;
  flow.empty := true;
  return flow;
end;

-- fresh flow as W1 forms it, with its own mark set
function fresh_flow(sequence : sequence_t; delay : delay_t) : flow_t;
var flow : flow_t;
begin
  flow.empty := false;
  flow.base := sequence;
  for i : mark_t do
    flow.marks[i] := (i = sequence % WINDOW);
  end;
  flow.count := 0;
  flow.head := 0;
  flow.minimum := delay;
  flow.reported := false;
  return flow;
end;

function marks_set(flow : flow_t) : 0..WINDOW;
var total : 0..WINDOW;
begin
  total := 0;
  for i : mark_t do
    if flow.marks[i] then total := total + 1; end;
  end;
  return total;
end;

function same_flow(a : flow_t; b : flow_t) : boolean;
begin
  if a.empty | b.empty then
    return a.empty = b.empty;
  end;
  for i : mark_t do
    if a.marks[i] != b.marks[i] then return false; end;
  end;
  return a.base = b.base & a.count = b.count & a.head = b.head
       & a.minimum = b.minimum & a.reported = b.reported;
end;

function same_result(a : result_t; b : result_t) : boolean;
begin
  if a.kind != b.kind | a.released != b.released | a.held != b.held | a.hole != b.hole then
    return false;
  end;
  if a.hole then
    return a.hole_sequence = b.hole_sequence & a.hole_later = b.hole_later;
  end;
  return true;
end;

-- first clear mark at or above the base
function advance_of(flow : flow_t) : advance_t;
var k : advance_t;
begin
  k := 0;
  while k < WINDOW & flow.marks[(flow.base + k) % WINDOW] do
    k := k + 1;
  end;
  return k;
end;

procedure apply_advance(var flow : flow_t; k : advance_t);
begin
  if k > 0 then
    for j : 0..WINDOW - 1 do
      if j < k then flow.marks[(flow.base + j) % WINDOW] := false; end;
    end;
    flow.base := (flow.base + k) % SEQUENCE_SIZE;
    flow.count := flow.count - (k - 1);
    if flow.head >= k then flow.head := flow.head - k; else flow.head := 0; end;
  end;
end;

procedure hole_test(var flow : flow_t; var result : result_t);
begin
  result.hole := false;
  if !flow.reported & flow.count >= THRESHOLD then
    result.hole := true;
    result.hole_sequence := flow.base;
    result.hole_later := flow.count;
    flow.reported := true;
  end;
end;

-- ============================================================================
-- Sequential rules, one packet at a time in dispatch order
-- ============================================================================

procedure judge_reference(var judged : judged_t);
var state       : flow_t;
    row         : row_t;
    sequence    : sequence_t;
    edge_base   : sequence_t;
    offset      : sequence_t;
    edge_offset : sequence_t;
    k           : advance_t;
    before      : sequence_t;
    result      : result_t;
begin
  row := judged.packet.row;
  sequence := judged.sequence;

  -- double error, seen only by a packet with no same-row send in the last five
  if reference_lost[row] & lost_distance[row] > 5 then
    state := empty_flow();
  else
    state := reference[row];
  end;
  reference_lost[row] := false;
  undefine lost_distance[row];

  undefine result;
  result.released := 0;
  result.hole := false;

  if state.empty then
    result.kind := IN_ORDER;
    state := fresh_flow(sequence, judged.delay);
    apply_advance(state, 1);
    before := sequence;
  else
    -- stale far edge behind a same-row packet one cycle ahead
    before := state.base;
    if last_sent.valid & last_sent.row = row then
      edge_base := previous_base;
    else
      edge_base := state.base;
    end;
    offset := offset_of(sequence, state.base);
    edge_offset := offset_of(sequence, edge_base);

    if offset >= HALF | edge_offset >= HALF
       | (offset < WINDOW & state.marks[sequence % WINDOW]) then
      result.kind := DUPLICATE;
    elsif edge_offset >= WINDOW then
      result.kind := BEYOND_WINDOW;
    elsif offset = 0 then
      result.kind := IN_ORDER;
      state.marks[sequence % WINDOW] := true;
      k := advance_of(state);
      apply_advance(state, k);
      result.released := k - 1;
      state.reported := false;
    else
      result.kind := OUT_OF_ORDER;
      state.marks[sequence % WINDOW] := true;
      state.count := state.count + 1;
      if offset > state.head then state.head := offset; end;
    end;

    if result.kind = IN_ORDER | result.kind = OUT_OF_ORDER then
      state.minimum := smaller(state.minimum, judged.delay);
      hole_test(state, result);
    end;
  end;

  result.held := state.count;
  judged.expected := result;
  judged.expected_state := state;
  reference[row] := state;
  previous_base := before;
end;

-- ============================================================================
-- W1: view select, merge of the packet one ahead, checks, bit set
-- ============================================================================

function stored_view(view : view_t; word : flow_t) : flow_t;
begin
  switch view
    case VIEW_MEMORY:    return word;
    case VIEW_W2_OUTPUT: return w2_output.state;
    case VIEW_WRITEBACK: return writeback.state;
    case VIEW_COPY1:     return copy1.state;
    case VIEW_COPY2:     return copy2.state;
  end;
end;

function merge_ahead(view : flow_t; ahead : judged_t) : flow_t;
var merged : flow_t;
    offset : sequence_t;
begin
  merged := view;
  if ahead.accepted then
    offset := offset_of(ahead.sequence, merged.base);
    merged.marks[ahead.sequence % WINDOW] := true;
    if offset > 0 then merged.count := merged.count + 1; end;
    if offset > merged.head then merged.head := offset; end;
    merged.minimum := smaller(merged.minimum, ahead.delay);
  end;
  return merged;
end;

function stage_w1(stage : read_t; ahead : judged_t; sequence : sequence_t; delay : delay_t) : judged_t;
var judged : judged_t;
    view   : flow_t;
    packet : packet_t;
    offset : sequence_t;
begin
  packet := stage.packet;
  undefine judged;
  judged.packet := packet;
  judged.sequence := sequence;
  judged.delay := delay;

  -- A packet one ahead that had no same-row packet one ahead of itself holds
  -- a complete view in its W1 output, so that register is taken whole.
  -- Merging it into the stored word instead fails when that word carries a
  -- double error that the packet one ahead never read.
  if packet.near & !ahead.packet.near then
    view := ahead.state;
  elsif packet.near then
    assert packet.view = VIEW_W2_OUTPUT "packet two ahead is not in the W2 output";
    view := merge_ahead(w2_output.state, ahead);
  else
    view := stored_view(packet.view, stage.word);
  end;

  -- empty flow
  if view.empty then
    judged.state := fresh_flow(sequence, delay);
    judged.accepted := true;
    judged.offset := 0;
    return judged;
  end;

  -- window checks against the view's base, which gives the stale far edge
  judged.state := view;
  offset := offset_of(sequence, view.base);
  if offset >= HALF then
    judged.accepted := false;
    judged.rejected := DUPLICATE;
  elsif offset >= WINDOW then
    judged.accepted := false;
    judged.rejected := BEYOND_WINDOW;
  elsif view.marks[sequence % WINDOW] then
    judged.accepted := false;
    judged.rejected := DUPLICATE;
  else
    judged.accepted := true;
    judged.offset := offset;
    judged.state.marks[sequence % WINDOW] := true;
    if offset > 0 then judged.state.count := judged.state.count + 1; end;
    if offset > judged.state.head then judged.state.head := offset; end;
    judged.state.minimum := smaller(judged.state.minimum, delay);
  end;
  return judged;
end;

-- ============================================================================
-- W2: repeated advance, kind, released, reported, hole test
-- ============================================================================

procedure stage_w2(judged : judged_t; ahead : stored_t; var output : stored_t; var result : result_t);
var state    : flow_t;
    k        : advance_t;
    in_order : boolean;
begin
  state := judged.state;
  k := advance_of(state);
  apply_advance(state, k);

  undefine result;
  result.released := 0;
  in_order := false;
  if !judged.accepted then
    result.kind := judged.rejected;
  elsif k > judged.offset then
    in_order := true;
    result.kind := IN_ORDER;
    result.released := k - 1 - judged.offset;
  else
    result.kind := OUT_OF_ORDER;
  end;

  -- reported flag of the packet one ahead, straight from its W2 output
  if judged.packet.near then
    state.reported := ahead.state.reported;
  end;
  if in_order then
    state.reported := false;
  end;

  result.hole := false;
  if judged.accepted then
    hole_test(state, result);
  end;
  result.held := state.count;

  undefine output;
  output.valid := true;
  output.row := judged.packet.row;
  output.state := state;
end;

-- ============================================================================
-- Translation to the row's own base
-- ============================================================================

-- Every rule uses offsets modulo the sequence size and marks indexed by the
-- number, so each row is shifted after every edge to put its sequential base
-- at a fixed home, with the marks rotated alike. The homes lie half the
-- sequence space apart, so that a view taken from the wrong row fails the
-- checks.

function home(row : row_t) : sequence_t;
begin
  return row * HALF;
end;

function shifted(sequence : sequence_t; amount : sequence_t) : sequence_t;
begin
  return (sequence + SEQUENCE_SIZE - amount) % SEQUENCE_SIZE;
end;

procedure shift_flow(var flow : flow_t; amount : sequence_t);
var marks : array [mark_t] of boolean;
begin
  if !flow.empty then
    flow.base := shifted(flow.base, amount);
    for i : mark_t do
      marks[i] := flow.marks[(i + amount) % WINDOW];
    end;
    flow.marks := marks;
  end;
end;

procedure shift_stored(var stored : stored_t; row : row_t; amount : sequence_t);
begin
  if stored.valid & stored.row = row then
    shift_flow(stored.state, amount);
  end;
end;

procedure shift_read(var stage : read_t; row : row_t; amount : sequence_t);
begin
  if stage.packet.valid & stage.packet.row = row & !isundefined(stage.word.empty) then
    shift_flow(stage.word, amount);
  end;
end;

procedure normalize(row : row_t);
var amount : sequence_t;
begin
  if reference[row].empty then return; end;
  amount := offset_of(reference[row].base, home(row));
  if amount = 0 then return; end;

  if !memory_error[row] then
    shift_flow(memory[row], amount);
  end;
  shift_flow(reference[row], amount);
  shift_read(read_stage, row, amount);
  shift_read(w1_stage, row, amount);

  if w2_stage.packet.valid & w2_stage.packet.row = row then
    if w2_stage.accepted then
      w2_stage.sequence := shifted(w2_stage.sequence, amount);
    end;
    shift_flow(w2_stage.state, amount);
    shift_flow(w2_stage.expected_state, amount);
    if w2_stage.expected.hole then
      w2_stage.expected.hole_sequence := shifted(w2_stage.expected.hole_sequence, amount);
    end;
  end;

  shift_stored(w2_output, row, amount);
  shift_stored(writeback, row, amount);
  shift_stored(copy1, row, amount);
  shift_stored(copy2, row, amount);

  if last_sent.valid & last_sent.row = row then
    previous_base := shifted(previous_base, amount);
  end;
end;

-- ============================================================================
-- One core_clk edge
-- ============================================================================

function idle_packet() : packet_t;
var packet : packet_t;
begin
  undefine packet;
  packet.valid := false;
  return packet;
end;

function idle_read() : read_t;
var stage : read_t;
begin
  undefine stage;
  stage.packet.valid := false;
  return stage;
end;

function idle_judged() : judged_t;
var judged : judged_t;
begin
  undefine judged;
  judged.packet.valid := false;
  return judged;
end;

function idle_stored() : stored_t;
var stored : stored_t;
begin
  undefine stored;
  stored.valid := false;
  return stored;
end;

-- hazard tags from the rows of the last five sends
function tagged(row : row_t) : packet_t;
var packet : packet_t;
begin
  undefine packet;
  packet.valid := true;
  packet.row := row;
  packet.near := dispatch_stage.valid & dispatch_stage.row = row;
  if read_stage.packet.valid & read_stage.packet.row = row then
    packet.view := VIEW_W2_OUTPUT;
  elsif w1_stage.packet.valid & w1_stage.packet.row = row then
    packet.view := VIEW_WRITEBACK;
  elsif w2_stage.packet.valid & w2_stage.packet.row = row then
    packet.view := VIEW_COPY1;
  elsif w2_output.valid & w2_output.row = row then
    packet.view := VIEW_COPY2;
  else
    packet.view := VIEW_MEMORY;
  end;
  return packet;
end;

procedure clock(incoming : packet_t; sequence : sequence_t; delay : delay_t; corrupt : boolean);
var next_output : stored_t;
    next_judged : judged_t;
    next_read   : read_t;
    result      : result_t;
    row         : row_t;
begin
  -- W2, checked against the sequential rules
  if w2_stage.packet.valid then
    stage_w2(w2_stage, w2_output, next_output, result);
    if !same_result(result, w2_stage.expected)
       | !same_flow(next_output.state, w2_stage.expected_state) then
      mismatch.valid := true;
      mismatch.row := w2_stage.packet.row;
      mismatch.result := result;
      mismatch.expected := w2_stage.expected;
      mismatch.state := next_output.state;
      mismatch.expected_state := w2_stage.expected_state;
    end;
  else
    next_output := idle_stored();
  end;

  -- W1, and the same packet through the sequential rules
  for r : row_t do
    if reference_lost[r] & lost_distance[r] < 6 then
      lost_distance[r] := lost_distance[r] + 1;
    end;
  end;
  if w1_stage.packet.valid then
    next_judged := stage_w1(w1_stage, w2_stage, sequence, delay);
    judge_reference(next_judged);
    if !next_judged.accepted then
      undefine next_judged.sequence;
      undefine next_judged.delay;
    end;
  else
    next_judged := idle_judged();
  end;

  undefine last_sent;
  last_sent.valid := w1_stage.packet.valid;
  if w1_stage.packet.valid then
    last_sent.row := w1_stage.packet.row;
  end;

  -- read, old word on a same-row write
  next_read := idle_read();
  if dispatch_stage.valid then
    next_read.packet := dispatch_stage;
    if !dispatch_stage.near & dispatch_stage.view = VIEW_MEMORY then
      row := dispatch_stage.row;
      if memory_error[row] then
        next_read.word := empty_flow();
      else
        next_read.word := memory[row];
      end;
    end;
  end;

  -- write at the end of the write-back cycle
  if writeback.valid then
    row := writeback.row;
    memory[row] := writeback.state;
    memory_error[row] := corrupt;
    if corrupt then
      undefine memory[row];
    end;
  end;

  -- A corrupted write is lost unless a later packet of the row has passed W1,
  -- whose own write then lands over it before any read can use it.
  if corrupt then
    if !(w2_output.valid & w2_output.row = row)
       & !(w2_stage.packet.valid & w2_stage.packet.row = row)
       & !(w1_stage.packet.valid & w1_stage.packet.row = row) then
      reference_lost[row] := true;
      lost_distance[row] := 3;
    end;
  end;

  -- shift
  copy2 := copy1;
  copy1 := writeback;
  writeback := w2_output;
  w2_output := next_output;
  w2_stage := next_judged;
  w1_stage := read_stage;
  read_stage := next_read;
  dispatch_stage := incoming;

  -- forget delayed copies that no packet in flight can still select
  if !(w1_stage.packet.valid & w1_stage.packet.view = VIEW_COPY2) then
    copy2 := idle_stored();
  end;
  if !(w1_stage.packet.valid & w1_stage.packet.view = VIEW_COPY1)
     & !(read_stage.packet.valid & read_stage.packet.view = VIEW_COPY2) then
    copy1 := idle_stored();
  end;

  for r : row_t do
    normalize(r);
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

startstate
begin
  for r : row_t do
    memory[r] := empty_flow();
    memory_error[r] := false;
    reference[r] := empty_flow();
    reference_lost[r] := false;
  end;

  dispatch_stage := idle_packet();
  read_stage := idle_read();
  w1_stage := idle_read();
  w2_stage := idle_judged();
  w2_output := idle_stored();
  writeback := idle_stored();
  copy1 := idle_stored();
  copy2 := idle_stored();

  undefine lost_distance;
  undefine last_sent;
  last_sent.valid := false;
  undefine previous_base;
  undefine mismatch;
  mismatch.valid := false;
end;

-- Row 0 draws its numbers at offsets 0 to 4, 7, 8 and 12 to 15 of the
-- sequential base. Offsets 5 and 6 give the outcomes of 4 or 7, and 9 to 11
-- that of 8, for every pending advance. A delay of 0 is drawn only inside the
-- window, and a row starts at its home since every first number is alike.
-- Row 1 takes in-order packets only, one at a time in flight.
function drawable(sequence : sequence_t; delay : delay_t) : boolean;
var row    : row_t;
    offset : sequence_t;
begin
  row := w1_stage.packet.row;
  if row = 1 then
    return sequence = home(row) & delay = 1;
  end;
  if reference[row].empty then
    return sequence = home(row);
  end;
  offset := offset_of(sequence, reference[row].base);
  return (offset < WINDOW | delay = 1)
       & offset != 5 & offset != 6 & !(offset >= 9 & offset <= 11);
end;

function sendable(row : row_t) : boolean;
begin
  return row = 0
       | !((dispatch_stage.valid & dispatch_stage.row = row)
           | (read_stage.packet.valid & read_stage.packet.row = row)
           | (w1_stage.packet.valid & w1_stage.packet.row = row)
           | (w2_stage.packet.valid & w2_stage.packet.row = row)
           | (w2_output.valid & w2_output.row = row)
           | (writeback.valid & writeback.row = row));
end;

-- one double error at a time, on any context write
function corruptible(corrupt : boolean) : boolean;
begin
  return !corrupt
       | (writeback.valid & !exists r : row_t do memory_error[r] | reference_lost[r] end);
end;

ruleset row : row_t; sequence : sequence_t; delay : delay_t; corrupt : boolean do
  rule "send, number for W1"
    w1_stage.packet.valid & sendable(row) & drawable(sequence, delay) & corruptible(corrupt)
  ==>
  begin
    clock(tagged(row), sequence, delay, corrupt);
  end;
end;

ruleset sequence : sequence_t; delay : delay_t; corrupt : boolean do
  rule "idle, number for W1"
    w1_stage.packet.valid & drawable(sequence, delay) & corruptible(corrupt)
  ==>
  begin
    clock(idle_packet(), sequence, delay, corrupt);
  end;
end;

ruleset row : row_t; corrupt : boolean do
  rule "send"
    !w1_stage.packet.valid & sendable(row) & corruptible(corrupt)
  ==>
  begin
    clock(tagged(row), 0, 1, corrupt);
  end;
end;

ruleset corrupt : boolean do
  rule "idle"
    !w1_stage.packet.valid & corruptible(corrupt)
  ==>
  begin
    clock(idle_packet(), 0, 1, corrupt);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "W2 result and state match the sequential rules"
  !mismatch.valid;

invariant "stored rows match the sequential state once drained"
  (!dispatch_stage.valid & !read_stage.packet.valid & !w1_stage.packet.valid
   & !w2_stage.packet.valid & !w2_output.valid & !writeback.valid)
  -> forall r : row_t do
       memory_error[r] = reference_lost[r]
       & (memory_error[r] | same_flow(memory[r], reference[r]))
     end;

invariant "count equals the marks set"
  forall r : row_t do
    reference[r].empty
    | (reference[r].count = marks_set(reference[r])
       & !reference[r].marks[reference[r].base % WINDOW])
  end;
