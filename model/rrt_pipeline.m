-- ============================================================================
-- rrt_pipeline.m    Bank pipeline checked against the sequential rules
-- ============================================================================

const
  SEQUENCE_SIZE : 16;
  HALF          : 8;
  WINDOW        : 4;
  DELAY_MAX     : 1;

type
  sequence_t  : 0..SEQUENCE_SIZE - 1;
  mark_t      : 0..WINDOW - 1;
  count_t     : 0..WINDOW - 1;
  advance_t   : 0..WINDOW;
  beyond_t    : 0..WINDOW;
  threshold_t : 1..2;
  delay_t     : 0..DELAY_MAX;
  row_t       : 0..1;
  bitmap_t    : array [mark_t] of boolean;
  kind_t      : enum { IN_ORDER, OUT_OF_ORDER, DUPLICATE, BEYOND_WINDOW };

  -- newest same-row packet at distance 3, 4 or 5, or none
  nearest_t   : enum { NEAREST_NONE, NEAREST_W2_OUTPUT, NEAREST_WRITEBACK, NEAREST_COPY };

  -- source of the reported end and count beyond for W3
  source_t    : enum { SOURCE_VIEW, SOURCE_AHEAD, SOURCE_WRITEBACK, SOURCE_COPY };

  -- The reported end is a bitmap index, and the count beyond is taken modulo
  -- the window like the 7-bit field. The count of marks belongs to whole
  -- states and views only: the context word does not store it.
  flow_t : record
    empty    : boolean;
    base     : sequence_t;
    marks    : bitmap_t;
    count    : count_t;
    reported : mark_t;
    beyond   : count_t;
    minimum  : delay_t;
  end;

  result_t : record
    kind          : kind_t;
    released      : count_t;
    held          : count_t;
    hole          : boolean;
    hole_sequence : sequence_t;
    hole_later    : count_t;
    hole_bound    : mark_t;
  end;

  -- Hazard tags of the steering register. The number and delay are drawn
  -- when the packet enters W1, so that earlier stages do not multiply the
  -- states.
  packet_t : record
    valid      : boolean;
    row        : row_t;
    distance_1 : boolean;
    distance_2 : boolean;
    nearest    : nearest_t;
  end;

  -- Memory output and read register. The word and its error flag are kept
  -- only for a packet that uses the stored word.
  read_t : record
    packet : packet_t;
    word   : flow_t;
    double_error : boolean;
  end;

  -- W0 register
  preview_t : record
    packet     : packet_t;
    source     : source_t;
    preview    : flow_t;
    fresh      : boolean;
    error_seen : boolean;
  end;

  -- W1 register: the view without the packet's own mark, the window tests
  -- and the advance with the own mark (WINDOW when every mark is passed)
  judged_t : record
    packet         : packet_t;
    source         : source_t;
    sequence       : sequence_t;
    delay          : delay_t;
    view           : flow_t;
    accepted       : boolean;
    rejected       : kind_t;
    offset         : sequence_t;
    advance        : advance_t;
    expected       : result_t;
    expected_state : flow_t;
  end;

  -- W2 register: the state after the packet, whose reported end and count
  -- beyond are left undefined because W3 writes them, the held marks, and
  -- the reported end and count beyond of a same-row packet at distance 2 or
  -- 3 or of the view. Only the report and the two fields of the sequential
  -- result are still to be checked.
  advanced_t : record
    valid           : boolean;
    row             : row_t;
    state           : flow_t;
    accepted        : boolean;
    offset          : mark_t;
    view_base       : mark_t;
    all_passed      : boolean;
    held            : bitmap_t;
    from_ahead      : boolean;
    previous_end    : mark_t;
    previous_beyond : count_t;
    expected        : result_t;
    expected_end    : mark_t;
    expected_beyond : count_t;
  end;

  -- write-back register and its delayed copy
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
  threshold      : threshold_t;

  memory         : array [row_t] of flow_t;
  memory_error   : array [row_t] of boolean;

  steering       : packet_t;
  memory_stage   : read_t;
  read_stage     : read_t;
  w0_stage       : preview_t;
  w1_stage       : judged_t;
  w2_output      : advanced_t;
  writeback      : stored_t;
  copy1          : stored_t;

  reference      : array [row_t] of flow_t;
  reference_lost : array [row_t] of boolean;
  lost_distance  : array [row_t] of 0..6;
  last_sent      : sent_t;
  previous_base  : sequence_t;
  mismatch       : mismatch_t;
  error_mismatch : boolean;

