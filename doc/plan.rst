.. ===========================================================================
.. plan.rst    Design specification, floorplan and clocking
.. ===========================================================================

=======================================
Purchase-RRT reassembly tracker: design
=======================================

1. Design
=========

Purchase-RRT tracks packet order for 1,024 flows whose packets are sprayed
over up to 32 fabric paths. Two descriptor lanes enter on the west edge. A
steering unit sends each descriptor to one of eight banks. Each bank reads
the flow's receive bitmap and context from its own three SRAMs, judges the
packet, writes the new state back and returns a 16-bit result. Verdicts leave
on the west edge, hole reports and skew messages on the east edge, and a
16-bit register ring at 250 MHz enters and leaves on the north edge.

The block is one level, ``purchase_rrt``, placed flat in ASAP7 with 24
``fakeregfile_128x64`` macros, at 1.125 GHz. The port behaviour is specified
in the companion document *Purchase-RRT reassembly tracker: interface*. This
document gives the implementation: units, pipeline, memories, hazards,
clocks, resets, floorplan and budgets.

The window unit is built into every bank. A bank's read, update and
write-back of its 192-bit state stay inside the bank's tile, so only the
dispatch word and a 16-bit result cross the die for each packet, instead of
192-bit words in both directions.

2. Units
========

The units are listed in the following table. Cell counts are those of the
first synthesis and are recorded with their run in the run table.

=======================  =================================================  =======  =====================================================
Unit                     Module                                             Copies   Function
=======================  =================================================  =======  =====================================================
Lane input               ``rrt_lane_input``                                 2        two-entry buffer, registered ready, delay
Steering                 ``rrt_steering``                                   1        bank map, collision order, hazard tags, hole stall
Bank                     ``rrt_bank``                                       8        memory stage, three SRAMs, bypass, SEC-DED, forwarding
Window unit              ``rrt_window``                                     8        preview, view select, bit set, classify, base advance, hole search
SRAM wrapper             ``rrt_sram_128x64``                                24       one macro, tied mask
Verdict return           ``rrt_verdict_return``                             1        handle and sequence delay lines, result select
Hole detector            ``rrt_hole_detector``                              1        event merge, 32-run queue, run expansion, report port
Skew unit                ``rrt_skew``, ``rrt_skew_path``                    1        per-path accumulators, estimate arbiter
Register ring            ``rrt_ring_station``, ``rrt_ring_bridge``,         1        frames, clock crossing, registers and counters
                         ``rrt_registers``
Clock and reset          ``rrt_clock_gate``, ``rrt_synchronizer``,          \-       wrappers of the ICG cell and synchronizer stages
                         ``rrt_reset_synchronizer``
Tie wrapper              ``rrt_tie``                                        9        hole threshold and run path held in tie cells
=======================  =================================================  =======  =====================================================

The parameter ``PATHS`` (24 to 40 accepted) sets the number of skew
accumulators. It moves area most and does not affect throughput. The first
synthesis gave 89,365 logic cells at 24 paths, 95,223 at 32 and 101,443 at
40 (run r01), so no accepted value comes near the 50,000 cells first
planned, and ``PATHS`` is set to 24, the nearest. The timing work that
followed brought the frozen RTL to 106,847 logic cells and 21,861
flip-flops. The planned size is corrected to the measured one, about
108,000 cells (107,563 logic cells in run r10), rather than met by removing
function. The cell ceiling of the sign-off limits is twice the corrected
planned size. A bank alone needs about
1,460 flip-flops for its pipeline and forwarding copies of the 192-bit state,
against the 3,000 cells first estimated for the whole bank.

3. Pipeline
===========

The pipeline of one descriptor is shown in the following table, counted in
``core_clk`` edges from the edge *m* at which the steering unit sends it.
Without waiting, *m* is one edge after the descriptor's transfer.

======  ==============  ======  ==================================================================
Edge    Register        Place   Work before the edge
======  ==============  ======  ==================================================================
n       lane entry      west    handshake, descriptor and ``fabric_time`` captured
m       steering        west    delay, bank select, collision order, hazard tags
m+1     memory stage    bank    wire to the bank; SRAM read of the row held in the steering register
m+2     read            bank    bypass select, SEC-DED check and correction
m+3     W0              bank    empty bit test, preview select, window tests, partial mark counts
m+4     W1              bank    view select, distance-1 merge, first clear mark from the base
m+5     W2              bank    own mark, clearing, base advance, count, minimum delay, kind, released, held
m+6     W3 / verdict    both    hole run, check bits and write-back register; result to the lane's verdict register
m+7     SRAM write      bank    write of the new state
======  ==============  ======  ==================================================================

The macros take their read row straight from the steering register, so the
read is sampled at edge *m* + 1, together with the packet in the bank's
memory stage register. The read cycle ends at the corrected word. W0 uses the
cycle that follows to prepare the view from registers, so that W1, whose
register the packet of the next cycle reads, holds only a select, the merge
of the packet one ahead and the search for the first clear mark.

The verdict is on the port in the cycle after edge *m* + 6, seven cycles
after the transfer when the descriptor does not wait, which leaves one cycle
of the eight-cycle limit in reserve. The handle and sequence number never
leave the west zone. They wait in a per-lane delay line, and the bank returns
only kind, released and held.

4. Memories
===========

Each bank owns three ``fakeregfile_128x64`` macros (1R1W, 128 rows of 64
bits, one row per flow): bitmap low (marks 0 to 63), bitmap high (marks 64 to
127) and context. All three are read at edge *m* + 1, at the row held in the
steering register, and written at edge *m* + 7, so a bank does at most one
read and one write per cycle. The mask inputs are tied high because whole
words are written. A read of the row that is written on the same edge
returns the old word, and the bank replaces it with the written word
(section 5). The kit's model of this macro has one address and merges each
write into the old word, so the project carries its own 1R1W model for
simulation.

The context word is laid out as follows.

==============  =======  ============================================================
Field           Bits     Meaning
==============  =======  ============================================================
base            23:0     lowest sequence number not yet received
reported end    30:24    bitmap index (``seq[6:0]``) of the reported end
count beyond    37:31    marks at or above the reported end
minimum delay   55:38    smallest delay of the flow, 18 bits
empty           56       set in the empty marker only
check           63:57    Hsiao SEC-DED check bits over bits 56:0
==============  =======  ============================================================

