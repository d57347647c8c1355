.. ===========================================================================
.. interface.rst    Ports, words, registers and ordering rules
.. ===========================================================================

==========================================
Purchase-RRT reassembly tracker: interface
==========================================

1. Design
=========

``purchase_rrt`` tracks the packet order of 1,024 flows whose packets are
sprayed over up to 32 fabric paths. Descriptors of received packets enter on
two lanes, each packet is judged against its flow's receive window, and a
verdict returns on the lane that carried the descriptor. Missing packets are
reported as hole reports, and path delays are summarized in skew messages.
Thresholds and counters are reached over a 16-bit register ring.

This document states what is seen at the ports and in the registers. It is
complete enough to verify the block from. Cycle counts are ``core_clk``
cycles unless stated. An edge is a rising edge of the named clock.

2. Ports
========

The ports are listed in the following table. Every data port is registered
inside the block.

=====================  =====  =====  ==========  ======================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ======================================
``core_clk``           in     1                  core clock, 1.125 GHz
``core_rst_n``         in     1      async       core reset, asserted low
``desc0_valid``        in     1      core_clk    lane 0 descriptor valid
``desc0_ready``        out    1      core_clk    lane 0 ready
``desc0_data``         in     96     core_clk    lane 0 descriptor word
``desc1_valid``        in     1      core_clk    lane 1 descriptor valid
``desc1_ready``        out    1      core_clk    lane 1 ready
``desc1_data``         in     96     core_clk    lane 1 descriptor word
``fabric_time``        in     32     core_clk    fabric time, sampled every cycle
``verdict0_valid``     out    1      core_clk    lane 0 verdict valid
``verdict0_data``      out    64     core_clk    lane 0 verdict word
``verdict1_valid``     out    1      core_clk    lane 1 verdict valid
``verdict1_data``      out    64     core_clk    lane 1 verdict word
``hole_valid``         out    1      core_clk    hole report valid
``hole_ready``         in     1      core_clk    hole report ready
``hole_data``          out    48     core_clk    hole report word
``skew_valid``         out    1      core_clk    skew message valid
``skew_ready``         in     1      core_clk    skew message ready
``skew_data``          out    64     core_clk    skew message word
``ring_clk``           in     1                  ring clock, 250 MHz
``ring_rst_n``         in     1      async       ring reset, asserted low
``ring_in_valid``      in     1      ring_clk    ring beat valid, from the previous station
``ring_in_data``       in     16     ring_clk    ring beat
``ring_out_valid``     out    1      ring_clk    ring beat valid, to the next station
``ring_out_data``      out    16     ring_clk    ring beat
``scan_en``            in     1                  scan shift enable, 0 in functional mode
``test_mode``          in     1                  test mode, 0 in functional mode
``scan_in``            in     9                  scan chain inputs
``scan_out``           out    9                  scan chain outputs
=====================  =====  =====  ==========  ======================================

``core_clk`` and ``ring_clk`` are asynchronous to each other. Every
register access is answered as long as the ``core_clk`` period is shorter
than twice the ``ring_clk`` period, also when the header of the next request
is on ``ring_in_data`` in the cycle after the last beat of the response was
on ``ring_out_data``. With a slower core clock a request can be dropped
without a response.

The valid/ready ports transfer a word at every edge at which both valid and
ready are high. ``desc*_valid`` and ``desc*_data`` are sampled only at such
an edge. The block never lowers ``hole_valid`` or ``skew_valid``, nor changes
their data, before the word is transferred. The verdicts have no ready and
last one cycle each.

3. Clocks and resets
====================

3.1 Core reset
--------------

``core_rst_n`` may fall at any time. The core logic enters reset
synchronously, so every output changes at a ``core_clk`` edge:

* ``desc0_ready`` and ``desc1_ready`` are low from the second edge after
  ``core_rst_n`` falls, or from the third when it falls just before an edge.
* ``verdict*_valid``, ``hole_valid`` and ``skew_valid`` are low from the edge
  after the one at which ready falls.

Just before an edge means by less than the reset synchronizer's
reset-to-output delay plus its setup time, so that the edge can miss the
fall. Every step then comes one edge later in the same order, and ready is
still low one edge before the logic behind the lanes enters reset. A
testbench that lowers ``core_rst_n`` close to an edge accepts either count.

