.. ===========================================================================
.. integration.rst    Placing and timing the block in the chip
.. ===========================================================================

===============================================
Purchase-RRT reassembly tracker: integration
===============================================

1. Design
=========

``purchase_rrt`` is one flat block in ASAP7 with 24 ``fakeregfile_128x64``
SRAMs and about 107,000 logic cells. It runs at 1.125 GHz on ``core_clk``
and holds a 16-bit register ring on ``ring_clk`` at 250 MHz. The switch
carries eight instances. The block is not signed off (section 10), so every
figure here is that of the named run and can still move.

The port behaviour is specified in *Purchase-RRT reassembly tracker:
interface* and the implementation in *Purchase-RRT reassembly tracker:
design*. This document gives what chip integration needs to place, supply
and time the block. The hand-off views are built by ``make views`` from the
final database (section 9).

2. Outline and pins
===================

The die is 183.546 x 293.760 um (53,919 um2) and the core 180.954 x
289.440 um, placed at (1.296, 2.160) um. The outline was fixed at RTL freeze
and is kept by the change order. Signals use M1 to M7, and M8 and M9 carry
the supply grid. Each pin is a 0.240 um deep rectangle at the die edge. West
and east pins alternate between M4 and M6, north and south pins between M5
and M7, and M7 pins lie only on tracks that are not reserved (section 8).
Both clock pins are on M5. In run r13 ``core_clk`` was on M7 at x 92.048,
where its root wire's double-spacing rule met a reserved track, so from
commit 40a76a4 on it takes the M5 pin of its pair and ``core_rst_n`` the
M7 pin, with the span below as placed in r13.

The pins of each edge are listed in the following table, with the span of
their centres along the edge as placed in the routed database of run r13.

=====  ==========================================  ======  ======  ========================
Edge   Ports                                       Pins    Layers  Span (um)
=====  ==========================================  ======  ======  ========================
West   ``desc0_*``, ``verdict0_*``                 163     M4, M6  y 149.292 to 290.172
West   ``desc1_*``, ``verdict1_*``                 163     M4, M6  y 3.612 to 144.444
East   ``hole_*``                                  50      M4, M6  y 150.288 to 289.164
East   ``skew_*``                                  66      M4, M6  y 4.236 to 143.824
North  ``fabric_time``, ``ring_*``                 68      M5, M7  x 2.412 to 20.368
North  ``core_clk``, ``core_rst_n``                2       M5, M7  x 91.500 and 92.048
South  ``scan_in``, ``scan_out``, ``scan_en``,     20      M5, M7  x 5.724 to 177.808
       ``test_mode``
=====  ==========================================  ======  ======  ========================

Lane 0 is in the upper half of the west edge, lane 1 in the lower half,
each descriptor bus next to its own verdict bus. ``fabric_time`` and the ring
sit at the west end of the north edge, above the west zone of the block that
samples them. The supply pins are the M9 straps (section 7).

3. Port budgets
===============

Every data port is registered inside the block. The budgets are the time
that the chip may spend outside the block, counted from the mean clock
arrival at the block's own port registers. The chip's registers that face a
port must therefore be clocked at that arrival, which includes the block's
clock insertion delay (section 4). Sign-off times every port with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.

The budgets of mode ``func`` are given in the following table, in ps. The
minimum delay is 0 on every port.

==========================================  ==========  =========  ======  =======  ====================================
Ports                                       Direction   Clock      Edge    Budget   Neighbour
==========================================  ==========  =========  ======  =======  ====================================
``desc*_valid``, ``desc*_data``,            in          core_clk   west,   355      adjacent ingress pipeline
``fabric_time``                                                    north
``desc*_ready``                             out         core_clk   west    400      adjacent ingress pipeline
``verdict*_valid``, ``verdict*_data``       out         core_clk   west    400      adjacent ingress pipeline
``hole_ready``, ``skew_ready``              in          core_clk   east    480      congestion block across the die
``hole_valid``, ``hole_data``,              out         core_clk   east    480      congestion block across the die
``skew_valid``, ``skew_data``
``ring_in_valid``, ``ring_in_data``         in          ring_clk   north   1,600    previous ring station
``ring_out_valid``, ``ring_out_data``       out         ring_clk   north   1,600    next ring station
``scan_in[7:0]``, ``scan_out[7:0]``         in, out     core_clk   south   444      scan access
``scan_in[8]``, ``scan_out[8]``             in, out     ring_clk   south   444      scan access
==========================================  ==========  =========  ======  =======  ====================================