Seven check bits cover at most 57 data bits, so the fields fill the word.
The reported end is the offset below which every missing number has been
reported (interface specification, section 6.2), kept as a bitmap index so
that no stage adds the base to it. Its offset is the index minus
``base[6:0]``, modulo 128. Every write leaves it at or above the base, and at
``base[6:0]`` once the base has passed it. The count beyond serves the later
count of the hole search (section 5.2).

The count of marks, which the verdict returns as held, is not stored. It is
a field of every whole state in the bank (the W2 output, and the write-back
register and its delayed copy, which gain a 7-bit register each). When the
preview is the memory word or the bypass word, W0 counts the marks of the
read register in eight groups of 16 bits, and W1 adds the eight partial
counts into the view's count. The head field of the earlier layout is
dropped, because it served only the empty marker.

The empty marker is the word with the empty bit set and every other data bit
zero, written with its ordinary check bits. A single-bit error in a marker is
corrected back to the marker like any other word, and a double-bit error in
it takes the recovery path, which also starts a fresh context. The marker
test is the empty bit of the corrected word. It and the error flags are
taken from the read register in W0, one stage after the correction, and
apply only to a packet that uses the stored word (section 5). After a core
reset an initialization sweep writes the marker to every context row and zero
to every bitmap row, one row of all 24 macros per cycle for 128 cycles.

5. Hazards and forwarding
=========================

5.1 Whole states and views
--------------------------

Each bank takes at most one descriptor a cycle, so a flow's packets meet only
in its bank's pipeline. The read of a packet is sampled at *m* + 1, and the
write of the packet six sends ahead lands at its own *m* + 7, which is the
same edge. The macros return the old word, so at that edge the bank also
registers a bypass flag and the code word being written. In the read cycle
the context word is replaced with that code word, which carries any injected
error exactly as a later read of the row would, and the bitmap with the
delayed copy of the write-back state. The read data then lacks only the
updates of the five packets ahead. The steering unit keeps the flows sent on
both lanes in each of the last five cycles, idle cycles included, in the
steering register and four history registers. A bank takes at most one
descriptor per cycle, so a match with either lane's flow of *d* cycles back
is the same-row packet at distance *d* in that bank. Each descriptor is
tagged with a distance-1 flag, a distance-2 flag and the nearest same-row
packet at distance 3 to 5.

W2 completes the state (base advance, bit clearing, count and minimum
delay), so its output register holds a whole state apart from the reported
end and the count beyond, which W3 completes (section 5.2). The view is
formed from registers in two steps. W0 takes the preview: the newest
whole state of a same-row packet at distance 3 to 5 (the W2 output, the
write-back register or the delayed copy of the write-back state), or else
the SRAM word. When the preview is the SRAM word and that word is the empty
marker or has a double error, a fresh state replaces it. The fresh state has
its base and reported end at the packet's own number, a clear bitmap, count
and count beyond 0, and minimum delay 262,143, so the packet is in order at
offset 0, its own delay becomes the minimum and its excess is 0. W0 also
tests the packet against each base that its view can have: the preview's,
the base with which the packet two ahead will leave W2 (from the old base
and the stop of the search in that packet's W1 register), and the base of
the view that the packet one ahead is selecting. The packet's mark is looked
up in the same three states, with the marks that the packet two ahead will
clear taken out. The state of the packet two ahead does not yet hold that
packet's own mark, so its index (``seq[6:0]``) is compared with the packet's
own as well. When the packet two ahead was accepted at the same index and
its advance does not pass that index, the packet counts as marked. Inside
one window an equal index means an equal number, so a copy two cycles behind
an accepted packet is a duplicate.

W1 selects the view: the W2 output when a same-row packet is at distance 2,
the W1 register of the packet one ahead when no other same-row packet is at
distance 2 to 5, and the preview otherwise, together with the window test
that belongs to it. The packet at distance 1 is then in W2, so only what its
W1 already knew is merged into the view, and only when that packet was
accepted: its mark, its delay, a count increment when its offset from the
view's base is not 0, and a count-beyond increment when that offset is at or
above the reported end. A duplicate or beyond-window packet one ahead adds
nothing. The offset is taken from the base of this packet's
view, which is the stop of the packet two ahead when the view is that
packet's W2 output (base 100 with 101 marked, then 100, 102 and 110 in
consecutive cycles: 102 lies at the new base 102, adds no count, and 110 is
held with count 1). When the packet one ahead was accepted at the same
index, the packet counts as marked, so a copy one cycle behind an accepted
packet is a duplicate and leaves the state unchanged.

W1 searches the first clear mark at or above the view's base once with and
once without the packet's own mark. An accepted packet takes the result with
its own mark, and it is in order when the advance to that stop passes its own
offset, even when the packet one ahead has already taken the view's base
(base 100 with 101 marked, then 100 and 102 in consecutive cycles: 102 is in
order with released 0). A packet that is not accepted takes the result
without its mark. W2 sets the own mark, clears the marks that the advance
passes and completes the state from the registered stop.

When the packet at distance 1 is the only same-row packet at distance 1 to
5, the later packet takes that packet's W1 register as its view instead of
the SRAM word. The earlier packet saw the same stored state, so the later one
cannot see a state that the earlier one has not seen, and an error in that
word is counted once. Without this rule a double error written by the packet
six sends ahead reaches the second packet of a back-to-back pair through the
bypass, its view is then empty, and the pair's first packet is lost. A stored
word is therefore used, and its error counted, only by a packet with no
same-row send in the five cycles before it. The packet one cycle ahead
reaches W1 through its W1 register and W3 through the write-back register
(section 5.2), so a packet's mark reaches the next packet's view within one
cycle, as the specification requires.

Because the view can lack the advance of the packet one ahead, W2 repeats
that advance. Released counts the set marks strictly between the packet's
own number and the new base, and is nonzero only for an in-order packet.
The far edge of the window is judged against the view's base, which is the
stale far edge rule of the interface specification: it can only shorten the
window.

5.2 Hole search
---------------

