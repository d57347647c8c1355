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

The router's first pass peaked at 29.6 GB, against 43.7 GB over the four
passes of r10. Its first two passes took 34 and 46 minutes and left 35,238
and 4,325 violations.