-- ============================================================================
-- Flow state
-- ============================================================================

function offset_of(sequence : sequence_t; base : sequence_t) : sequence_t;
begin
  return (sequence + SEQUENCE_SIZE - base) % SEQUENCE_SIZE;
end;

function index_offset(index : mark_t; base : sequence_t) : mark_t;
begin
  return (index + WINDOW - base % WINDOW) % WINDOW;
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

-- fresh flow with its own mark set, as the sequential rules form it
function fresh_flow(sequence : sequence_t; delay : delay_t) : flow_t;
var flow : flow_t;
begin
  flow.empty := false;
  flow.base := sequence;
  for i : mark_t do
    flow.marks[i] := (i = sequence % WINDOW);
  end;
  flow.count := 0;
  flow.reported := sequence % WINDOW;
  flow.beyond := 0;
  flow.minimum := delay;
  return flow;
end;

-- fresh view as W1 takes it: based at the packet, no marks, no delay yet
function fresh_view(sequence : sequence_t) : flow_t;
var flow : flow_t;
begin
  flow.empty := false;
  flow.base := sequence;
  for i : mark_t do
    flow.marks[i] := false;
  end;
  flow.count := 0;
  flow.reported := sequence % WINDOW;
  flow.beyond := 0;
  flow.minimum := DELAY_MAX;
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

function marked_at(flow : flow_t; offset : mark_t) : boolean;
begin
  return flow.marks[(flow.base + offset) % WINDOW];
end;

-- marks at offsets from the given one up
function marks_from(flow : flow_t; first : advance_t) : beyond_t;
var total : beyond_t;
begin
  total := 0;
  for j : mark_t do
    if j >= first & flow.marks[(flow.base + j) % WINDOW] then total := total + 1; end;
  end;
  return total;
end;

function first_clear(flow : flow_t; first : advance_t) : advance_t;
var k : advance_t;
begin
  k := first;
  while k < WINDOW & flow.marks[(flow.base + k) % WINDOW] do
    k := k + 1;
  end;
  return k;
end;

-- end of the first run of missing numbers at or above an offset
function run_end_from(flow : flow_t; first : advance_t) : advance_t;
var k : advance_t;
begin
  k := first_clear(flow, first);
  if k < WINDOW then
    k := k + 1;
    while k < WINDOW & !flow.marks[(flow.base + k) % WINDOW] do
      k := k + 1;
    end;
  end;
  return k;
end;

-- fields other than the reported end and the count beyond, then those two
function same_flow(a : flow_t; b : flow_t; with_count : boolean; with_end : boolean) : boolean;
begin
  if a.empty | b.empty then
    return a.empty = b.empty;
  end;
  for i : mark_t do
    if a.marks[i] != b.marks[i] then return false; end;
  end;
  if with_count & a.count != b.count then
    return false;
  end;
  if with_end & (a.reported != b.reported | a.beyond != b.beyond) then
    return false;
  end;
  return a.base = b.base & a.minimum = b.minimum;
end;

function same_verdict(a : result_t; b : result_t) : boolean;
begin
  return a.kind = b.kind & a.released = b.released & a.held = b.held;
end;

function same_report(a : result_t; b : result_t) : boolean;
begin
  if a.hole != b.hole then
    return false;
  end;
  if a.hole then
    return a.hole_sequence = b.hole_sequence & a.hole_later = b.hole_later
         & a.hole_bound = b.hole_bound;
  end;
  return true;
end;

-- first clear mark at or above the base
function advance_of(flow : flow_t) : advance_t;
begin
  return first_clear(flow, 0);
end;

-- marks, base and count; the reported end is left to the caller
procedure apply_advance(var flow : flow_t; k : advance_t);
begin
  if k > 0 then
    for j : 0..WINDOW - 1 do
      if j < k then flow.marks[(flow.base + j) % WINDOW] := false; end;
    end;
    flow.base := (flow.base + k) % SEQUENCE_SIZE;
    flow.count := flow.count - (k - 1);
  end;
end;

-- mark, count and delay of an accepted packet at an offset from the base of
-- a state
procedure add_packet(var flow : flow_t; sequence : sequence_t; offset : sequence_t; delay : delay_t);
begin
  flow.marks[sequence % WINDOW] := true;
  if offset > 0 then flow.count := flow.count + 1; end;
  flow.minimum := smaller(flow.minimum, delay);
end;