The hole search of the interface specification, section 6.2, runs in W3,
on the state after the packet's mark and advance. Its state is the reported
end *e* and the count beyond *q*. Every index from *e* up to the candidate
*c*, the first clear mark at or above *e*, is marked, so the later count of
*c* is *q* - (*c* - *e*), and the test is that subtraction and one compare
against the threshold. Only an accepted packet reports.

W3 takes *e* and *q* left by the newest same-row packet, as listed in the
following table. W2 completes every other field of the state, so only these
two are taken apart.

==================  ====================================  =========
Same-row packet     Source of *e* and *q*                 Selected
==================  ====================================  =========
distance 1          write-back register                   W3
distance 2          write-back register                   W2
distance 3          delayed copy of the write-back state  W2
distance 4 or more  the view, through the W2 register     W2
none                the stored word or the fresh state    W2
==================  ====================================  =========

The loop between consecutive packets of a flow therefore runs from the
write-back register through W3 and back, and each packet sees the complete
result of the one ahead. The outcome does not depend on the spacing of a
flow's packets.

W2 registers the held marks beside its state: the new bitmap with the
indices that the advance passed taken as set (128 flip-flops). W3 then
works as follows:

1. The advance passed *e* when the offset of *e* from the view's base is
   below the advance, or when every index was passed. A passed end becomes
   the new base and *q* the count of held marks. Otherwise an accepted
   packet at or above *e* adds 1 to *q*.
2. Two searches in the held marks start at *e* as it was before that test,
   so they run beside it: the first clear index, which is *c*, and the
   first index after *e* whose mark follows a clear one, which is the bound
   of *c*'s run. Each is a first-set search over the indices at or above
   *e* with a wrap to index 0. A passed end reaches the new base through the
   passed indices, so its candidate is the new base. For an end that was
   not passed, the passed indices lie at the far edge of the window, where
   no run has a later arrival.
3. The later count is formed from *e* + *q*, taken for both outcomes of the
   passed test, less *c*. When no clear index lies at or above *e* the
   search meets the new base. If *e* was not passed and does not lie at the
   new base, that candidate is no hole of the run search, and nothing is
   reported. A 7-bit equality of *c* with the new base index, beside the
   subtraction, decides it.

After a report the reported end is the bound and the count beyond the later
count. Otherwise both keep the values of step 1. The W3 register holds the
event for the hole detector: the index of *c* and whether it lies below the
base index, beside the bound and later count in the write-back register and
the upper bits of the new base. The detector adds the block of 128 to the
first number.

The run decides the reported end and the count beyond last, so the
write-back register holds the check bits of the other fields only, and the
share of these two fields is added after the register, on the way to the
context macro and the bypass word. The check bits thus stay out of the loop
through W3.

The threshold is a 4-bit signal of the register block, held at 3 by tie
cells (``rrt_tie``), so that every bank keeps a general compare that the
change order connects to a register. The path of the packet that finds a
run is tied to 0 at each bank's event output in the same way, and the
detector carries it to bits 5:0 of the report (section 7). With a threshold
that a register sets, each accepted packet still reports one run, the
lowest one that meets the threshold, and the others follow at the flow's
later packets.

5.3 Error injection
-------------------

An armed error injection is taken by the first packet of the bank that is in
W2 while the arm is in effect, which can be a packet sent up to five cycles
before the arm. The application sets the bank's taken flag, also in the
cycle in which the arm takes effect, and the next write of
``INJECT_CONTROL`` clears it. The armed bit falls only a cycle after the
done pulse, and the flag keeps a later packet from taking the mask
meanwhile, so only one packet takes it per arm. The flip mask is applied
only to the context macro's write data, between the write-back register and
the macro, and the bypass code word is registered from that data. The
write-back register and its delayed copy keep the unmasked state, so a
same-row packet at distance 1 to 5 never sees the error. It is seen, and
counted, only by a packet that uses the stored word, through the bypass at
distance 6 or from the macro at distance 7 or more.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

There are two clocks. ``core_clk`` (888 ps) clocks everything but the ring
station and the ring side of the bridge. ``ring_clk`` (4 ns) clocks those
and is asynchronous to ``core_clk``. The SRAMs' ``rclk`` and ``wclk`` are on
``core_clk``. Each bank's pipeline registers and each skew accumulator sit
behind an ICG cell (wrapper ``rrt_clock_gate``), whose test enable is
``scan_en`` or ``test_mode``. A bank's gate is open while the steering
register selects the bank, while any of its stage valids or its write-back
is set, and during the initialization sweep. The registers behind it hold
data only and have no reset. The stage valids and the bank's other registers
with a reset run on the free clock, so a core reset needs no open gate. The
skew gates are also enabled by the reset, because the accumulators behind
them are reset.

6.2 Crossings
-------------

Every crossing goes through ``rrt_synchronizer`` (two flip-flops). The
register bridge uses a four-phase request and acknowledge handshake. The
request word stays stable while the request or the acknowledge is high, and
the response word from the core edge that raises the acknowledge until the
request has fallen. A core reset clears the bridge's pending access but
keeps the acknowledge while the synchronized request is high, and the
response word is not loaded again. An access answered before the reset
therefore returns that answer. One that the reset met before it was
answered is taken again when the core leaves reset and refused, because the
register block is then initializing. Crossings are bounded by one core
period in the constraints.

6.3 Resets
----------

Each reset passes through ``rrt_reset_synchronizer``: two flip-flops with
asynchronous assertion and synchronous release, then two plain flip-flops.
Assertion is therefore synchronous at the functional flip-flops too, which
avoids a partial reset when the reset input falls close to a clock edge. The
third stage clears ``desc*_ready``, the fourth resets the rest, so ready is
low one cycle before the lanes enter reset and no descriptor is accepted by
logic in reset. The third stage is the first to sample the asserted reset.
When ``core_rst_n`` falls less than the second stage's reset-to-output delay
plus the third stage's setup time before an edge, that edge can miss it, and
the whole sequence then comes one edge later, in the same order. The third
stage has the rest of that cycle to resolve before the fourth stage and the
ready registers sample it. Functional flip-flops use synchronous reset or
none, because no ASAP7 scan flip-flop has an asynchronous reset. With
``test_mode`` high both internal resets are held inactive.