In mode ``shift`` both clocks run at 100 MHz, ``scan_en`` and ``test_mode``
are 1, and the scan ports have 3,000 ps. The functional ports keep their
functional budgets in that mode. The scan ports are timed in ``func`` too,
because the kit's scan flip-flop times its SI pin whatever ``scan_en``
holds. ``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs with a
maximum delay of 888 ps to the reset synchronizers and no hold requirement.
``scan_en`` and ``test_mode`` are static in each mode.

4. Clocks
=========

The two clocks are asynchronous to each other. Every crossing between them
passes a two-stage synchronizer inside the block and is bounded by one core
period. The register ring limits the ratio of their periods as given in
*Purchase-RRT reassembly tracker: interface*, section 2. Setup uncertainty is
27 ps and hold uncertainty 8 ps, with 5% OCV on cells and nets.

The clocks and their insertion delays are given in the following table, as
the clock tree report of run r20 gives them after the tree stage.

============  ========  ==============  ===================================  ===================================
Clock         Period    Pin             Insertion at SS (mean, range, skew)  Insertion at FF (mean, range, skew)
============  ========  ==============  ===================================  ===================================
``core_clk``  888 ps    north, M5       409.9 ps, 379.0 to 445.0, 66.0       257.9 ps, 236.3 to 283.7, 47.4
``ring_clk``  4.0 ns    north, M5       215.5 ps, 201.2 to 241.0, 39.8       128.6 ps, 119.3 to 148.6, 29.3
============  ========  ==============  ===================================  ===================================

The ``core_clk`` tree has 24,467 register sinks and the ``ring_clk`` tree
278. The SRAM clock pins of each bank arrive 24.5 to 27.8 ps before the
bank's registers at SS after the tree stage (run r20; r21 the same), and,
after the post-route repair's trim, 26.2 to 28.8 ps on the final database
of run r21 (``make sram_leads``). On run r20's final database
the sign-off command gives a ``core_clk`` latency of 386.8 ps at SS, 297.2
ps at TT and 246.4 ps at FF, with 67.0 ps of skew, and a ``ring_clk``
latency of 178.9 ps at SS. The chip's own tree must allow for this
insertion delay at the block's clock pins.

5. Resets
=========

Each reset is asserted asynchronously at the pin and released through a
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset. What each reset does alone is given in the following
table. The cycle counts are those of *Purchase-RRT reassembly tracker:
interface*, section 3.

==============  ================================================================  ================================================================
Reset           Effect alone                                                      After release
==============  ================================================================  ================================================================
``core_rst_n``  ``desc*_ready`` low from the second ``core_clk`` edge after the   Core leaves reset four edges after the release and initializes
                fall, verdict, hole and skew valids one edge later. Pipelines,    the flow state for 128 cycles. Ready rises 132 to 140 edges
                counters, registers, hole queue and skew accumulators are         after the first edge that samples the reset high, with every
                cleared, and untransferred reports and messages are lost.         flow empty. Ring accesses during initialization complete with
                The ring station keeps running. An access that reaches the        error set.
                core while it is held in reset is answered, with error set,
                once the core leaves reset, and the ring waits until then.
``ring_rst_n``  Only the ring station and the ring side of the register           ``ring_in`` is ignored up to and including the third edge, and
                bridge. ``ring_out_valid`` is low from the third ``ring_clk``     from the next edge beats are discarded up to the next idle
                edge after the fall. Core traffic, registers and counters are     beat. ``ring_out_valid`` stays low for at least four edges. An
                untouched.                                                        access that the core had started completes in the core and is
                                                                                  not answered.
==============  ================================================================  ================================================================

When a reset falls or rises just before an edge, each step comes one edge
later. With ``test_mode`` at 1 both resets are held inactive inside the
block.

6. Register ring
================

The block is one station of the chip's register ring. A frame is three
consecutive 16-bit beats (header, data high, data low), and frames are
separated by at least one idle beat. A request whose hops field is 0 is
served by this station; others are passed on with hops decreased by one,
with the pass-through latency of *Purchase-RRT reassembly tracker:
interface*, section 10.2. The ring carries one request at a time.

The registers are listed in the following table. ``HOLE_THRESHOLD`` is
given as the change order sets it. In the frozen design the address is
reserved, reads 0, and a write to it completes with error set.

