# =============================================================================
# rrt_model.py    Reference model of the tracker's port behaviour
# =============================================================================

from __future__ import annotations

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

# =============================================================================
# Sizes and timing
# =============================================================================

PATHS            = 24
FLOWS            = 1024
BANKS            = 8
WINDOW           = 128
SEQ_MODULUS      = 1 << 24
BEHIND           = 1 << 23
HOLE_THRESHOLD   = 3
DELAY_LIMIT      = 262143
LANE_DEPTH       = 2
FORWARD_SPAN     = 5
SKEW_LOG2_RESET  = 4
IDENTIFIER       = 0x52525431

# Edges are counted as the edge at which a port value is sampled, so a
# descriptor sent at edge m has its verdict sampled at edge m + 7.
VERDICT_DELAY    = 7

# Core reset, counted from the first edge after core_rst_n falls (edge 0)
READY_LOW_FROM   = 2        # ready sampled low from this edge on
OUTPUT_LOW_FROM  = 3        # every valid sampled low from this edge on
FULL_JUDGMENT    = 8        # accepted this many edges before ready falls

# Core release, counted from the first edge that samples core_rst_n high
READY_RISE_FIRST = 132
READY_RISE_LAST  = 141

# Ring, in ring_clk edges
RING_QUIET_FROM  = 3        # ring_out_valid sampled low from this edge after the fall
RING_QUIET_UNTIL = 3        # through this edge after the first that samples the rise
RING_PASS_DELAY  = 4        # header sampled at h leaves to be sampled at h + 4

# Outcomes that depend on a free choice of the block are kept this many
# edges away from the event that makes them free.
SETTLE_EDGES     = 60


class ModelAmbiguity(Exception):
    """Raised where the specification leaves the outcome of a case open."""


class Kind(IntEnum):
    IN_ORDER      = 0
    OUT_OF_ORDER  = 1
    DUPLICATE     = 2
    BEYOND_WINDOW = 3


# =============================================================================
# Port words
# =============================================================================

@dataclass(frozen=True)
class Descriptor:
    flow:      int
    seq:       int
    path:      int = 0
    send_time: int = 0
    handle:    int = 0

    def pack(self) -> int:
        return ((self.handle & 0xFFFFFF) << 72 | (self.send_time & 0xFFFFFFFF) << 40
                | (self.path & 0x3F) << 34 | (self.seq & 0xFFFFFF) << 10 | (self.flow & 0x3FF))

    @property
    def bank(self) -> int:
        return self.flow & (BANKS - 1)


@dataclass(frozen=True)
class Verdict:
    kind:     Kind
    released: int
    held:     int
    handle:   int
    seq:      int

    def pack(self) -> int:
        return (int(self.kind) << 62 | self.released << 55 | self.held << 48
                | (self.handle & 0xFFFFFF) << 24 | (self.seq & 0xFFFFFF))


@dataclass(frozen=True)
class HoleReport:
    flow:  int
    seq:   int
    later: int

    def pack(self) -> int:
        return self.flow << 38 | self.seq << 14 | self.later << 7


@dataclass(frozen=True)
class SkewMessage:
    path:    int
    samples: int
    mean:    int
    largest: int

    def pack(self) -> int:
        return self.path << 58 | self.samples << 48 | self.mean << 24 | self.largest


def packet_delay(fabric_time: int, send_time: int) -> int:
    difference = (fabric_time - send_time) & 0xFFFFFFFF
    if difference >= 1 << 31:
        return 0
    return min(difference, DELAY_LIMIT)


# =============================================================================
# Flow state and judgment
# =============================================================================

@dataclass
class FlowState:
    base:         int
    bitmap:       int = 0
    reported_end: int = 0            # offset from the base
    min_delay:    int = 0

    def marked(self, seq: int) -> bool:
        return bool(self.bitmap >> (seq % WINDOW) & 1)

    def set_mark(self, seq: int) -> None:
        self.bitmap |= 1 << (seq % WINDOW)

    def clear_mark(self, seq: int) -> None:
        self.bitmap &= ~(1 << (seq % WINDOW))

    @property
    def held(self) -> int:
        return bin(self.bitmap).count("1")

    def offset_marks(self) -> int:
        """The bitmap rotated so that bit o is the mark at offset o."""
        index = self.base % WINDOW
        return (self.bitmap >> index | self.bitmap << (WINDOW - index)) & (1 << WINDOW) - 1