A verdict that falls due at or before the edge at which ready falls is given
as normal. Later verdicts are not given. Hole reports and skew estimates that
have not been transferred by the edge after the one at which ready falls are
lost.

A core reset clears the pipelines and every counter, returns every register
to its reset value (section 10.3), and empties the hole queue and the skew
accumulators. A hole report or skew message that is on its port and not yet
transferred is withdrawn.

When ``core_rst_n`` rises, the core leaves reset four edges later and then
initializes the flow state, one row of every bank per cycle, for 128 cycles.
``desc*_ready`` rises when initialization ends, between 132 and 140 edges
after the first edge at which ``core_rst_n`` is sampled high, and a descriptor can
be transferred at the first edge at which ready is high. After initialization
every flow is empty (section 6.2), and the first packet that reaches a flow
sets its base, whatever its number (section 8.2).

A core reset does not disturb the ring station. An access that reaches the
core while it is held in reset is answered, with error set, once the core
leaves reset, and the ring waits until then. Accesses during initialization
complete with error set and have no effect (section 10.4).

3.2 Ring reset
--------------

``ring_rst_n`` resets only the ring station and the ring side of the register
bridge. ``ring_out_valid`` is low from the third ``ring_clk`` edge after
``ring_rst_n`` falls, or from the fourth when it falls just before an edge
(section 3.1), until at least four edges after it rises. ``ring_in`` is
ignored up to and including the third ``ring_clk`` edge after ``ring_rst_n``
rises, or the fourth when it rises just before an edge. From the next edge
the station discards beats up to and including the next idle beat (section
10.1), so a frame that began before the release is dropped and a frame that
starts after an idle beat is served. Core traffic, core registers and
counters are not affected by a ring reset, and an access that the core had
already started completes in the core and is not answered.

``ring_clk`` may stop while ``ring_rst_n`` is low. Core traffic, core
registers and counters do not need it.

3.3 Scan
--------

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
both resets are held inactive inside the block and every clock gate is open.
``scan_in[7:0]`` and ``scan_out[7:0]`` are eight chains of ``core_clk``
flip-flops, and ``scan_in[8]`` to ``scan_out[8]`` is one chain of ``ring_clk``
flip-flops. In the RTL ``scan_out`` is driven low, and the chains are stitched
after placement.

With ``scan_en`` at 1 each chain shifts one stage at every edge of its
clock. Every stage inverts, because the kit's scan flip-flop has only an
inverted output, so ``scan_out[i]`` shows ``scan_in[i]`` delayed by the
chain's length in edges and inverted when that length is odd. The stitching
step reports each chain's length; chains 0 to 7 differ by at most one
flip-flop.

4. Descriptors
==============

4.1 Descriptor word
-------------------

The descriptor word is laid out as follows.

=========  =========  ==================================================
Bits       Field      Meaning
=========  =========  ==================================================
95:72      handle     returned unchanged in the verdict
71:40      send_time  fabric time at which the source sent the packet
39:34      path       fabric path, 0 to 63
33:10      seq        sequence number of the packet within its flow
9:0        flow       flow number, 0 to 1,023
=========  =========  ==================================================

4.2 Delay
---------

The delay of a packet is ``fabric_time`` as sampled at the edge at which its
descriptor is transferred, minus ``send_time``, taken as a signed 32-bit
difference. A negative difference gives 0, and a difference above 262,143
gives 262,143, so every delay fits 18 bits.

4.3 Acceptance
--------------

Each lane holds up to two descriptors that have been transferred and not
yet sent to a bank. ``desc*_ready`` is driven from a register. After each
edge it is high exactly when the lane holds fewer than two descriptors, the
core is out of reset and initialization has ended.

At each edge the steering unit sends the oldest descriptor of each lane to
the bank of its flow (``flow[2:0]``), the flow's row in that bank being
``flow[9:3]``. A descriptor transferred at edge *n* can be sent at edge
*n* + 1 at the earliest. When both lanes' oldest
descriptors go to the same bank, one is sent and the other waits one cycle.
The lane that waited at the last such collision is sent first. Lane 0 is
sent first at the first collision after reset. The two lanes never stall
each other otherwise.