=======  =======================  ======  ===========  =======================================================
Address  Name                     Access  Reset        Function
=======  =======================  ======  ===========  =======================================================
0x00     ``ID``                   RO      0x52525431   block identifier
0x01     ``STATUS``               RO      0x00000001   bit 0: initialization done
0x02     ``SKEW_SAMPLES_LOG2``    RW      0x00000004   bits 2:0: *n*, samples per estimate 2\ :sup:`n`
0x03     ``INJECT_MASK_HIGH``     RW      0x00000000   flip mask bits 63:32
0x04     ``INJECT_MASK_LOW``      RW      0x00000000   flip mask bits 31:0
0x05     ``INJECT_CONTROL``       RW      0x00000000   bit 3: armed, bits 2:0: bank
0x06     ``HOLE_THRESHOLD``       RW      0x00000003   bits 3:0: later arrivals before a hole is reported, 1 to 15
0x10     ``COUNT_IN_ORDER``       RO      0            verdicts of kind in order
0x11     ``COUNT_OUT_OF_ORDER``   RO      0            verdicts of kind out of order
0x12     ``COUNT_DUPLICATE``      RO      0            verdicts of kind duplicate
0x13     ``COUNT_BEYOND_WINDOW``  RO      0            verdicts of kind beyond window
0x14     ``COUNT_CORRECTED``      RO      0            single-bit context errors corrected
0x15     ``COUNT_UNCORRECTED``    RO      0            double-bit context errors detected
0x16     ``COUNT_HOLES``          RO      0            hole reports queued
0x17     ``COUNT_COLLISIONS``     RO      0            sends at which one lane waited for the other's bank
0x18     ``COUNT_SKEW_LOST``      RO      0            skew estimates lost
=======  =======================  ======  ===========  =======================================================

Counters are 32 bits and wrap. An access to an address not in the table, a
write to a read-only register, and any access while the core is in reset or
initializing complete with error set and have no effect. The outcome of a
write of 0 to ``HOLE_THRESHOLD``, and of a threshold change in mid-traffic,
is given in the change order's edition of *Purchase-RRT reassembly tracker:
interface*, section 10.

7. Power
========

The block has one supply pair, VDD and VSS, at the kit's 0.63 V at SS. The
grid is listed in the following table, as the grid report of run r12 gives
it. The grid is built the same way in run r20.

=====  ========================  ===============================================================
Layer  Width                     Placement
=====  ========================  ===============================================================
M1     0.018 um                  rails along every row, joined to M2 by V1 cuts on a 1 um pitch
M2     0.018 um                  rails over the M1 rails
M8     0.120 um                  81 straps, alternately VDD and VSS, across the mid-height
                                 channel (y 102.96 to 190.80 um), midway between two rails
M9     0.040 um                  78 straps, 39 VDD and 39 VSS, full core height: pairs at a
                                 3.84 um pitch in the five logic zones, two pairs over each
                                 macro column
=====  ========================  ===============================================================

Each M9 strap lies on the free M7 track east of a reserved one, and its via
stack drops to the rails and to the SRAMs' M4 supply pins between the
reserved tracks. The M9 straps are the block's supply pins.

The static drop in the sign-off ``ir`` check of run r20 was 1.63% on VDD
(11.4 mV) and 1.50% on VSS (10.5 mV), against the specification's 3%, at the
workload's power of 282.9 mW. Of that power the sign-off command puts
about 220 mW (220.8 mW in run r19) in the 24 macros from their Liberty view, about three times the
specification's estimate of 3 mW per macro at full load, and the kit's
macro is a placeholder without layout, so the figure is an estimate. The
drop was computed with every M9 strap as a source, so the chip's own drop
down to the straps adds to it.

8. Reserved M7 tracks
=====================

The chip keeps every third M7 track across the outline for its own buses.
M7 has a pitch of 0.064 um and 2,868 tracks over the die, and the reserved
tracks are the third from the die's west edge and every third after it:
956 tracks at x = 0.144 um and then every 0.192 um, up to 183.504 um. Each
carries a routing obstruction of the track's 0.032 um width across the whole
die height, and the LEF abstract leaves it clear with one spacing (0.032 um)
on either side. The layout check found no routed wire or via on them in run
r20, and the abstract check found all 956 clear, in the frozen design's
abstract and in the ECO's.

The chip may route its buses on these tracks over the block. The abstract
obstructs M1 to M8 over the rest of the outline, apart from the pins, and
M9 holds the supply pins.

9. Timing models
================

``make views`` writes the hand-off views from the final database into
``build/purchase_rrt/views/``: the GDS, the LEF abstract, a Liberty timing
model for each of SS, TT and FF, the netlist without fill and taps, the
extracted SPEF and the SDC of both modes. ``flow/views.tcl`` writes each
timing model with OpenSTA's ``write_timing_model`` in a session that has
only its own corner loaded, with propagated clocks, the final SPEF and the
constraints of mode ``func``. With several corners loaded, the fast model
would take the slow corner's clock-to-output. The constraints are read
without their ``set_driving_cell``, which the tool would otherwise count
into every arc.

