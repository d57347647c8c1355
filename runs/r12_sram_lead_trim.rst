.. ===========================================================================
.. r12_sram_lead_trim.rst    SRAM clock lead trims and thinned rail vias
.. ===========================================================================

==================================================
r12: SRAM clock lead trims and thinned rail vias
==================================================

Run r12 builds commit 9252ba2 with ``THREADS=8``. Synthesis, floorplan and
scan flip-flop replacement were taken from r11, whose inputs are the same;
every stage from the power grid on was rebuilt, as the grid's M1 to M2
cuts moved to a 1 um pitch. The clock tree stage has the SRAM clock tap
taken within reach of the delay chain, the driver trim and the leaf nudge.

Stages
======

The stage figures are given in the following table.

=====================  ==============  ==============  ==============  =====================
Stage                  Time            Setup WNS (SS)  Hold WNS        Other
=====================  ==============  ==============  ==============  =====================
Placement              15 min          -16.3 ps        \-              utilization 48.1%
Clock trees            36.1 min        -11.0 ps        +5.0 ps         3,799 hold buffers
Global route           0.8 min         -37.2 ps        -6.6 ps         no overflow, TNS -11.2 ns
Detailed route         131.8 min       \-              \-              76 violations, 30.7 GB
Repair                 10.1 min        +5.1 ps         +5.0 ps         804 cells changed, 1,992 nets opened
=====================  ==============  ==============  ==============  =====================

Placement came out as in r11 (-16.3 ps, -490.4 ps TNS), so the thinner rail
cuts changed nothing there.

SRAM clock leads
================

Every bank's SRAM clock pins now arrive 25 to 30 ps before the mean of its
registers at SS, as the following table from ``reports/cts.rpt`` shows.
Leads are read after setup and hold repair.

====  =========  ==========  =========  =======  ==========  ==============================
Bank  Registers  SRAM pins   Lead (SS)  Lead FF  Driver      Tap
====  =========  ==========  =========  =======  ==========  ==============================
0     409.1      383.0       26.1       20.2     BUFx8       ``clknet_leaf_0_core_clk``
1     414.3      388.2       26.0       21.2     BUFx6f      ``clknet_leaf_9_core_clk``
2     393.2      365.7       27.5       19.1     BUFx8       ``clknet_leaf_0_core_clk``
3     395.8      368.2       27.6       21.0     BUFx8       ``clknet_leaf_9_core_clk``
4     391.8      365.0       26.9       21.0     BUFx10      ``clknet_0_core_clk_regs``
5     410.4      382.3       28.1       20.8     BUFx8       ``delaynet_9_core_clk``
6     405.6      379.5       26.2       17.6     BUFx8       ``clknet_1_1_0_core_clk_regs``
7     408.8      380.6       28.2       22.6     BUFx6f      ``delaynet_9_core_clk``
====  =========  ==========  =========  =======  ==========  ==============================

The log shows how bank 4 got there: 30.2 ps after the driver trim, then
29.8, 29.4 and 28.9 ps as its three leaves went from BUFx16f to BUFx12f one
by one, 26.4 ps with one leaf at BUFx10, and 26.9 ps with another back at
BUFx16f. Banks 0, 1 and 6 stayed at 26.0 to 26.2 ps, below the 26.5 ps aim
but inside the limit: a larger leaf made their SRAMs later, not earlier, as
its input load on the driver outweighed its drive, and the nudge does not
try the other direction. The insertion delay of core_clk is 407.7 ps at SS
(380.9 to 444.2 ps, 63.2 ps skew) and of ring_clk 187.5 ps (36.4 ps skew).

Detailed route
==============

The detailed route took 131.8 minutes over its four passes and left 76
violations. Its memory peaked at 30.7 GB as read by the stage (31.4 GB by
the router's own count), against 43.7 GB in r10. The passes are given in
the following table.

====  ==========  ==========  ===========
Pass  Time        Peak        Violations
====  ==========  ==========  ===========
0     34.0 min    29.6 GB     35,238
1     46.5 min    31.4 GB     5,184
2     33.0 min    31.4 GB     3,310
3     17.2 min    31.4 GB     76
====  ==========  ==========  ===========

The route took twice the 63.7 minutes of r10. The clock tree stage of r11,
which has no trim and is otherwise the same as r10's, also took twice as
long (26.0 against 12.6 minutes), so the machine of these runs is the
likely cause rather than the thinner rail cuts. That was not measured on
one machine.

Repair stage
============

The routing was extracted in a session of its own. On that SPEF the repair
step started from setup -42.3 ps (TNS -2.42 ns) and hold -21.9 ps at its
two corners, with 14 slew and one capacitance miss, and ended at setup
+5.1 ps and hold +5.0 ps with no slew or capacitance miss, as estimated
with the extracted parasitics and estimates for the changed nets. It
buffered seven input ports (``core_rst_n``, ``desc0_valid``,
``desc1_valid``, ``hole_ready``, ``ring_in_valid``, ``ring_rst_n`` and
``skew_ready``), inserted 465 hold buffers, changed 804 cells and opened
1,992 nets for routing, 56 of them from the route's violations. The step
took 10.1 minutes and 5.1 GB, and wrote its database with the new guides
for the route of those nets, which runs in a session of its own.

Not completed
=============

The route of the opened nets ran at about 31 GB. Its first pass over the
whole die took 33 minutes and left 5,517 violations, and its second pass
had run 23 minutes when the run was stopped. The router's first three
passes rip up and route every worker's nets again, so this route takes
about as long as the full one (about 2 hours here), however few nets the
repair opened. Its violations after the last pass, fill, final timing,
GDS, the whole sign-off run and the own checks of r12 are not known. A
repair route that starts from the router's later passes, which only work
where violations are, is the next change to weigh.