The steering unit also stops sending from both lanes while the hole queue
might not hold every hole report that the descriptors in flight could cause
(section 8.3).

With both lanes kept valid and flows drawn uniformly, the block sustains at
least 1.75 descriptors per cycle (1.875 in theory). The figure holds for
flows that carry their numbers in order from a random start, with about 4%
of the packets swapped with the next one, 1% moved 2 to 6 places later, 1%
repeated and 0.2% lost.

5. Verdicts
===========

5.1 Verdict word
----------------

Every descriptor gets exactly one verdict, on its own lane, in the order in
which the lane accepted the descriptors. The verdict word is laid out as
follows.

=========  =========  ======================================================
Bits       Field      Meaning
=========  =========  ======================================================
63:62      kind       0 in order, 1 out of order, 2 duplicate, 3 beyond window
61:55      released   held packets that this packet released (in order only)
54:48      held       out-of-order packets of the flow held after this packet
47:24      handle     the descriptor's handle
23:0       seq        the descriptor's sequence number
=========  =========  ======================================================

5.2 Latency
-----------

A descriptor sent to its bank at edge *m* has ``verdict*_valid`` high for
exactly the cycle that follows edge *m* + 6. A descriptor that is transferred
at edge *n* and sent at once, at edge *n* + 1, therefore has its verdict on
the port after edge *n* + 7. Every cycle that a descriptor waits in its lane,
for a collision, for the hole queue or behind an older descriptor, adds one
cycle.

6. Packet judgment
==================

6.1 Flow state
--------------

Every flow has a state that is either empty or holds the following.

==============  ======  ==============================================================
Field           Bits    Meaning
==============  ======  ==============================================================
base            24      lowest sequence number not yet received
bitmap          128     received marks, indexed by ``seq[6:0]``, for base + 1 to base + 127
reported end    7       offset below which every missing number has been reported
minimum delay   18      smallest delay of an accepted packet of the flow
==============  ======  ==============================================================

The offset of a sequence number *s* is (*s* - base) modulo 2\ :sup:`24`. The
window holds offsets 0 to 127. Offsets of 2\ :sup:`23` and above lie behind
the base. A number in the window whose mark is clear is missing, and the base
itself is always missing. The later count of a missing number is the number
of marks at higher offsets, which are the packets of its flow that arrived
after it and are still held. Held is the number of marks in the bitmap.

6.2 Rules
---------

Packets of one flow are judged one at a time, in the order in which they
leave the lanes. Two descriptors of one flow that reach the steering unit in
the same cycle always collide, so the collision rule of section 4.3 orders
them. For each packet with sequence number *s*, delay *d* and offset *o*:

1. **Empty flow.** The packet is in order. The state becomes base = *s* + 1,
   bitmap clear, reported end 0, minimum delay *d*.
2. **Behind the base** (*o* of 2\ :sup:`23` or more), or its mark already set:
   duplicate. The state does not change.
3. **Beyond the window** (*o* from 128 to 2\ :sup:`23` - 1): beyond window.
   The state does not change. Section 6.3 gives the one case in which the
   window is judged against an older base.
4. **At the base** (*o* = 0): in order. The base advances to the first
   offset *k* above 0 whose mark is clear (*k* = 128 when marks 1 to 127 are
   all set). The marks of offsets 1 to *k* - 1 are cleared, released =
   *k* - 1, and the reported end becomes the reported end - *k*, or 0 when
   that is negative.
5. **Inside the window** (*o* from 1 to 127, mark clear): out of order. The
   mark is set.

A packet of rule 1, 4 or 5 is accepted. For an accepted packet the minimum
delay becomes the smaller of itself and *d*, and the packet sends a skew
sample (section 9) of excess *d* minus the new minimum delay.

After each accepted packet, with its mark set and the base advanced, the
candidate is the lowest missing number at or above the reported end. Its run
is the candidate and the missing numbers directly above it, up to the first
number whose mark is set. When the later count of the candidate is at least
the hole threshold (3), the block reports every number of the run in
increasing order, each with that later count, and the reported end moves to
the offset of the number that ends the run. The numbers of a run share one
later count, because no mark lies between them. Nothing is reported when no
number at or above the reported end is missing, when the candidate's later
count is below the threshold, or when the packet is a duplicate or beyond the
window.