6.4 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz, ``scan_en`` and ``test_mode`` are 1, and the chains of the two
domains never mix, so no lockup latch is needed. Chains 0 to 7 hold the
``core_clk`` flip-flops and chain 8 the ``ring_clk`` flip-flops. The first
two stages of each reset synchronizer stay off the chains.

Scan flip-flops replace the plain ones after floorplanning, and the chains
are stitched by location after global placement. Each flip-flop is assigned
to its clock by tracing its clock pin back through buffers and clock gates.
The ``core_clk`` flip-flops are cut into eight vertical stripes of equal
count, and each chain climbs one half of its stripe and comes down the other
in bands of alternating direction, so that both its ends lie on the south
edge beside its ports. The first stage of each ``rrt_synchronizer`` is
followed on its chain by its own second stage, so it feeds that flip-flop
alone and never ends a chain. In ``func`` the SI pins are still timed,
because the kit's scan flip-flop has SI arcs without a ``scan_en``
condition, so ``scan_in`` and ``scan_out`` get half a core period as port
budgets.

7. Throughput and latency
=========================

With uniformly drawn flows two lane heads collide with probability 1/8, so
the sustained rate is 2 x 7/8 + 1 x 1/8 = 1.875 descriptors per cycle against
the required 1.75. A lane that loses a collision holds two descriptors for
one cycle and drops ready for that cycle only, so the two-entry buffer keeps
the lane busy.

The only other stall is the hole stall. A packet causes at most one run of
missing numbers, and the hole queue keeps each run as one entry. The
steering unit stops sending from both lanes while the 32-entry queue has
fewer than 16 free entries. This happens whenever runs arrive faster than
the port sends their numbers, at most one number per cycle, for long enough
to fill half the queue. With ``hole_ready`` held low the queue fills from any
reports. With ``hole_ready`` high it fills when two banks report on nearly
every packet, or when long runs follow each other. Two flows in different
banks, each sent every second number on its own lane, report one number at
every packet from their fourth on, and sending stops about 16 cycles after
the reports start. Uniformly drawn flows rarely report, so the rate above
holds.

An entry holds 54 bits, as listed in the following table.

=======  =======  ===================================================
Bits     Field    Meaning
=======  =======  ===================================================
53:44    flow     flow number
43:20    first    first missing number of the run
19:13    later    later count shared by the run's numbers
12:6     bound    ``seq[6:0]`` of the received number that ends the run
5:0      path     path of the packet that found the run, 0 in this build
=======  =======  ===================================================

The port stage holds the run being sent. It sends *first*, *first* + 1 and
so on, with the path in bits 5:0 of the report and bit 6 driven 0, and takes
the next entry once it has sent the number whose successor has ``seq[6:0]``
equal to *bound*. A run holds at most 128 minus the threshold numbers, 125
in this build, so the bound is met once. The next report is formed before
``hole_ready`` is known, as the queue output is today. ``COUNT_HOLES`` adds
the run's length, *bound* minus bits 6:0 of *first* modulo 128, when the
entry is written.

An entry enters the queue at edge *m* + 8 of the packet that causes it,
after the W3 register at *m* + 6 and the merge register at *m* + 7. The
stop flag that decides the send at *m* is registered at *m* - 1 from the
occupancy including the entries written at that edge and the runs in the
merge, which are written at *m*. It counts an entry leaving the queue at
that edge as still held. The entries of the sends at *m* - 7 to *m*, at most
16, are therefore not counted, so the queue fills to exactly its 32 entries
and has no spare entry. Every further register between W3 and the queue, or
between the occupancy and the send decision, needs the stop level lowered by
two entries.

8. Floorplan
============

8.1 Outline
-----------

The outline is fixed at RTL freeze from the synthesized netlist of the frozen
RTL, whose figures are listed in the following table.

==========================================  ===========
Figure                                      Value
==========================================  ===========
Logic cells                                 106,847
Flip-flops                                  21,861
Cell area                                   15,610 um2
Growth when the flip-flops take scan twins  1,593 um2
Repair allowance                            7%
Macros, 24 of 8.36 x 33.6 um                6,742 um2
Utilization                                 48%
==========================================  ===========

The cells with their scan growth and the repair allowance need (15,610 +
1,593) x 1.07 = 18,407 um2, and with the macros 25,149 um2. At 48% this
takes 52,394 um2 of core, which with height 1.6 times width gives a width
of 180.96 um. The core is placed on the 0.054 um site grid, with a row count
that is a multiple of eight so that both macro banks of a column lie on the
M4 track grid, and is 180.954 x 289.440 um (3,351 sites, 1,072 rows). The
die adds 1.296 um on each side and 2.160 um at the top and bottom, which
gives 183.546 x 293.760 um, also 1.6 times as high as wide.

8.2 Macro columns and zones
---------------------------

The macros stand in four columns of six, each column two banks of three
abutting macros, flush with the top and bottom core edges. Six macros take
201.6 um of the 289.44 um core height, and the 87.84 um gap between the two
banks of a column is a west-to-east channel on every layer. The macro pins
lie on one edge, on M4. Column A is mirrored (MY, pins east) and column B is
not (pins west), so both face logic channel 1 between them, which holds the
pipelines of banks 0 to 3. Columns C and D face channel 2 in the same way,
for banks 4 to 7.

The macro columns are 8.4 um wide each, and the five logic zones share the
remaining 147.35 um in the proportions 14 : 26 : 12 : 26 : 24.4 (west,
channel 1, centre, channel 2, east), 1.439 um for each unit. Zone edges are
rounded to the site grid. The zones from west to east are listed in the
following table, as the floorplan report of the frozen outline gives them.

=========  ==========  ==========================================
Zone       Width (um)  Contents
=========  ==========  ==========================================
West       20.142      lane inputs, steering, verdict return
A          8.424       banks 0 and 1, mirrored
Channel 1  37.368      pipelines of banks 0 to 3
B          8.424       banks 2 and 3
Centre     17.280      skew unit, core side of the ring bridge
C          8.370       banks 4 and 5, mirrored
Channel 2  37.422      pipelines of banks 4 to 7
D          8.424       banks 6 and 7
East       35.100      skew unit, hole detector
=========  ==========  ==========================================