-- First number of a run, from the upper bits of the new base and the
-- candidate's index, one block higher when the index lies below the base's.
function run_first(base : sequence_t; index : mark_t) : sequence_t;
var upper : 0..SEQUENCE_SIZE;
begin
  upper := base - base % WINDOW;
  if index < base % WINDOW then
    upper := upper + WINDOW;
  end;
  return (upper + index) % SEQUENCE_SIZE;
end;

-- ============================================================================
-- Sequential rules, one packet at a time in dispatch order
-- ============================================================================

-- lowest missing number at or above the reported end, and its run when its
-- later count meets the threshold
procedure hole_search(var flow : flow_t; var result : result_t);
var candidate : advance_t;
    finish    : advance_t;
    later     : beyond_t;
begin
  result.hole := false;
  candidate := first_clear(flow, index_offset(flow.reported, flow.base));
  if candidate < WINDOW then
    later := marks_from(flow, candidate + 1);
    if later >= threshold then
      finish := run_end_from(flow, candidate);
      result.hole := true;
      result.hole_sequence := (flow.base + candidate) % SEQUENCE_SIZE;
      result.hole_later := later;
      result.hole_bound := (flow.base + finish) % WINDOW;
      flow.reported := result.hole_bound;
    end;
  end;
  flow.beyond := marks_from(flow, index_offset(flow.reported, flow.base));
end;

procedure judge_reference(var judged : judged_t; var lost : boolean);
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
  lost := reference_lost[row] & lost_distance[row] > 5;
  if lost then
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
    state.reported := state.base % WINDOW;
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
      if index_offset(state.reported, state.base) < k then
        state.reported := (state.base + k) % WINDOW;
      end;
      apply_advance(state, k);
      result.released := k - 1;
    else
      result.kind := OUT_OF_ORDER;
      state.marks[sequence % WINDOW] := true;
      state.count := state.count + 1;
    end;
  end;

  if result.kind = IN_ORDER | result.kind = OUT_OF_ORDER then
    state.minimum := smaller(state.minimum, judged.delay);
    hole_search(state, result);
  end;

  result.held := state.count;
  judged.expected := result;
  judged.expected_state := state;
  reference[row] := state;
  previous_base := before;
end;

-- ============================================================================
-- Read: memory word one edge after the send, bypass of the write on that edge
-- ============================================================================

function reads_stored(packet : packet_t) : boolean;
begin
  return packet.nearest = NEAREST_NONE & !packet.distance_1 & !packet.distance_2;
end;

-- The read of the packet in the steering register is sampled at this edge,
-- which also lands the write of the packet six sends ahead. The macro
-- returns the old word, and the written word, with any injected error,
-- replaces it.
function stage_read(packet : packet_t; corrupt : boolean) : read_t;
var stage : read_t;
    row   : row_t;
begin
  undefine stage;
  stage.packet := packet;
  if reads_stored(packet) then
    row := packet.row;
    if writeback.valid & writeback.row = row then
      stage.double_error := corrupt;
      if !corrupt then
        stage.word := writeback.state;
        undefine stage.word.count;
      end;
    else
      stage.double_error := memory_error[row];
      if !memory_error[row] then stage.word := memory[row]; end;
    end;
  end;
  return stage;
end;

-- ============================================================================
-- W0: preview from the whole states at distance 3 to 5 or the memory word
-- ============================================================================

-- Source of the reported end and count beyond, from the hazard tags. W3
-- takes the packet one ahead from the write-back register, and W2 takes the
-- packet two or three ahead from the write-back register or its delayed
-- copy. Whole states farther ahead reach the view with both fields written.
function source_of(packet : packet_t) : source_t;
begin
  if packet.distance_1 then
    return SOURCE_AHEAD;
  elsif packet.distance_2 then
    return SOURCE_WRITEBACK;
  elsif packet.nearest = NEAREST_W2_OUTPUT then
    return SOURCE_COPY;
  else
    return SOURCE_VIEW;
  end;
end;

function stage_w0(stage : read_t) : preview_t;
var preview : preview_t;
    packet  : packet_t;