An arrival at offset *o* raises by one the later count of exactly the
missing numbers below *o*, and missing numbers with the same later count have
no mark between them. With a fixed threshold, every missing number at or
above the reported end therefore has a later count below the threshold
before each packet, and at most one run reaches it at each arrival, which is
the candidate's run. Every missing number is thus reported exactly once, at
the accepted packet that brings its later count to the threshold. A number
that arrives is never reported afterwards, and a base advance over reported
numbers reports none of them again, because the reported end moves down with
the base. For example, with base 10 and 11 and 13 received, 14 reports 10
with later 3 and moves the reported end to the offset of 11, and 15 then
reports 12 with later 3. With base 20 and 23 and 24 received, 25 reports
20, 21 and 22, each with later 3.

The test is one comparison of the candidate's later count with the threshold
at each accepted packet, and the reported end never moves down except with
the base. When a later change makes the threshold writable, a flow with a
missing number whose later count meets a lowered threshold is therefore
reported at its next accepted packet, lowest run first, and a raised
threshold never repeats a report.

The verdict gives the kind, released (0 unless in order) and held after the
packet, for every kind.

6.3 Stale far edge
------------------

When the previous packet sent to the same bank, in the cycle just before,
belongs to the same flow, the packet's window tests (rules 2 and 3) take its
offset from the older base, the base from before that previous packet, or
that packet's own sequence number if it found the flow empty or its state
with a double-bit error. A packet whose
offset from the older base is 2\ :sup:`23` or more is a duplicate, and one
whose offset is 128 to 2\ :sup:`23` - 1 is beyond window, even if it lies
inside the window of the newer base. Marks between the older and the newer
base are all set, so every other outcome equals that of the current state.
The rule only shortens the window, by at most the previous packet's advance,
so no packet is ever accepted twice.

6.4 Context errors
------------------

The flow state is kept in memories with a single-error-correcting,
double-error-detecting code over the fields of the context word
(*Purchase-RRT reassembly tracker: design*, section 4). A single-bit error
is corrected and counted in ``COUNT_CORRECTED``. A double-bit error is
counted in ``COUNT_UNCORRECTED``, and the flow is then treated as empty: its
packet takes rule 1, and its old marks and reported end are discarded. An
error is seen only when a packet of the flow reads the stored state, which
happens when no packet of the same flow was sent to the bank in the five
cycles before it.

Errors can be injected from the ring (section 10.4). The armed 64-bit flip
mask is applied to the state write of one packet of the chosen bank, the
first whose judgment ends after the arm takes effect. The mask applied is the
one that ``INJECT_MASK_HIGH`` and ``INJECT_MASK_LOW`` hold at the injected
write. When no packet of that bank is in flight at the arm, this is the next
packet sent to the bank. A
packet sent up to five cycles before the arm can also take it, and which of
the packets then in flight takes it is free. A bank has no packet in flight
once seven cycles have passed since its last send. The 64 bits are the
stored code word, in which bits 56:0 hold the fields and bits 63:57 the check
bits. One set mask bit gives a single-bit error, two give a double-bit error,
and a mask of zero leaves the word intact. The outcome of three or more set
bits is not defined. Only a packet's state write takes the mask, so the words written
by the initialization cannot be given an error from the ports.

7. Ordering of one flow
=======================

The rules of section 6.2 apply one packet at a time in the order of
dispatch, as if each packet saw every earlier packet's complete result. This
holds for same-flow packets sent to a bank at any spacing, including
consecutive cycles, with the single exception of section 6.3.

8. Hole reports
===============

8.1 Report word
---------------

A hole report is laid out as follows.

=========  =========  ================================================
Bits       Field      Meaning
=========  =========  ================================================
47:38      flow       flow number
37:14      seq        the missing sequence number
13:7       later      later count of the number at the report (section 6.2)
6:0        spare      reserved, driven 0
=========  =========  ================================================

8.2 Use by the sources
----------------------