The macros block M1 to M4 only, so west-to-east traffic crosses the columns
on M5 and M6, and read data and write-back stay in the channels on M2 to M5.
The register ring station and the ``fabric_time`` capture register sit at the
north edge above the west zone.

8.3 Pins
--------

Descriptors and verdicts are on the west edge, lane 0 and verdict 0 in the
upper half, lane 1 and verdict 1 in the lower half. Hole reports and skew
messages are on the east edge. The ring, ``fabric_time``, the clocks and the
resets are on the north edge, ``fabric_time`` at its west end. Scan and test
ports are on the south edge. Both clock pins are on M5. The root wire of
``core_clk`` has the tree's double-spacing rule, which an M7 pin beside a
reserved track cannot keep (run r13).

8.4 Routing layers
------------------

Signals use M1 to M7. Every third M7 track, counted from the die's west edge
on the platform's M7 track grid, carries a routing obstruction across the
whole outline and is left clear in the LEF abstract, for the chip's own
buses.

8.5 Power grid
--------------

The grid is M1 and M2 rails with straps on M8 and M9 only. Via stacks from
M9 to the rails and to the macros' M4 supply pins lie between the reserved
M7 tracks. The macro columns cut the rails into five zones, and M8 runs
parallel to the rails, so every zone gets at least one VDD and one VSS M9
strap of its own. Further straps per zone follow from the IR budget of 3% per
rail, with 3 mW per macro at full load. The M1 and M2 rails are joined by V1
cuts on a 1 um pitch along their length. The default array of a cut every
40 nm gave 4.8 million cuts, which the detailed router holds for each of
its workers.

8.6 Clock tree
--------------

The core clock root is at the north edge centre. Each SRAM clock pin loads
25 fF, so a bank's six pins (150 fF) get their own driver as sinks of the
core tree, balanced to arrive 25 to 30 ps before the bank's registers. The
early SRAM clock gives the write-data pins their 50 ps hold margin at FF and
adds to the read path's setup slack. It takes the same time from the read
row, which comes from the steering register and has about 290 ps of slack
in placement.

The tree builder would put the macros on a tree of their own, clocked well
apart from the registers, so the SRAM clock pins are disconnected before
the trees are built and hung on a branch per bank afterwards. The branch
taps the latest ungated ``core_clk`` tree net near the bank, then runs
through a chain of delay buffers at the tap, a trunk buffer sized from a
list, the bank's driver, and one leaf buffer per macro beside its pin edge.
The tap is taken within 60 ps of the latest arrival that the branch allows,
so that the chain can make up the rest. The number of delay buffers and the
trunk size are searched until the pins arrive 26.5 to 28.5 ps before the
mean of the bank's registers at SS, inside the 25 to 30 ps window. One
chain step can move the lead by 10 ps, so a bank still outside that aim
then tries other driver sizes, and last one leaf size at a time, which moves
the mean of the bank's three leaves by a third of that leaf's change. The
branch cells are then fixed in place. Clock wires are estimated as M5
(19 ohm/um) and routed on M4 to M7. Setup is repaired at SS and hold at FF
after the trees are built, with ``scan_en`` and ``test_mode`` left free so
that the shift paths get hold repair too.

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing takes
0.5 of the M2 capacity and 0.4 of M3, against 0.25 above. At 0.25
throughout, M3 was half used while M4 to M7 stayed under a fifth, so the
longer routes move to M4 and M5 and pin access keeps the lower layers.
Every third M7 track carries the floorplan's obstruction.

Setup, hold, slew and capacitance are repaired on the global route's
parasitics, before the detailed route, with 10 ps of setup margin, 15 ps
of hold margin and 20% of slew margin. Hold from the scan inputs gets
30 ps more, because the first flop of a chain sits deep in its clock tree,
where the extraction of run r13 gave 31 ps less hold than the global route.
The other margins cover what that extraction left over them, 13 ps of hold
at SRAM data inputs and 7% of slew at seven pins. The input port buffers of
section 8.7 are placed in this stage as well. The placement estimate reads about 26 ps too optimistic at the worst
endpoints against the global route (run r12). The difference lies in short
nets, whose wire capacitance is 1.6 times the estimate under the global
route, while nets above 5 fF differ by 4%. The layers that the router uses
average 30.7 ohm/um and 0.169 fF/um, close to the platform's estimate of
32.3 ohm/um and 0.173 fF/um, so a layer setting does not move the
estimate toward the routed wires, and a uniform scale of the estimate
overstates the long nets (1.15 times gives -92 ps where the global route
gives -37 ps). The estimate is left as it is, and the repair is done where
the wires are known.

The detailed route runs up to 12 passes. The fifth and later passes work
only where violations are left. With the M1 to M2 rail cuts on a 1 um pitch
it peaks at about 31 GB at 8 threads.

In run r06 the ``core_clk`` tree has an insertion delay of 402 ps at SS
(367 to 446 ps) and 246 ps at FF, with 79 ps of skew at SS; the
``ring_clk`` tree has 199 ps and 32 ps. Four banks' SRAM pins arrive 26.6
to 29.7 ps early at SS. The other four fall outside the planned window, one
early by 22.4 ps and three by just over 30 ps (30.0, 30.1 and 30.7 ps as
rounded in the report). At FF the leads are 16 to 24 ps. Hold repair
inserted 3,565 buffers.

8.7 Repair after routing
------------------------

The routed design is checked and, where needed, repaired in a stage of its
own before fill. The routing is extracted in a separate session, because
extraction drops the router's patches from the database in memory. The
repair then reads that SPEF at both corners and works in two steps.

Nets that the repair changes are estimated from placement, and every
other net keeps its extracted parasitics. Estimated on the global route's
guides instead, as the resizer does by default on a routed design,
``repair_design`` stopped with ``RSZ-0074`` on a net whose guides did not
form a tree from its driver (run r13).