begin
  packet := stage.packet;
  undefine preview;
  preview.packet := packet;
  preview.source := source_of(packet);
  preview.fresh := false;
  preview.error_seen := false;

  -- The preview is used only when no same-row packet is at distance 1 or 2,
  -- or when one is at distance 1 and another at distance 3 to 5.
  if packet.distance_2 | (packet.distance_1 & packet.nearest = NEAREST_NONE) then
    return preview;
  end;

  switch packet.nearest
    case NEAREST_W2_OUTPUT:
      assert w2_output.valid & w2_output.row = packet.row "distance 3 is not in the W2 output";
      preview.preview := w2_output.state;
    case NEAREST_WRITEBACK:
      assert writeback.valid & writeback.row = packet.row "distance 4 is not in the write-back register";
      preview.preview := writeback.state;
    case NEAREST_COPY:
      assert copy1.valid & copy1.row = packet.row "distance 5 is not in the delayed copy";
      preview.preview := copy1.state;
    case NEAREST_NONE:
      -- empty marker and double error, tested on the read register, and the
      -- count of marks of a stored word
      preview.error_seen := stage.double_error;
      if stage.double_error | stage.word.empty then
        preview.fresh := true;
      else
        preview.preview := stage.word;
        preview.preview.count := marks_set(stage.word);
      end;
  end;
  return preview;
end;

-- ============================================================================
-- W1: view select, merge of the packet one ahead, window tests, advance
-- ============================================================================

-- The packet one ahead adds its mark, its count increment when it lies
-- beyond the base, and its delay. Its own W1 register holds none of them.
procedure merge_ahead(var view : flow_t; sequence : sequence_t; delay : delay_t);
begin
  add_packet(view, sequence, offset_of(sequence, view.base), delay);
end;

procedure stage_w1(var judged : judged_t; var stage : preview_t; var ahead : judged_t;
                   sequence : sequence_t; delay : delay_t);
var own    : flow_t;
    packet : packet_t;
    offset : sequence_t;
begin
  packet := stage.packet;
  undefine judged;
  judged.packet := packet;
  judged.source := stage.source;
  judged.sequence := sequence;
  judged.delay := delay;

  -- The whole state two ahead is in the W2 output. A packet one ahead with
  -- no other same-row packet at distance 1 to 4 of its own read the same
  -- stored word, so its view is taken in place of that word. Otherwise the
  -- preview, or a fresh flow at the packet's own number.
  if packet.distance_1 then
    assert ahead.packet.valid & ahead.packet.row = packet.row "distance 1 is not in W1";
  end;
  if packet.distance_2 then
    assert w2_output.valid & w2_output.row = packet.row "distance 2 is not in the W2 output";
    judged.view := w2_output.state;
  elsif packet.distance_1 & packet.nearest = NEAREST_NONE then
    judged.view := ahead.view;
  elsif stage.fresh then
    judged.view := fresh_view(sequence);
  else
    judged.view := stage.preview;
  end;
  if packet.distance_1 & ahead.accepted then
    merge_ahead(judged.view, ahead.sequence, ahead.delay);
  end;

  -- window tests against the view's base, which gives the stale far edge
  offset := offset_of(sequence, judged.view.base);
  if offset >= HALF then
    judged.accepted := false;
    judged.rejected := DUPLICATE;
  elsif offset >= WINDOW then
    judged.accepted := false;
    judged.rejected := BEYOND_WINDOW;
  elsif judged.view.marks[sequence % WINDOW] then
    judged.accepted := false;
    judged.rejected := DUPLICATE;
  else
    judged.accepted := true;
    judged.offset := offset;
  end;

  -- first clear mark from the base, with the own mark when accepted
  own := judged.view;
  if judged.accepted then
    own.marks[sequence % WINDOW] := true;
  end;
  judged.advance := first_clear(own, 0);
end;

-- ============================================================================
-- W2: own mark, advance, count, kind, released, held marks
-- ============================================================================

procedure stage_w2(var judged : judged_t; var output : advanced_t; var result : result_t);
var state : flow_t;
    k     : advance_t;
    index : mark_t;