The models that run r13v wrote from r13's routed database, before fill and
the post-route stage, give the figures of the following table.

=============================================  ==========  ==========
Figure                                         SS          FF
=============================================  ==========  ==========
``core_clk`` clock tree path, latest (rise)    411.9 ps    273.7 ps
``core_clk`` clock tree path, earliest (rise)  311.9 ps    193.6 ps
``ring_clk`` clock tree path, latest (rise)    134.9 ps    94.4 ps
``hole_valid`` clock to output at 1.44 fF      530.9 ps    335.5 ps
``verdict0_data[0]`` clock to output, 1.44 fF  501.2 ps    307.6 ps
=============================================  ==========  ==========

The clock tree paths are the tool's own figures. For ``ring_clk`` they lie
below the tree report of section 4 (134.9 ps against a mean of 187.5 ps at
SS), and which registers the tool counts was not traced.

The models leave out the following, which the chip must take from the
netlist and SPEF with the block's SDC, or from the block's own sign-off:

* Mode ``shift``. The models are of mode ``func`` only, in which ``scan_en``
  and ``test_mode`` are held at 0, so those two ports have no arcs.
* The early clock-to-output. Each output arc holds the late value of its
  corner, so hold on the block's outputs at the chip is optimistic by the
  spread between the earliest and the latest clock paths.
* Input transition. Setup and hold are scalars at an ideal input transition,
  since the models have no input driver.
* The derates. The SS model came out the same to the last digit with the
  derates of the constraints set to 1.0, while the flat path to
  ``hole_valid`` moved from 614.6 to 585.3 ps (run r13v). The chip must
  apply the 5% OCV to the arcs itself.
* The wire of each port's net inside the block. At SS and 5 fF, without
  derates, the flat path to ``hole_valid`` takes 585.3 ps and reaches the pin
  with a 229 ps transition over 20.8 fF of its own wire, where the model
  gives 548.6 ps and 50 ps (run r13v). Arcs of ports with long nets are
  therefore early in the models.
* The paths inside the block and its crossings between the clocks.
* A signed-off database. The figures above rest on a database that is not
  signed off, and the SRAMs have a typical view only, so they are
  estimates.

Until the models are checked against flat timing on a signed-off database,
the chip must time the block's ports flat. The SDC views are written with the
port budgets resolved against the routed trees, as ``-reference_pin`` to a
register clock pin inside the block. They therefore serve the netlist and
SPEF, not the Liberty models, and carry the block's own driver and load on
every port.

10. Open items
==============

The frozen design's whole sign-off run of run r24 (commit ec18f43) ended in
``SIGNOFF PASS`` with 28 checks passed. Setup is met at SS in ``func``
(+1.03 ps, +148.8 ps at FF) and hold at every corner (+2.9 ps at FF, +7.1
ps at TT, +11.3 ps at SS). Routing, DRC, LVS, clocks, slew and capacitance,
IR (1.86% at 282.7 mW), equivalence, the ``rtl`` check and the gate-level
bench passed. The SRAM macro has a typical view only, scaled at SS and FF by
the factors of *Purchase-RRT reassembly tracker: plan*, section 9, so every
SS and FF figure of a path that starts or ends at an SRAM is an estimate
(worst SRAM read +11.0 ps at SS, worst hold into an SRAM +3.2 ps at FF).
The clock latencies and IR figures in the sections above are r20's; r24's
sign-off reads a ``core_clk`` latency of 386.9 ps at SS with 53.2 ps of
skew. The SRAM clock leads on the final database are 24.96 to 28.8 ps at
SS, with bank 5 just under the plan's band of 25 to 30 ps (``make
sram_leads``). The layout check's utilization band stays open: 53.7% after
placement and 55.7% on the final database, against the band of 45 to 51%
around the specification's 48%.

The change order is built by ``make eco`` as an ECO on the frozen final
database (*Purchase-RRT reassembly tracker: plan*, section 11). Its sign-off
configuration is ``signoff/purchase_rrt_eco.toml``, and ``make
compare_frozen`` holds its database to the frozen die, pins and macros.
``make views`` writes the ECO's views into ``build/purchase_rrt/eco/views/``
with the same rules as the frozen design's. In runs r20 to r24 the ECO
added 71 cells, moved no frozen cell and routed its nets with no
violation. Its sign-off run of r24 ended ``SIGNOFF OPEN`` with 28 checks
passed, setup +1.02 ps at SS and hold +3.2 ps at FF, and one item open: the
utilization goal (55.2% against 51%), which stays open because the frozen
design is already above it. ``equiv`` proved the ECO against the frozen
synthesis with the change order in place of its hooks' tie cells.