First, each bank's SRAM clock lead is trimmed on the extracted routing.
The tree stage sets the leads on placement estimates, and the extraction
moves the registers and the SRAM pins by different amounts in each bank
(run r20: 24.5 to 27.8 ps after the tree stage, 14.7 to 36.6 ps on the
final database). The branch cells (delay stages, driver and leaves) move
one at a time to a faster or slower threshold voltage, each step the move
that brings the lead nearest 27.5 ps, until the lead is within 26.5 to
28.5 ps or no move brings it nearer. No wire changes. In run r21 five
swaps took the leads to 26.6 to 28.7 ps, and the final database reads
26.2 to 28.8 ps.

Then setup is repaired by threshold voltage swaps alone, with 5 ps of
margin. A cell of another threshold voltage has the same layout, so a swap
needs no new wires. When setup, hold, slew and capacitance are then all
met, the stage ends without touching a wire.

Otherwise the second step repairs what the swaps left, in this order:

* a buffer beside the pin of each input port that reaches anything but a
  buffer or the data, scan or scan enable pin of a flip-flop (normally
  placed already at global routing);
* slew and capacitance repair with 10% margin on the limits;
* setup repair at SS with 5 ps of margin, and hold repair with 5 ps at SS
  and FF, ``scan_en`` and ``test_mode`` left free as after the clock tree.

Cells that repair left alone are locked while the new and resized cells are
legalized, so no routed cell moves. A cell that changed only its threshold
voltage counts as left alone, since the kit's flavors of a cell differ only
in their implant layers. The wires of every net whose pins
changed, or that touches a new, resized or moved cell, or that the detailed
route reported in a violation, are removed, and incremental global routing
routes those nets again. The detailed route of those nets runs in a session
of its own. It can stop with ``DRT-1231`` on a pin of a routed net that the
repair left alone (run r15). The wires of that net are then removed too,
and the route starts again in a new session, five times at most. Its first pass sweeps the whole die even when few nets are
open, about half an hour at this size (run r12), which is why the repair at
global routing aims to leave this step nothing to do.

Last, the rerouted design is extracted again and what setup still misses
is mended by threshold voltage swaps (``flow/clock_trim.tcl``). In run r21 setup
missed by 5.6 ps at SS after the reroute, where the repair's estimate
before it had read +1.2 ps, on a path in bank 0's W3 loop whose cells were
all at SLVT already; its launch register's clock arrived 59.6 ps after the
capture register's through two branches of the bank's gated tree. For each
path that misses the trim's aim of 2 ps, every clock tree cell that only
the launch clock passes may move to the next faster threshold voltage and
every one that only the capture clock passes to the next slower one, and
the path's own registers and data cells may move to the next faster
one. Each
round tries all such moves, keeps the one that gives the best worst setup
slack at SS and FF, and refuses any that takes the worst hold slack below
5 ps (or lower than it is, where it is below already) or an SRAM lead out
of 25 to 30 ps. The SRAM branch cells stay the SRAM trim's. As no wire
changes, the extraction stays valid and no route follows. In run r22
seven swaps, each speeding up a launch branch from LVT to SLVT, took setup
from -5.67 to +2.37 ps with hold held at +2.00 ps, in 21 minutes, and the
final extraction read setup +2.4 ps at SS and hold +1.9 ps at FF. In run
r23, whose placement and routes came out otherwise from the same inputs,
the clock moves alone stopped at -0.42 ps on bank 2's write-back loop with
no move left that gained, since that path's data cells were all SLVT and
its two registers LVT. With the registers among the moves the stage took
setup from -5.64 to +2.35 ps in seven swaps, two of them write-back
registers moved to SLVT, with hold held at +2.57 ps. The final stage then
fills and extracts the layout again.

8.8 Hand-off views
------------------

``make views`` writes the views that the chip integrates from the final
database. They are listed in the following table.

==========================  ================================================
File                        Contents
==========================  ================================================
``purchase_rrt.gds``        layout, the SRAMs as empty cells
``purchase_rrt.lef``        abstract: pins, and obstructions on M1 to M8
``purchase_rrt_ss.lib``     timing model at SS, likewise ``_tt`` and ``_ff``
``purchase_rrt.v``          netlist without fill and taps
``purchase_rrt.spef``       extracted parasitics
``purchase_rrt.func.sdc``   constraints of mode ``func`` with resolved budgets
``purchase_rrt.shift.sdc``  constraints of mode ``shift``
==========================  ================================================

The abstract covers M1 to M8 except for one spacing around each pin, and on
M7 it also leaves every reserved track and one spacing on either side
clear. The power and ground pins are the M9 straps. A check holds the
abstract to the database's pins and to the reserved tracks, and is seen to
reject an abstract that covers them. Each timing model is written in a
session with only its own corner loaded, since with several corners loaded
the fast model took the slow clock-to-output. The models leave out the
input driver of the block's constraints, because the chip times its own
drivers.

9. Timing budget
================

The core period is 888 ps, with 27 ps of setup uncertainty and 5% OCV on
cells and nets. The SRAM macro has a typical view only (TT, 0.7 V, 25 C),
which every corner reads. Its timing at SS and FF is therefore scaled by
the spread of the kit's own cells between that corner and TT. Over the
load and slew points of their tables, the LVT BUFx2 delays take 1.20 to
1.53 times their TT values at SS and 0.70 to 0.83 times at FF, and the
DFFHQNx1 clock-to-output 1.38 to 1.52 and 0.70 to 0.76 times. The kit's
setup and hold tables change sign between corners and give no usable
ratio, so the macro's checks follow its delays. With the 5% OCV on top, and
never less than the 10% that a typical-only view gets at TT, the SDC
applies the following factors to the macro's arcs.

==========  ===========  ==========  ===========  ==========
Corner      Early delay  Late delay  Setup check  Hold check
==========  ===========  ==========  ===========  ==========
SS          0.90         1.60        1.60         1.60
TT          0.90         1.10        1.00         1.00
FF          0.66         1.10        1.00         1.00
==========  ===========  ==========  ===========  ==========