begin
  state := judged.view;
  if judged.accepted then
    add_packet(state, judged.sequence, judged.offset, judged.delay);
  end;
  k := judged.advance;

  undefine output;
  output.valid := true;
  output.row := judged.packet.row;
  output.accepted := judged.accepted;
  if judged.accepted then
    output.offset := judged.offset;
  end;
  output.view_base := judged.view.base % WINDOW;
  output.all_passed := (k = WINDOW);

  -- held marks: the marks before the clearing, with the passed indices set
  for j : mark_t do
    index := (judged.view.base + j) % WINDOW;
    output.held[index] := state.marks[index] | j < k;
  end;

  apply_advance(state, k);
  undefine state.reported;
  undefine state.beyond;
  output.state := state;

  switch judged.source
    case SOURCE_AHEAD:
      output.from_ahead := true;
    case SOURCE_WRITEBACK:
      assert writeback.valid & writeback.row = output.row "distance 2 is not in the write-back register";
      output.from_ahead := false;
      output.previous_end := writeback.state.reported;
      output.previous_beyond := writeback.state.beyond;
    case SOURCE_COPY:
      assert copy1.valid & copy1.row = output.row "distance 3 is not in the delayed copy";
      output.from_ahead := false;
      output.previous_end := copy1.state.reported;
      output.previous_beyond := copy1.state.beyond;
    case SOURCE_VIEW:
      output.from_ahead := false;
      output.previous_end := judged.view.reported;
      output.previous_beyond := judged.view.beyond;
  end;

  undefine result;
  result.released := 0;
  if !judged.accepted then
    result.kind := judged.rejected;
  elsif k > judged.offset then
    result.kind := IN_ORDER;
    result.released := k - 1 - judged.offset;
  else
    result.kind := OUT_OF_ORDER;
  end;
  result.held := state.count;
end;

-- ============================================================================
-- W3: hole run from the newest reported end, write-back register
-- ============================================================================

-- Lowest set index at or above the start, else the lowest set index, or
-- WINDOW when none is set
function first_around(bits : bitmap_t; start : advance_t) : advance_t;
begin
  for i : mark_t do
    if i >= start & bits[i] then return i; end;
  end;
  for i : mark_t do
    if bits[i] then return i; end;
  end;
  return WINDOW;
end;

procedure stage_w3(var stage : advanced_t; var output : stored_t; var result : result_t);
var ended      : mark_t;
    beyond     : count_t;
    base_index : mark_t;
    advance    : mark_t;
    end_offset : mark_t;
    passed     : boolean;
    own        : 0..1;
    kept_end   : mark_t;
    kept       : count_t;
    at_base    : boolean;
    missing    : bitmap_t;
    run_ends   : bitmap_t;
    candidate  : advance_t;
    bound      : advance_t;
    found      : boolean;
    sum        : count_t;
    later      : count_t;
begin
  if stage.from_ahead then
    assert writeback.valid & writeback.row = stage.row "distance 1 is not in the write-back register";
    ended := writeback.state.reported;
    beyond := writeback.state.beyond;
  else
    ended := stage.previous_end;
    beyond := stage.previous_beyond;
  end;

  -- end passed by the advance, kept end and count beyond
  base_index := stage.state.base % WINDOW;
  advance := (base_index + WINDOW - stage.view_base) % WINDOW;
  end_offset := (ended + WINDOW - stage.view_base) % WINDOW;
  passed := stage.all_passed | end_offset < advance;
  own := 0;
  if stage.accepted & stage.offset >= end_offset then own := 1; end;
  if passed then
    kept_end := base_index;
    kept := stage.state.count;
    sum := (stage.state.count + base_index) % WINDOW;
  else
    kept_end := ended;
    kept := (beyond + own) % WINDOW;
    sum := (beyond + ended + own) % WINDOW;
  end;
  at_base := passed | ended = base_index;

  -- candidate and the bound of its run, searched from the end as it was
  for i : mark_t do
    missing[i] := !stage.held[i];
    run_ends[i] := stage.held[i] & !stage.held[(i + WINDOW - 1) % WINDOW];
  end;
  candidate := first_around(missing, ended);
  bound := first_around(run_ends, ended + 1);
  found := candidate < WINDOW & (candidate != base_index | at_base);

  -- later count and the one compare with the threshold
  if candidate < WINDOW then
    later := (sum + WINDOW - candidate) % WINDOW;
  else
    later := sum;
  end;

  undefine result;
  result.hole := stage.accepted & found & later >= threshold;

  undefine output;
  output.valid := true;
  output.row := stage.row;
  output.state := stage.state;
  if result.hole then
    -- a search that finds nothing returns the top index
    if bound = WINDOW then bound := WINDOW - 1; end;
    result.hole_sequence := run_first(stage.state.base, candidate);
    result.hole_later := later;
    result.hole_bound := bound;
    output.state.reported := bound;
    output.state.beyond := later;
  else
    output.state.reported := kept_end;
    output.state.beyond := kept;
  end;
end;

-- ============================================================================
-- Translation to the row's own base
-- ============================================================================