@dataclass
class Judgment:
    kind:        Kind
    released:    int
    held:        int
    accepted:    bool
    excess:      int
    holes:       tuple[HoleReport, ...]  # one run, in increasing order
    judged_base: int                     # base before this packet; its own number when the flow was empty


class FlowTable:
    def __init__(self, threshold: int = HOLE_THRESHOLD) -> None:
        self.states: list[FlowState | None] = [None] * FLOWS
        self.threshold = threshold

    def judge(self, flow: int, seq: int, delay: int,
              stale_base: int | None = None, lost_context: bool = False) -> Judgment:
        state = None if lost_context else self.states[flow]

        # rule 1: empty flow
        if state is None:
            self.states[flow] = FlowState(base=(seq + 1) % SEQ_MODULUS, min_delay=delay)
            return self._accept(flow, self.states[flow], Kind.IN_ORDER, 0, delay, seq)

        judged_base = state.base
        offset = (seq - state.base) % SEQ_MODULUS

        # window tests against the older base of a packet one cycle ahead
        if stale_base is not None:
            older = (seq - stale_base) % SEQ_MODULUS
            if older >= BEHIND:
                return Judgment(Kind.DUPLICATE, 0, state.held, False, 0, (), judged_base)
            if older >= WINDOW:
                return Judgment(Kind.BEYOND_WINDOW, 0, state.held, False, 0, (), judged_base)

        # rule 2: behind the base or already marked
        if offset >= BEHIND or (0 < offset < WINDOW and state.marked(seq)):
            return Judgment(Kind.DUPLICATE, 0, state.held, False, 0, (), judged_base)

        # rule 3: beyond the window
        if offset >= WINDOW:
            return Judgment(Kind.BEYOND_WINDOW, 0, state.held, False, 0, (), judged_base)

        # rule 4: at the base
        if offset == 0:
            advance = 1
            while advance < WINDOW and state.marked(state.base + advance):
                state.clear_mark(state.base + advance)
                advance += 1
            state.base = (state.base + advance) % SEQ_MODULUS
            state.reported_end = max(state.reported_end - advance, 0)
            return self._accept(flow, state, Kind.IN_ORDER, advance - 1, delay, judged_base)

        # rule 5: inside the window
        state.set_mark(seq)
        return self._accept(flow, state, Kind.OUT_OF_ORDER, 0, delay, judged_base)

    def _accept(self, flow: int, state: FlowState, kind: Kind, released: int,
                delay: int, judged_base: int) -> Judgment:
        state.min_delay = min(state.min_delay, delay)
        holes = self._hole_search(flow, state)
        return Judgment(kind, released, state.held, True, delay - state.min_delay, holes, judged_base)

    def _hole_search(self, flow: int, state: FlowState) -> tuple[HoleReport, ...]:
        marks = state.offset_marks()
        missing = ~marks & (1 << WINDOW) - 1 & -(1 << state.reported_end)
        if not missing:
            return ()
        candidate = (missing & -missing).bit_length() - 1

        above = marks >> candidate + 1
        later = bin(above).count("1")
        if later < self.threshold:
            return ()

        # A later count of 1 or more puts a mark above the candidate, so the
        # run always ends inside the window.
        end = candidate + (above & -above).bit_length()
        state.reported_end = end
        return tuple(HoleReport(flow, (state.base + offset) % SEQ_MODULUS, later)
                     for offset in range(candidate, end))


# =============================================================================
# Skew unit
# =============================================================================

class SkewUnit:
    def __init__(self, paths: int = PATHS) -> None:
        self.paths = paths
        self.log2 = SKEW_LOG2_RESET
        self.clear()

    def clear(self) -> None:
        self.sums    = [0] * self.paths
        self.largest = [0] * self.paths
        self.counts  = [0] * self.paths

    def sample(self, path: int, excess: int) -> SkewMessage | None:
        if path >= self.paths:
            return None
        self.sums[path] += excess
        self.largest[path] = max(self.largest[path], excess)
        self.counts[path] += 1
        if self.counts[path] < 1 << self.log2:
            return None
        message = SkewMessage(path, 1 << self.log2, self.sums[path] >> self.log2, self.largest[path])
        self.sums[path] = self.largest[path] = self.counts[path] = 0
        return message