The flow's repair sessions load SS and FF together, and take the SS
factors for setup and the FF factors for hold. Every SS and FF figure of a
path that starts or ends at a macro rests on this scaling of the typical
view and is an estimate. The SRAM read is the tightest fixed cost: 218 ps of
clock-to-output at TT and 349 ps at SS with the factor above, about 50 ps
of wire in the channel, the bypass select, then SEC-DED
correction before the read register. The read row travels from the steering
register in the west zone to the macros of every bank within the cycle
before the read. W0 holds the four-way preview select, the fresh state,
three 24-bit subtractions for the window tests and the bit look-ups. The W1
loop starts at registers only and holds a three-way state select, the
distance-1 merge and the search for the first clear mark over 128 bits,
about 18 gate levels. W2 holds the clearing mask from the registered stop,
the 7-bit count update and the minimum delay compare. W3 holds the hole
search and the check bits, in a loop from the write-back register back to
it.

The cost of the hole search (section 5.2) was measured by synthesizing one
window unit alone with the flow's settings, as listed in the following
table. The first and last rows come from commits fa67123 and 0d67b98, both
synthesized with the script of 0d67b98.

=======================================  ===========  ==========
Window unit                              Logic cells  Flip-flops
=======================================  ===========  ==========
Frozen RTL                               6,644        1,027
Search in W1 and W2, set of run ends     13,139       1,277
Search in W3 (this RTL)                  9,008        1,264
=======================================  ===========  ==========

Of the W3 design's cells, the two searches with their range masks and run
ends take about 1,930 and the partial mark counts about 500. The single
first-clear search of W1 saves about 400 against the searches with and
without the own mark. The W2 register of the held marks adds 128
flip-flops per bank, which cost less than a range mask formed in W3.

In the whole block the renewed freeze adds 2,884 flip-flops, from 21,861 at
commit fa67123 to 24,745 at commit 0d67b98, each built by ``make synth`` at
its own commit. Of these, 420 come from the synthesis script of 0d67b98,
which keeps equal registers apart and gives 22,281 flip-flops on the frozen
RTL. The following table splits the difference by unit, counted by instance
name in the netlists of both commits and of the frozen RTL with the later
script.

===========================  ========  ========  ==========  ======  ======
Unit                         fa67123   0d67b98   Difference  Script  RTL
===========================  ========  ========  ==========  ======  ======
Window units of 8 banks      8,120     10,112    +1,992      +96     +1,896
Banks outside the window     6,960     7,280     +320        +216    +104
Hole detector                1,456     1,913     +457        -1      +458
Steering                     285       359       +74         +74     0
Verdict return               624       650       +26         +26     0
Ring station                 186       195       +9          +9      0
Register block               425       431       +6          0       +6
Skew unit                    3,159     3,159     0           0       0
Lane inputs                  522       522       0           0       0
Ring bridge                  116       116       0           0       0
Reset synchronizers          8         8         0           0       0
Total                        21,861    24,745    +2,884      +420    +2,464
===========================  ========  ========  ==========  ======  ======

The script's share is registers that equal others and were merged at
fa67123, such as the sequence number and nearest-source bits of each bank's
``read_packet`` (27 a bank), the steering's send registers and the ring
station's request address. The hole detector's -1 is an unnamed copy of its
read index bit 0 in the netlist of fa67123. The RTL's share is listed by
register group in the following table, where a bank group counts once per
bank.

===============================  ================================================  ==========
Group                            Registers                                         Flip-flops
===============================  ================================================  ==========
W0 mark counts                   ``w0_partial_count``, 8 slices of 5 bits          40
W0 count and end sources         ``w0_counts_memory``, ``w0_run_source``           4
W1 end source and clear flag     ``w1_run_source``, ``w1_any_clear``               4
W1 removed bits                  ``w1_distance_1``, one bit of ``w1_count_base``   -2
W2 held marks                    ``w2_held``                                       128
W2 end and advance               ``w2_view_base``, ``w2_offset``,                  28
                                 ``w2_previous_end``, ``w2_previous_beyond``
W2 end forwarding                ``w2_from_ahead``, ``w2_all_passed``              9
W2 removed hole flag             ``w2_hole``                                       -1
W3 run                           ``w3_run``, ``w3_run_index``, ``w3_run_wraps``    9
Mark count in the state copies   ``w0_state``, ``w1_state``, ``w2_state``,         24
                                 ``copy_1_state``
Write-back mark count            ``writeback_count``                               7
Per bank                                                                           250
Eight banks                                                                        2,000
Hole queue entries               bound and path of 32 entries, 13 bits each        416
Hole lane slots                  ``slot_entry`` bound and path, ``slot_wraps``     28
Hole report register             55 bits in place of the 41 of ``hole_data``       14
Register block increments        ``pending``, widened for ``COUNT_HOLES``          6
Total                                                                              2,464
===============================  ================================================  ==========

Each state copy gains the 7-bit mark count and holds no empty flag, so it
grows by 6 bits. The path fields of the queue, the lane slots and the report
register (210 flip-flops) are held at 0 by tie cells until the change order
drives them (see the table of additions below).

The W3 loop runs from the write-back register through the select of the
packet one ahead, the range mask from *e*, a first-set search with its
wrap, the 7-bit later count and its compare, and the select of the new
reported end, back to the write-back register. One bank synthesized alone
meets the period with 101 ps of slack at SS on that loop. With the check
bits of the hole fields still inside the loop, the trial placement of the
reworked RTL missed by 46 ps there, which moved them behind the register.

The additions for the change order are listed in the following table. The
compares against the tied threshold cost no measurable cells against a
constant 3, within the variation of the mapping.

=======================================  ===========  ==========  =========
Addition                                 Logic cells  Flip-flops  Tie cells
=======================================  ===========  ==========  =========
Threshold, 4 bits to eight compares      about 0      0           4
Path in the events, queue and port       1,056        210         48
=======================================  ===========  ==========  =========

For the frozen RTL, after placement and setup repair at the SS corner, with
the placement estimate of the wires, the worst paths of W0 and of the W1
loop miss the period by 3 ps and 1 ps, and the SRAM read path has 83 ps of slack with
the 10% SRAM derate then in use. With the factors above, the worst SRAM read
missed by 5.1 ps after placement and had +11.0 ps on the final database of
run r24. These figures are estimates.

The trial placement of the reworked RTL, through detailed placement and
setup repair at SS, gave the figures in the following table, against the
frozen RTL (run r12) and the first design of section 5.2 (run r14). The
worst paths left are the W0 window tests and the skew accumulators, as in
the frozen RTL, and the W3 loop no longer appears among them. The layout
check was not run on this placement.
  