-- Every rule uses offsets modulo the sequence size and marks indexed by the
-- number, so each row is shifted after every edge to put its sequential base
-- at a fixed home, with the marks and the reported end rotated alike. The
-- homes lie half the sequence space apart, so that a view taken from the
-- wrong row fails the checks.

function home(row : row_t) : sequence_t;
begin
  return row * HALF;
end;

function shifted(sequence : sequence_t; amount : sequence_t) : sequence_t;
begin
  return (sequence + SEQUENCE_SIZE - amount) % SEQUENCE_SIZE;
end;

function shifted_index(index : mark_t; amount : sequence_t) : mark_t;
begin
  return (index + WINDOW - amount % WINDOW) % WINDOW;
end;

function rotated(marks : bitmap_t; amount : sequence_t) : bitmap_t;
var result : bitmap_t;
begin
  for i : mark_t do
    result[i] := marks[(i + amount) % WINDOW];
  end;
  return result;
end;

procedure shift_flow(var flow : flow_t; amount : sequence_t);
begin
  if !isundefined(flow.empty) & !flow.empty then
    flow.base := shifted(flow.base, amount);
    if !isundefined(flow.reported) then
      flow.reported := shifted_index(flow.reported, amount);
    end;
    flow.marks := rotated(flow.marks, amount);
  end;
end;

procedure shift_result(var result : result_t; amount : sequence_t);
begin
  if !isundefined(result.hole) & result.hole then
    result.hole_sequence := shifted(result.hole_sequence, amount);
    result.hole_bound := shifted_index(result.hole_bound, amount);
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
  if stage.packet.valid & stage.packet.row = row then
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
  shift_read(memory_stage, row, amount);
  shift_read(read_stage, row, amount);
  if w0_stage.packet.valid & w0_stage.packet.row = row then
    shift_flow(w0_stage.preview, amount);
  end;

  if w1_stage.packet.valid & w1_stage.packet.row = row then
    w1_stage.sequence := shifted(w1_stage.sequence, amount);
    shift_flow(w1_stage.view, amount);
    shift_flow(w1_stage.expected_state, amount);
    shift_result(w1_stage.expected, amount);
  end;

  if w2_output.valid & w2_output.row = row then
    shift_flow(w2_output.state, amount);
    w2_output.view_base := shifted_index(w2_output.view_base, amount);
    w2_output.held := rotated(w2_output.held, amount);
    if !w2_output.from_ahead then
      w2_output.previous_end := shifted_index(w2_output.previous_end, amount);
    end;
    shift_result(w2_output.expected, amount);
    w2_output.expected_end := shifted_index(w2_output.expected_end, amount);
  end;

  shift_stored(writeback, row, amount);
  shift_stored(copy1, row, amount);

  if !isundefined(previous_base) & last_sent.valid & last_sent.row = row then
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

function idle_preview() : preview_t;
var stage : preview_t;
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

function idle_advanced() : advanced_t;
var stage : advanced_t;
begin
  undefine stage;
  stage.valid := false;
  return stage;
end;

function idle_stored() : stored_t;
var stored : stored_t;
begin
  undefine stored;
  stored.valid := false;
  return stored;
end;

-- Hazard tags from the rows of the last five sends: the steering register
-- holds distance 1 and the memory stage distance 2, and the read, W0 and W1
-- registers hold distances 3, 4 and 5.
function tagged(row : row_t) : packet_t;
var packet : packet_t;
begin
  undefine packet;
  packet.valid := true;
  packet.row := row;
  packet.distance_1 := steering.valid & steering.row = row;
  packet.distance_2 := memory_stage.packet.valid & memory_stage.packet.row = row;
  if read_stage.packet.valid & read_stage.packet.row = row then
    packet.nearest := NEAREST_W2_OUTPUT;
  elsif w0_stage.packet.valid & w0_stage.packet.row = row then
    packet.nearest := NEAREST_WRITEBACK;
  elsif w1_stage.packet.valid & w1_stage.packet.row = row then
    packet.nearest := NEAREST_COPY;
  else
    packet.nearest := NEAREST_NONE;
  end;
  return packet;
end;

procedure clock(incoming : packet_t; sequence : sequence_t; delay : delay_t; corrupt : boolean);
var next_writeback : stored_t;
    next_output    : advanced_t;
    next_judged    : judged_t;
    next_preview   : preview_t;
    next_read      : read_t;
    next_memory    : read_t;
    result         : result_t;
    row            : row_t;
    lost           : boolean;