# =============================================================================
# Ready schedules of the hole and skew ports
# =============================================================================

@dataclass(frozen=True)
class ReadySchedule:
    """Ready low before edge `until`, then high; `random` toggles it before that."""

    until:  int = 0
    random: bool = False

    @property
    def code(self) -> int:
        return (2 if self.random else 0) | (1 if self.until else 0)


HIGH = ReadySchedule()


# =============================================================================
# Segment records
# =============================================================================

@dataclass
class LaneRecord:
    lane:          int
    index:         int
    launch:        int
    descriptor:    Descriptor
    transfer_edge: int
    delay:         int
    send_edge:     int | None = None
    verdict:       Verdict | None = None
    presence:      str = "required"          # required, optional or dropped

    @property
    def verdict_edge(self) -> int | None:
        return None if self.send_edge is None else self.send_edge + VERDICT_DELAY


@dataclass
class SegmentResult:
    lanes:        list[list[LaneRecord]]
    holes:        list[tuple[int, HoleReport]]
    skew:         list[tuple[int, SkewMessage]]
    last_edge:    int
    loose:        bool
    reset_at:     int | None
    notes:        list[str] = field(default_factory=list)

    @property
    def transfers(self) -> int:
        return sum(len(records) for records in self.lanes)

    @property
    def descriptors_per_cycle(self) -> float:
        last = max(record.transfer_edge for records in self.lanes for record in records)
        return self.transfers / (last + 1)


# =============================================================================
# Register map
# =============================================================================

ID                  = 0x00
STATUS              = 0x01
SKEW_SAMPLES_LOG2   = 0x02
INJECT_MASK_HIGH    = 0x03
INJECT_MASK_LOW     = 0x04
INJECT_CONTROL      = 0x05
HOLE_THRESHOLD_REG  = 0x06
COUNT_IN_ORDER      = 0x10
COUNT_OUT_OF_ORDER  = 0x11
COUNT_DUPLICATE     = 0x12
COUNT_BEYOND_WINDOW = 0x13
COUNT_CORRECTED     = 0x14
COUNT_UNCORRECTED   = 0x15
COUNT_HOLES         = 0x16
COUNT_COLLISIONS    = 0x17
COUNT_SKEW_LOST     = 0x18

COUNTERS = (COUNT_IN_ORDER, COUNT_OUT_OF_ORDER, COUNT_DUPLICATE, COUNT_BEYOND_WINDOW,
            COUNT_CORRECTED, COUNT_UNCORRECTED, COUNT_HOLES, COUNT_COLLISIONS, COUNT_SKEW_LOST)
READ_ONLY = (ID, STATUS, HOLE_THRESHOLD_REG) + COUNTERS
READ_WRITE = (SKEW_SAMPLES_LOG2, INJECT_MASK_HIGH, INJECT_MASK_LOW, INJECT_CONTROL)
KIND_COUNTER = {Kind.IN_ORDER: COUNT_IN_ORDER, Kind.OUT_OF_ORDER: COUNT_OUT_OF_ORDER,
                Kind.DUPLICATE: COUNT_DUPLICATE, Kind.BEYOND_WINDOW: COUNT_BEYOND_WINDOW}


@dataclass(frozen=True)
class RegisterResult:
    error: bool
    data:  int
    known: bool = True


# =============================================================================
# Ring frames
# =============================================================================

RESPONSE_BIT = 1 << 15
WRITE_BIT    = 1 << 14
HOP          = 1 << 11
ERROR_BIT    = 1 << 10


def ring_header(address: int, write: bool = False, hops: int = 0) -> int:
    return (WRITE_BIT if write else 0) | hops << 11 | address


@dataclass(frozen=True)
class RingFrame:
    header: int
    data:   int
    kind:   str = "response"     # response or pass
    known:  bool = True          # false when the data of a response is not fixed


# =============================================================================
# Tracker
# =============================================================================