Every missing number of the window is reported once, at the accepted packet
that brings its later count to the threshold (section 6.2). It is not
reported again when its retransmission is lost, and a missing number with
fewer later arrivals than the threshold is never reported, so sources still
need a retransmission timer of their own. A packet judged beyond window is
dropped and counts as no later arrival. Its number is reported like any
other once it lies inside the window, is still missing and meets the
threshold.
The first packet that reaches an empty flow sets its base: copies of earlier
numbers still in flight after a flow starts, after a core reset or after a
double-bit error are judged duplicate. A copy of an earlier number that
reaches the empty flow first sets the base below the source's newer numbers,
which are then held or judged beyond window, while the numbers between are
reported. Every copy of a packet must arrive within 2\ :sup:`23` of its
flow's base, so sources must bound both their lead over the base and the
lifetime of a packet in the fabric.

8.3 Queue
---------

A packet causes at most one run, and the queue keeps each run as one entry.
Runs leave in the order of the packets that caused them, and two packets sent
in the same cycle are ordered lane 0 first. The reports of a run leave one
per transfer, in increasing order, so a run of *n* numbers holds the port for
at least *n* transfers. The queue holds 32 runs, besides the run whose
reports are on the port. No report is ever dropped: the steering unit sends
no descriptor while the queue has fewer than 16 free entries, which covers
the runs of every descriptor already sent. While ``hole_ready`` stays low the
lanes then fill and ready falls. Sending resumes once at least 16 entries
are free again. The
exact cycle at which sending stops and resumes is free within these rules.

The receiver of the reports must take them without waiting for room to send
the retransmissions. A receiver that holds ``hole_ready`` low until the
fabric can take a retransmission can deadlock with the block, because the
fabric then waits for the lanes, the lanes for the queue and the queue for
the receiver.

9. Skew messages
================

9.1 Accumulation
----------------

Every accepted packet whose path is below ``PATHS`` (24 in this build)
gives a skew sample of its path: the excess of section 6.2. Paths from
``PATHS`` to 63 are ignored. Each path sums its samples, keeps the largest
and counts them. When the count reaches 2\ :sup:`n`, where *n* is
``SKEW_SAMPLES_LOG2``, the path forms an estimate and restarts from zero with
the next sample. If two samples of one path arrive in one cycle and only one
is needed, the lane 0 sample completes the estimate and the lane 1 sample is
the first of the next.

Each path keeps one estimate waiting to leave, and an estimate on the port
and not yet transferred counts as waiting. An estimate formed while the
path's previous one is still waiting is lost and counted in
``COUNT_SKEW_LOST``. Waiting paths are served in turn. With ``skew_ready``
high an estimate is therefore lost only when its path completes it before
the path's previous estimate has been transferred, which small values of *n*
allow: with *n* = 0 and a sample of one path in every cycle, estimates of
that path are lost even though the port is free.

9.2 Message word
----------------

A skew message carries one estimate, laid out as follows.

=========  =========  ========================================================
Bits       Field      Meaning
=========  =========  ========================================================
63:58      path       path number
57:48      samples    2\ :sup:`n`, the samples in the estimate
47:24      mean       sum of the samples divided by 2\ :sup:`n`, rounded down
23:0       largest    largest sample
=========  =========  ========================================================

Estimates of one path leave in the order in which they were formed. The
order between paths is free.

10. Register ring
=================

10.1 Frames
-----------

The ring carries one 16-bit beat per ``ring_clk`` cycle while valid is high.
A frame is three consecutive valid beats: header, data high and data low.
Frames are separated by at least one idle beat (valid low). A station that
sees valid fall in the middle of a frame discards the partial frame.

The header is laid out as follows.

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
15       response    0 for a request, 1 for a response
14       write       1 for a write, 0 for a read
13:11    hops        stations still to pass before the addressed one
10       error       in a response: the access had no effect
9:8      reserved    0
7:0      address     register address
=======  ==========  ================================================================

10.2 Station
------------

A request with hops 0 is for this station. A request with hops above 0 is
passed on with hops decreased by one, and a response is passed on unchanged.
A header sampled at ``ring_clk`` edge *r* leaves on ``ring_out_data`` after
edge *r* + 3. The station serves its own request through the register bridge
into the core, and sends the response frame when the access completes: the
request header with response set and error as described below, then the read
data (or the write data) as data high and data low. The ring carries one
request at a time; the controller sends the next request only after the
response returned.

10.3 Registers
--------------

The registers are 32 bits wide and are listed in the following table.