begin
  -- W3, checked against the sequential rules
  if w2_output.valid then
    stage_w3(w2_output, next_writeback, result);
    if !same_report(result, w2_output.expected)
       | next_writeback.state.reported != w2_output.expected_end
       | next_writeback.state.beyond != w2_output.expected_beyond then
      mismatch.valid := true;
      mismatch.row := w2_output.row;
      mismatch.result := result;
      mismatch.expected := w2_output.expected;
      mismatch.state := next_writeback.state;
      mismatch.expected_state := next_writeback.state;
      mismatch.expected_state.reported := w2_output.expected_end;
      mismatch.expected_state.beyond := w2_output.expected_beyond;
    end;
  else
    next_writeback := idle_stored();
  end;

  -- W2, checked against the sequential rules
  if w1_stage.packet.valid then
    stage_w2(w1_stage, next_output, result);
    if !same_verdict(result, w1_stage.expected)
       | !same_flow(next_output.state, w1_stage.expected_state, true, false) then
      mismatch.valid := true;
      mismatch.row := w1_stage.packet.row;
      mismatch.result := result;
      mismatch.expected := w1_stage.expected;
      mismatch.state := next_output.state;
      mismatch.expected_state := w1_stage.expected_state;
    end;

    -- expected report and fields for W3
    next_output.expected := w1_stage.expected;
    undefine next_output.expected.kind;
    undefine next_output.expected.released;
    undefine next_output.expected.held;
    next_output.expected_end := w1_stage.expected_state.reported;
    next_output.expected_beyond := w1_stage.expected_state.beyond;
  else
    next_output := idle_advanced();
  end;

  -- W1, and the same packet through the sequential rules
  for r : row_t do
    if reference_lost[r] & lost_distance[r] < 6 then
      lost_distance[r] := lost_distance[r] + 1;
    end;
  end;
  if w0_stage.packet.valid then
    stage_w1(next_judged, w0_stage, w1_stage, sequence, delay);
    judge_reference(next_judged, lost);
    if lost != w0_stage.error_seen then
      error_mismatch := true;
    end;
    if !next_judged.accepted then
      undefine next_judged.sequence;
      undefine next_judged.delay;
    end;
  else
    next_judged := idle_judged();
  end;

  undefine last_sent;
  last_sent.valid := w0_stage.packet.valid;
  if w0_stage.packet.valid then
    last_sent.row := w0_stage.packet.row;
  end;

  -- W0 and the read register
  if read_stage.packet.valid then
    next_preview := stage_w0(read_stage);
  else
    next_preview := idle_preview();
  end;
  next_read := memory_stage;

  -- memory read, old word and bypass
  if steering.valid then
    next_memory := stage_read(steering, corrupt);
  else
    next_memory := idle_read();
  end;

  -- write at the end of the write-back cycle, without the count of marks
  if writeback.valid then
    row := writeback.row;
    memory[row] := writeback.state;
    undefine memory[row].count;
    memory_error[row] := corrupt;
    if corrupt then
      undefine memory[row];
    end;
  end;

  -- A corrupted write is lost unless a later packet of the row has passed W1,
  -- whose own write then lands over it before any read can use it.
  if corrupt then
    if !(w2_output.valid & w2_output.row = row)
       & !(w1_stage.packet.valid & w1_stage.packet.row = row)
       & !(w0_stage.packet.valid & w0_stage.packet.row = row) then
      reference_lost[row] := true;
      lost_distance[row] := 3;
    end;
  end;

  -- shift
  copy1 := writeback;
  writeback := next_writeback;
  w2_output := next_output;
  w1_stage := next_judged;
  w0_stage := next_preview;
  read_stage := next_read;
  memory_stage := next_memory;
  steering := incoming;

  -- forget the delayed copy unless the packet now in the read register
  -- takes its preview from it or the packet in W1 its reported end, and the
  -- older base unless the next packet judged is of the same row
  if !(read_stage.packet.valid & read_stage.packet.nearest = NEAREST_COPY)
     & !(w1_stage.packet.valid & w1_stage.source = SOURCE_COPY) then
    copy1 := idle_stored();
  end;
  if !(last_sent.valid & w0_stage.packet.valid & w0_stage.packet.row = last_sent.row) then
    undefine previous_base;
  end;

  for r : row_t do
    normalize(r);
  end;
end;

-- ============================================================================
-- Rules
-- ============================================================================