class Tracker:
    def __init__(self, paths: int = PATHS) -> None:
        self.paths = paths
        self._latest_base: dict[int, int | None] = {}
        self._skew_write: tuple[int, int, int] | None = None
        self.core_reset()
        self.initialization_done()

    # -------------------------------------------------------------------------
    # Core reset
    # -------------------------------------------------------------------------

    def core_reset(self) -> None:
        self.table = FlowTable()
        self.stored_error = [0] * FLOWS
        self.skew = SkewUnit(self.paths)
        self.skew_waiting: list[int | None] = [None] * self.paths
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.collisions_known = True
        self.waited_last: int | None = None
        self.mask_high = self.mask_low = 0
        self.inject_bank = 0
        self.inject_armed = False
        self.core_ready = False

    def initialization_done(self) -> None:
        self.core_ready = True

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def register_read(self, address: int) -> RegisterResult:
        if not self.core_ready or address not in READ_ONLY + READ_WRITE:
            return RegisterResult(True, 0, known=False)
        if address == ID:
            return RegisterResult(False, IDENTIFIER)
        if address == STATUS:
            return RegisterResult(False, 1)
        if address == SKEW_SAMPLES_LOG2:
            return RegisterResult(False, self.skew.log2)
        if address == INJECT_MASK_HIGH:
            return RegisterResult(False, self.mask_high)
        if address == INJECT_MASK_LOW:
            return RegisterResult(False, self.mask_low)
        if address == INJECT_CONTROL:
            return RegisterResult(False, int(self.inject_armed) << 3 | self.inject_bank)
        if address == HOLE_THRESHOLD_REG:
            return RegisterResult(False, 0)
        known = self.collisions_known or address != COUNT_COLLISIONS
        return RegisterResult(False, self.counters[address] & 0xFFFFFFFF, known)

    def register_write(self, address: int, data: int) -> RegisterResult:
        if not self.core_ready or address not in READ_WRITE:
            return RegisterResult(True, data)
        if address == SKEW_SAMPLES_LOG2:
            if any(waiting is not None for waiting in self.skew_waiting):
                raise ModelAmbiguity("SKEW_SAMPLES_LOG2 written while an estimate waits on its port")
            self.skew.log2 = data & 7
            self.skew.clear()
        elif address == INJECT_MASK_HIGH:
            self.mask_high = data
        elif address == INJECT_MASK_LOW:
            self.mask_low = data
        else:
            self.inject_bank = data & 7
            if data >> 3 & 1:
                if bin(self.mask_high << 32 | self.mask_low).count("1") not in (1, 2):
                    raise ModelAmbiguity("injection armed with a mask of neither one nor two bits")
                self.inject_armed = True
            else:
                self.inject_armed = False
        return RegisterResult(False, data)

    def ring_frame(self, header: int, data: int) -> RingFrame:
        if header & RESPONSE_BIT:
            return RingFrame(header, data, "pass")
        if header >> 11 & 7:
            return RingFrame(header - HOP, data, "pass")
        address = header & 0xFF
        if header & WRITE_BIT:
            result = self.register_write(address, data)
        else:
            result = self.register_read(address)
        return RingFrame(header | RESPONSE_BIT | (ERROR_BIT if result.error else 0),
                         result.data, "response", result.known)

    def injection_taken(self, flow: int) -> None:
        """An arm that met packets of its bank in flight is taken by one of
        them, and which one is free. The caller names the flow whose last write
        took the mask, and must show that every choice it allows looks alike."""
        if not self.inject_armed:
            raise ModelAmbiguity("no injection armed")
        if flow % BANKS != self.inject_bank:
            raise ModelAmbiguity(f"flow {flow} is not in the armed bank {self.inject_bank}")
        self.stored_error[flow] = bin(self.mask_high << 32 | self.mask_low).count("1")
        self.inject_armed = False

    # -------------------------------------------------------------------------
    # Traffic
    # -------------------------------------------------------------------------

    def run_segment(self, offers: list[list[tuple[int, Descriptor]]], fabric_base: int = 0,
                    fabric_rate: int = 1, hole_ready: ReadySchedule = HIGH,
                    skew_ready: ReadySchedule = HIGH, reset_at: int | None = None,
                    loose: bool = False,
                    skew_log2_write: tuple[int, int, int] | None = None) -> SegmentResult:
        """Runs one stretch of traffic that starts with empty lanes at edge 0.

        offers[lane] lists (launch edge, descriptor); a descriptor is offered
        from its launch edge until it is transferred. With reset_at, core_rst_n
        falls just before that edge and the model ends in reset. With
        skew_log2_write (data, first, last), SKEW_SAMPLES_LOG2 is written at
        some edge from first to last.
        """
        if not self.core_ready:
            raise ModelAmbiguity("traffic offered while the core is not ready")
        if loose:
            self._check_loose_offers(offers)
        if skew_log2_write and (loose or reset_at is not None):
            raise ModelAmbiguity("SKEW_SAMPLES_LOG2 written in a loose segment or one with a reset")
        self._skew_write = skew_log2_write

        sources = [deque(enumerate(lane_offers)) for lane_offers in offers]
        queues: list[deque[LaneRecord]] = [deque(), deque()]
        records: list[list[LaneRecord]] = [[], []]
        history: list[deque[tuple[int, int, int | None]]] = [deque() for _ in range(BANKS)]
        holes: list[tuple[int, HoleReport]] = []
        estimates: list[tuple[int, SkewMessage]] = []
        self._latest_base: dict[int, int | None] = {}
        edge = 0

        while any(sources) or any(queues) or (skew_log2_write and edge <= skew_log2_write[2]):
            if reset_at is not None and edge > reset_at + 1:
                break
            if skew_log2_write and edge == skew_log2_write[2]:
                self._write_skew_log2(skew_log2_write, estimates, skew_ready)
            ready = [len(queue) < LANE_DEPTH for queue in queues]

            for record in self._steer(queues, edge):
                self._dispatch(record, edge, history, holes, estimates, hole_ready,
                               skew_ready, loose)

            for lane in (0, 1):
                if ready[lane] and sources[lane] and sources[lane][0][1][0] <= edge:
                    index, (launch, descriptor) = sources[lane].popleft()
                    fabric_time = (fabric_base + fabric_rate * edge) & 0xFFFFFFFF
                    record = LaneRecord(lane, index, launch, descriptor, edge,
                                        packet_delay(fabric_time, descriptor.send_time))
                    queues[lane].append(record)
                    records[lane].append(record)
            edge += 1

        self._skew_write = None
        result = SegmentResult(records, holes, estimates, edge - 1, loose, reset_at)
        if loose:
            self.collisions_known = False
        if reset_at is not None:
            self._apply_reset(result, reset_at, hole_ready, skew_ready)
        else:
            self._check_hole_queue(holes, hole_ready, loose)
            self.skew_waiting = [None] * self.paths
        return result

    def _steer(self, queues: list[deque[LaneRecord]], edge: int) -> list[LaneRecord]:
        heads = [queue[0] if queue and queue[0].transfer_edge < edge else None for queue in queues]
        if heads[0] and heads[1] and heads[0].descriptor.bank == heads[1].descriptor.bank:
            first = 0 if self.waited_last is None else self.waited_last
            self.waited_last = 1 - first
            self.counters[COUNT_COLLISIONS] += 1
            lanes = [first]
        else:
            lanes = [lane for lane in (0, 1) if heads[lane]]
        for lane in lanes:
            queues[lane].popleft()
        return [heads[lane] for lane in lanes]

    def _dispatch(self, record: LaneRecord, edge: int, history, holes, estimates,
                  hole_ready: ReadySchedule, skew_ready: ReadySchedule, loose: bool) -> None:
        descriptor = record.descriptor
        flow, bank = descriptor.flow, descriptor.bank
        recent = history[bank]
        while recent and recent[0][0] < edge - FORWARD_SPAN:
            recent.popleft()

        # hazard window of the bank
        reads_stored = all(entry[1] != flow for entry in recent)
        stale_base = None
        if recent and recent[-1][0] == edge - 1 and recent[-1][1] == flow:
            stale_base = recent[-1][2]

        # context errors
        lost_context = False
        if reads_stored and self.stored_error[flow]:
            if loose:
                raise ModelAmbiguity(f"flow {flow} reads an injected error in a loose segment")
            if self.stored_error[flow] == 1:
                self.counters[COUNT_CORRECTED] += 1
            else:
                self.counters[COUNT_UNCORRECTED] += 1
                lost_context = True

        if loose:
            self._check_stale_free(descriptor)

        judgment = self.table.judge(flow, descriptor.seq, record.delay, stale_base, lost_context)
        self._latest_base[flow] = judgment.judged_base

        # write-back, with an armed injection
        if self.inject_armed and self.inject_bank == bank:
            if loose:
                raise ModelAmbiguity("injection armed during a loose segment")
            self.stored_error[flow] = bin(self.mask_high << 32 | self.mask_low).count("1")
            self.inject_armed = False
        else:
            self.stored_error[flow] = 0
        recent.append((edge, flow, judgment.judged_base))

        record.send_edge = edge
        record.verdict = Verdict(judgment.kind, judgment.released, judgment.held,
                                 descriptor.handle, descriptor.seq)
        self.counters[KIND_COUNTER[judgment.kind]] += 1

        self.counters[COUNT_HOLES] += len(judgment.holes)
        holes += [(edge, report) for report in judgment.holes]

        if judgment.accepted:
            if self._skew_write and descriptor.path < self.paths:
                _, first, last = self._skew_write
                if first - SETTLE_EDGES <= edge <= last + SETTLE_EDGES:
                    raise ModelAmbiguity("skew sample near a SKEW_SAMPLES_LOG2 write")
            message = self.skew.sample(descriptor.path, judgment.excess)
            if message:
                if loose:
                    raise ModelAmbiguity("skew estimate formed in a loose segment")
                self._form_estimate(message, edge, estimates, skew_ready)

    # -------------------------------------------------------------------------
    # Skew estimates waiting on the port
    # -------------------------------------------------------------------------

    def _form_estimate(self, message: SkewMessage, edge: int, estimates, schedule: ReadySchedule) -> None:
        """One estimate waits per path; the port drains them in a free order."""
        path = message.path
        waiting = self.skew_waiting[path]
        estimates.append((edge, message))
        self.skew_waiting[path] = edge

        # with skew_ready high and n of 1 or more no estimate is lost
        if not schedule.until and not schedule.random and self.skew.log2 >= 1:
            return

        # With one sample per estimate, the lane 1 estimate of a same-cycle
        # pair always finds the lane 0 estimate of that cycle still waiting.
        if waiting == edge:
            self.counters[COUNT_SKEW_LOST] += 1
            estimates.pop()
            self.skew_waiting[path] = waiting
            return

        if schedule.until and abs(edge - schedule.until) < SETTLE_EDGES:
            raise ModelAmbiguity(f"skew estimate of path {path} formed near a skew_ready change")
        if waiting is not None and edge < schedule.until:
            self.counters[COUNT_SKEW_LOST] += 1
            estimates.pop()
            self.skew_waiting[path] = waiting
            return
        spacing = 2 * SETTLE_EDGES if schedule.random else SETTLE_EDGES
        if waiting is not None and edge - max(waiting, schedule.until) < spacing:
            raise ModelAmbiguity(f"skew estimates of path {path} formed {edge - waiting} edges apart")

    def _write_skew_log2(self, write: tuple[int, int, int], estimates, schedule: ReadySchedule) -> None:
        """A write during traffic clears every waiting estimate. One that is on
        the port still leaves, but no longer holds its path."""
        data, first, last = write
        if schedule.random and estimates:
            raise ModelAmbiguity("SKEW_SAMPLES_LOG2 written while skew_ready toggles")
        if schedule.until and first - SETTLE_EDGES < schedule.until < last + SETTLE_EDGES:
            raise ModelAmbiguity("SKEW_SAMPLES_LOG2 written near a skew_ready change")
        waiting = [edge for edge, _ in estimates if edge < schedule.until]
        if len(waiting) > 1:
            raise ModelAmbiguity("SKEW_SAMPLES_LOG2 written while several estimates wait, "
                                 "so which one is on the port is free")
        self.skew.log2 = data & 7
        self.skew.clear()
        self.skew_waiting = [None] * self.paths

    # -------------------------------------------------------------------------
    # Hole queue
    # -------------------------------------------------------------------------

    @staticmethod
    def _check_hole_queue(holes, schedule: ReadySchedule, loose: bool) -> None:
        """Exact timing needs a hole queue that never stops the steering unit.

        The queue keeps one entry per run, and its port is taken to send one
        report every two cycles with hole_ready high, and every four with
        hole_ready toggling, whatever its latency. No more than 8 runs may
        wait, where the steering unit stops at 17.
        """
        if loose or not holes:
            return
        runs: dict[tuple[int, int], int] = {}
        for edge, report in holes:
            runs[edge, report.flow] = runs.get((edge, report.flow), 0) + 1
        arrivals: dict[int, list[int]] = {}
        for (edge, _), length in runs.items():
            arrivals.setdefault(edge, []).append(length)

        drain = 0.25 if schedule.random else 0.5
        start = schedule.until + SETTLE_EDGES if schedule.until else 0
        waiting: deque[int] = deque()
        credit = 0.0
        edge = min(arrivals)
        while edge <= max(arrivals) or waiting:
            waiting += arrivals.get(edge, [])
            if len(waiting) > 8:
                raise ModelAmbiguity(f"{len(waiting)} hole runs wait at edge {edge}")
            if edge >= start:
                credit += drain
                while credit >= 1 and waiting:
                    credit -= 1
                    waiting[0] -= 1
                    if not waiting[0]:
                        waiting.popleft()
            edge += 1

    # -------------------------------------------------------------------------
    # Core reset in the middle of a segment
    # -------------------------------------------------------------------------

    def _apply_reset(self, result: SegmentResult, fall: int, hole_ready: ReadySchedule,
                     skew_ready: ReadySchedule) -> None:
        ready_falls = fall + READY_LOW_FROM - 1
        for records in result.lanes:
            for record in records:
                edge = record.verdict_edge
                if edge is None or edge >= fall + OUTPUT_LOW_FROM:
                    record.presence = "dropped"
                    if record.transfer_edge <= ready_falls - FULL_JUDGMENT:
                        result.notes.append(
                            f"lane {record.lane} descriptor {record.index} accepted at edge "
                            f"{record.transfer_edge} waited in its lane, so its verdict falls after "
                            f"the valids are forced low")
                elif record.transfer_edge > ready_falls - FULL_JUDGMENT:
                    record.presence = "optional"

        # reports and estimates near the reset either wait on a port that the
        # reset clears, or were sent long before it
        for edge, _ in result.holes:
            withdrawn = hole_ready.until > fall + OUTPUT_LOW_FROM and not hole_ready.random
            if not withdrawn and edge > fall - SETTLE_EDGES:
                raise ModelAmbiguity("hole report near a core reset")
        if hole_ready.until > fall + OUTPUT_LOW_FROM:
            result.holes.clear()
        for edge, _ in result.skew:
            withdrawn = skew_ready.until > fall + OUTPUT_LOW_FROM and not skew_ready.random
            if not withdrawn and edge > fall - SETTLE_EDGES:
                raise ModelAmbiguity("skew estimate near a core reset")
        if skew_ready.until > fall + OUTPUT_LOW_FROM:
            result.skew.clear()
        self.core_reset()

    # -------------------------------------------------------------------------
    # Conditions under which a loose segment has fixed outcomes
    # -------------------------------------------------------------------------

    @staticmethod
    def _check_loose_offers(offers) -> None:
        lane_flows = [{descriptor.flow for _, descriptor in lane_offers} for lane_offers in offers]
        if lane_flows[0] & lane_flows[1]:
            raise ModelAmbiguity("a loose segment sends one flow on both lanes")
        lane_paths = [{descriptor.path for _, descriptor in lane_offers if descriptor.path < PATHS}
                      for lane_offers in offers]
        if lane_paths[0] & lane_paths[1]:
            raise ModelAmbiguity("a loose segment sends one tracked path on both lanes")

    def _check_stale_free(self, descriptor: Descriptor) -> None:
        """The judgment must not depend on the spacing to the flow's previous packet."""
        flow, seq = descriptor.flow, descriptor.seq
        if flow not in self._latest_base:
            return
        state = self.table.states[flow]
        if state is None:
            return
        older = (seq - self._latest_base[flow]) % SEQ_MODULUS
        offset = (seq - state.base) % SEQ_MODULUS
        if (older >= WINDOW) != (offset >= WINDOW) or (older >= BEHIND) != (offset >= BEHIND):
            raise ModelAmbiguity(f"flow {flow} seq {seq:#x} depends on the stale far edge")