=======  =======================  ======  ===========  =======================================================
Address  Name                     Access  Reset        Function
=======  =======================  ======  ===========  =======================================================
0x00     ``ID``                   RO      0x52525431   block identifier
0x01     ``STATUS``               RO      0x00000001   bit 0: initialization done
0x02     ``SKEW_SAMPLES_LOG2``    RW      0x00000004   bits 2:0: *n*, samples per estimate 2\ :sup:`n`
0x03     ``INJECT_MASK_HIGH``     RW      0x00000000   flip mask bits 63:32
0x04     ``INJECT_MASK_LOW``      RW      0x00000000   flip mask bits 31:0
0x05     ``INJECT_CONTROL``       RW      0x00000000   bit 3: armed, bits 2:0: bank
0x06     ``HOLE_THRESHOLD``       RO      0x00000000   reserved for a later change, reads 0
0x10     ``COUNT_IN_ORDER``       RO      0            verdicts of kind in order
0x11     ``COUNT_OUT_OF_ORDER``   RO      0            verdicts of kind out of order
0x12     ``COUNT_DUPLICATE``      RO      0            verdicts of kind duplicate
0x13     ``COUNT_BEYOND_WINDOW``  RO      0            verdicts of kind beyond window
0x14     ``COUNT_CORRECTED``      RO      0            single-bit context errors corrected
0x15     ``COUNT_UNCORRECTED``    RO      0            double-bit context errors detected
0x16     ``COUNT_HOLES``          RO      0            hole reports queued, counted per number of a run
0x17     ``COUNT_COLLISIONS``     RO      0            sends at which one lane waited for the other's bank
0x18     ``COUNT_SKEW_LOST``      RO      0            skew estimates lost
=======  =======================  ======  ===========  =======================================================

Counters are 32 bits and wrap. The unused bits of the RW registers read 0.
Writing 1 to bit 3 of ``INJECT_CONTROL`` arms the injection for the bank in
bits 2:0. The bit reads 1 until the injected write has happened, and is then
cleared by the block. Writing 0 to bit 3 disarms an injection that has not
yet happened. A write to ``SKEW_SAMPLES_LOG2`` also clears every path's sums
and the waiting estimates that are not on the port. The message on the port
is still sent, and cleared estimates are not counted in ``COUNT_SKEW_LOST``.

10.4 Access outcomes
--------------------

A response has error set, and the access has no effect, when the address is
not in the table, when a read-only register is written (``HOLE_THRESHOLD``
included), when the access reaches the core while the core is in reset or
initializing (section 3.1), or when a core reset meets it before the core has
answered it (section 11). Any other access completes with error clear. A
read returns the register's value at one cycle of the access. A write takes
effect at one cycle of the access. The data beats of an error response carry
no meaning.

11. Requests that meet
======================

The outcome wherever two requests meet on one address or resource is given
in the following table.

======================================================  ===============================================================
Case                                                    Outcome
======================================================  ===============================================================
Both lanes' oldest descriptors in one bank              One is sent, the other waits a cycle; the lane that waited last goes first (section 4.3)
Both lanes' oldest descriptors of one flow              As above; the flow's packets are judged in that order
Same-flow packets 1 to 6 cycles apart in a bank         Judged as if one at a time (section 7); at 1 cycle the far edge is the older base (section 6.3)
Read and write of one state row in one cycle            Outcome as if the write came first; the stored word is read old and the newer state is forwarded
Runs of two packets in one cycle                        Lane 0's run first, each run in increasing order
Full hole queue                                         Acceptance stops; no report is lost
Two skew samples of one path in one cycle               Both are counted, lane 0 first (section 9.1)
Skew estimate formed while the previous waits           The new one is lost and counted
Register access during a core reset or initialization   Error set, no effect, answered once the core has left reset (section 3.1)
Counter read during traffic                             The value at one cycle of the access; the order against packets of that cycle is free
Injection armed while the bank has packets in flight    Applies to one of them or to the next packet sent; which one is free (section 6.4)
``SKEW_SAMPLES_LOG2`` written during traffic            Takes effect at one cycle of the access; samples of that cycle may fall either side
Ring reset during an access                             The core completes the access; no response is sent
Core reset after the core answered an access            The response carries that answer unchanged
Core reset before the core answered an access           The access is taken again once the core leaves reset, and is answered with error set and without effect
======================================================  ===============================================================