-- Threshold 2 lets a run end below a further mark, and threshold 1 lets the
-- packet behind a report report the next run, which 4 marks cannot hold at 2.
-- Threshold 2 runs both rows with every delay at 1, and threshold 1 runs
-- row 0 alone with delays of 0 and 1.
ruleset t : threshold_t do
  startstate
  begin
    threshold := t;
    for r : row_t do
      memory[r] := empty_flow();
      memory_error[r] := false;
      reference[r] := empty_flow();
      reference_lost[r] := false;
    end;

    steering := idle_packet();
    memory_stage := idle_read();
    read_stage := idle_read();
    w0_stage := idle_preview();
    w1_stage := idle_judged();
    w2_output := idle_advanced();
    writeback := idle_stored();
    copy1 := idle_stored();

    undefine lost_distance;
    undefine last_sent;
    last_sent.valid := false;
    undefine previous_base;
    undefine mismatch;
    mismatch.valid := false;
    error_mismatch := false;
  end;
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
  row := w0_stage.packet.row;
  if row = 1 then
    return sequence = home(row) & delay = 1;
  end;
  if reference[row].empty then
    return sequence = home(row);
  end;
  offset := offset_of(sequence, reference[row].base);
  return ((offset < WINDOW & threshold = 1) | delay = 1)
       & offset != 5 & offset != 6 & !(offset >= 9 & offset <= 11);
end;

function sendable(row : row_t) : boolean;
begin
  return row = 0
       | (threshold = 2
          & !((steering.valid & steering.row = row)
              | (memory_stage.packet.valid & memory_stage.packet.row = row)
              | (read_stage.packet.valid & read_stage.packet.row = row)
              | (w0_stage.packet.valid & w0_stage.packet.row = row)
              | (w1_stage.packet.valid & w1_stage.packet.row = row)
              | (w2_output.valid & w2_output.row = row)
              | (writeback.valid & writeback.row = row)));
end;

-- one double error at a time, on any context write of row 0
function corruptible(corrupt : boolean) : boolean;
begin
  return !corrupt
       | (writeback.valid & writeback.row = 0
          & !exists r : row_t do memory_error[r] | reference_lost[r] end);
end;

ruleset row : row_t; sequence : sequence_t; delay : delay_t; corrupt : boolean do
  rule "send, number for W1"
    w0_stage.packet.valid & sendable(row) & drawable(sequence, delay) & corruptible(corrupt)
  ==>
  begin
    clock(tagged(row), sequence, delay, corrupt);
  end;
end;

ruleset sequence : sequence_t; delay : delay_t; corrupt : boolean do
  rule "idle, number for W1"
    w0_stage.packet.valid & drawable(sequence, delay) & corruptible(corrupt)
  ==>
  begin
    clock(idle_packet(), sequence, delay, corrupt);
  end;
end;

ruleset row : row_t; corrupt : boolean do
  rule "send"
    !w0_stage.packet.valid & sendable(row) & corruptible(corrupt)
  ==>
  begin
    clock(tagged(row), 0, 1, corrupt);
  end;
end;

ruleset corrupt : boolean do
  rule "idle"
    !w0_stage.packet.valid & corruptible(corrupt)
  ==>
  begin
    clock(idle_packet(), 0, 1, corrupt);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "W2 and W3 results and states match the sequential rules"
  !mismatch.valid;

invariant "a double error is seen by exactly the packet that finds the flow lost"
  !error_mismatch;

invariant "stored rows match the sequential state once drained"
  (!steering.valid & !memory_stage.packet.valid & !read_stage.packet.valid
   & !w0_stage.packet.valid & !w1_stage.packet.valid & !w2_output.valid
   & !writeback.valid)
  -> forall r : row_t do
       memory_error[r] = reference_lost[r]
       & (memory_error[r] | same_flow(memory[r], reference[r], false, true))
     end;

invariant "count equals the marks set"
  forall r : row_t do
    reference[r].empty
    | (reference[r].count = marks_set(reference[r])
       & !reference[r].marks[reference[r].base % WINDOW])
  end;

invariant "reported end at the base or at a mark"
  forall r : row_t do
    reference[r].empty
    | reference[r].reported = reference[r].base % WINDOW
    | reference[r].marks[reference[r].reported]
  end;

invariant "no missing number at or above the reported end is due"
  reference[0].empty
  | forall j : mark_t do
      j < index_offset(reference[0].reported, reference[0].base)
      | marked_at(reference[0], j)
      | marks_from(reference[0], j + 1) < threshold
    end;