============================  ==========  ==========  ===============
Figure                        Frozen RTL  First S3    Reworked RTL
============================  ==========  ==========  ===============
Logic cells                   107,563     160,213     128,001
Flip-flops                    \-          \-          24,745
Utilization after placement   48.1%       60.2%       53.6%
Setup WNS at SS               -16.3 ps    -46.2 ps    -25.5 ps
Setup TNS at SS               \-          \-          -2,555 ps
============================  ==========  ==========  ===============

The SLVT share is at most 32% of cells, and LVT is the base flavour for
flip-flops and the clock tree. The port budgets are the specification's,
counted from the mean clock arrival at the port registers.

10. RTL freeze
==============

The RTL was frozen at commit fa67123, and the outline with it (section 8.1).
The hole search that reports every missing number (sections 4, 5.2 and 7)
changes the bank pipeline, the context word and the hole detector, so the
freeze is renewed for it at commit 0d67b98, which also holds the change
order's tie cells and kept nets. The outline stays as fixed at fa67123, so
the renewed netlist (128,001 logic cells in its trial placement) places at
53.6%, above the layout check's band, which stands open in the pending list
(run r16). From the freeze on
an RTL change needs a reason from a report, a review finding or a failing
test, and it is made with the same bench, model and review steps as before
the freeze. The change order is applied to the frozen database as
an ECO, with its RTL change kept apart as a patch.

11. Change order ECO
====================

The change order is applied to the frozen final database by ``make eco``,
which builds the reference for the equivalence check and then edits, places
and routes on the frozen layout. The RTL patch replaces the threshold's tie
cells in the register block by a 4-bit register with reset value 3 in a
module of its own (``rrt_hole_threshold``), written through the kept strobe
and data nets, and connects each bank's report path to its sample path
register.
That register holds the path of the packet in the write-back stage for the
skew unit, which is the stage whose hole search reports, so the banks gain
no flip-flop.

Placement gave every tie load a tie cell of its own under a new name, so the
ECO script traces each load pin back to its tie through the frozen
synthesized netlist. A load whose like pins setup repair swapped (the inputs
of a majority gate) is taken from the other tie-driven pin of the same cell,
and a load that setup repair cloned onto a tie's net takes the signal of
the named loads on that net. The cells that the ECO adds are listed in the
following table (71 in run r20, 73 in r19, where two tied stages were still
wide).

==========================================  ======================  =====
Function                                    Cells                   Count
==========================================  ======================  =====
Threshold register                          SDFHx1                  4
Next state (reset 3, write, hold)           AO22x1, OR2x2, AND2x2   8
Write and reset inversions                  INVx1                   2
Read-back and feedback                      INVx1                   4
Threshold to the eight banks                INVx4                   4
Write enable of ``HOLE_THRESHOLD``          TIEHIx1                 1
Report path, six bits in each bank          INVx2                   48
Drive after each tied stage still wide      BUFx6f                  0 to 4
==========================================  ======================  =====

The threshold register is made of scan flip-flops and joins the
``core_clk`` chain of the response register beside it, just ahead of that
register, because the core reset is held inactive in test and the register
would otherwise be unknown in capture. Each scan flip-flop inverts, so the
chain keeps its parity, and the ECO writes the chain report with the
chain four flip-flops longer for the scan shift simulation of its database.

The 121 tie cells that drove these loads stay in place unconnected, so that
no frozen cell moves or goes. Each new cell starts at the middle of the pins
that it connects, and the legalizer places it in the nearest free sites with
every frozen cell locked after the fill cells are removed. The resizer does
not size or buffer the new nets, because every load of a new net is a
frozen cell that it must not touch, so the drivers are sized by hand.
Synthesis fanned the tied threshold out through small inverters and buffers
that were never timed, and in a trial on the clock tree database of the
renewed freeze one such INVx1 drove 45 fF at 569 ps of slew. The frozen
flow's detailed placement now puts a BUFx6f behind each such stage with
more than four loads (one in run r20), and the ECO does the same for any
stage that still drives more than four, which left it none in r20.

The threshold drives compares in the W3 loop of every bank. As tie
constants, the frozen design's threshold pins would disable arcs there that
the register makes live: in a trial on the tree database of the renewed
freeze, with placement estimates, the worst setup path went from -50.1 ps
to -82.9 ps with the edits (run r18), and on the routed database of run
r19 the ECO read -19.0 ps after its route. The frozen flow therefore marks
the change order's 121 tie cells when placement splits them, and every
repair step, from detailed placement to the post-route repair, times their
outputs as logic don't-cares, so that the frozen repairs close these paths
with the arcs live. The final report and sign-off time the frozen design
as built. In run r20 the ECO then read the frozen design's own worst path
after its edits and after its route (-7.2 ps, bank 0's W3 loop). Setup is
repaired by threshold voltage swaps alone (``repair_timing -sequence
vt_swap``), which keep every cell's layout and every routed net; they move
cells towards SLVT, whose share (32% at most) the sign-off run holds.

The equivalence reference is the frozen synthesis with the change order in
place of the tie cells that held its hooks. The threshold register is
synthesized alone from the patched RTL with the frozen settings, its
read-back takes buffers and its write enable a tie-high cell, and each
report path bit an inverter from the sample path flip-flop's inverted
output (``eco/reference.py``). The tie cells were opaque to the logic
around them, so that logic is a synthesis of the patched RTL for whatever
the hooks carry. A synthesis of the whole patched RTL gave the same logic
to ABC in another order, and ABC mapped the SEC-DED decoders to other XOR
trees than the frozen netlist's. The equivalence check could not decide
506 of their registers against it (runs r19 to r22, at patience 2 and 4),
while against the substituted reference it proved every register of r22's
ECO netlist in about a minute. The ECO's ``rtl`` check compares the same
netlist with the patched RTL itself.

The nets whose pins changed, and those of the new cells, lose their wires
and are routed by the incremental global route and a detailed route in a
session of its own, restarted as the frozen repair stage is on
``DRT-1231``. Fill, extraction, timing, IR and the GDS come from the frozen
stage scripts. ``make compare_frozen`` holds the result to the frozen die,
pins and macros.
