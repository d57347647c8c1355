.. ===========================================================================
.. r11_route_memory.rst    SRAM clock lead trials and router memory
.. ===========================================================================

=====================================================
r11: SRAM clock lead trials and detailed route memory
=====================================================

Run r11 rebuilt commit 5100891 with an empty build folder up to global
routing, with the change of the SRAM clock tap search that only takes a tap
within 60 ps of the latest usable arrival. From that placement, two more
clock tree trials were made and the detailed route's memory was measured
three ways. None of these was taken to GDS.

Clock trees
===========

The register trees came out as in r10, since synthesis, placement and the
tree builder are repeatable at a fixed thread count (core_clk 407.7 ps mean
insertion at SS, 63.2 ps skew). The SRAM clock leads at SS of the three
trials are given in the following table.

====  ===============  =====================  ==========================
Bank  r10              r11, tap within reach  r11, with driver trim
====  ===============  =====================  ==========================
0     26.1             26.1                   26.1
1     29.6             29.6                   26.0
2     27.5             27.5                   27.5
3     27.6             27.6                   27.6
4     95.5             23.6                   30.2
5     28.9             28.9                   28.9
6     26.5             26.2                   26.2
7     25.2             25.2                   29.5
====  ===============  =====================  ==========================

The tap reach took bank 4 from 95.5 ps to 23.6 ps, but one step of the
delay chain there moved its lead by 10 ps (33.6 ps at one setting, 24.0 ps
at the next), against a window of 5 ps. The driver trim tried the other
driver sizes at the bank's setting and at the next one. Each size moved the
lead by 5 to 16 ps, not in order of size, as the driver's input load on the
trunk counts as much as its drive. Bank 4 ended 0.2 ps above the limit
(BUFx10 driver). The clock tree stage took 36.6 minutes with the trim,
against 26.0 minutes without it.

The change that followed trims a lead by one leaf size at a time, which
moves the mean over the bank's three leaves by a third of that leaf's
change. It is recorded with run r12.

Detailed route memory
=====================

The detailed route of r10 peaked at 43.7 GB and its repair route went past
the machine's 47 GB. Its memory was read at the router's own progress lines
in the first pass, from the same global route, in the following table.

=============================================  =========  =========  =========
Detailed route                                 10%        20%        30%
=============================================  =========  =========  =========
as in r10 (glibc allocator)                    14.4 GB    26.8 GB    31.5 GB
jemalloc allocator                             13.8 GB    25.5 GB    \-
M1 to M2 rail vias at a 1 um cut pitch         9.6 GB     17.2 GB    \-
=============================================  =========  =========  =========

Another allocator changed nothing, so the memory is held data, not
fragmentation. The router's region query listed 4,845,999 V1 shapes, nearly
all of them cuts of the M1 to M2 rail connection, which pdngen's default
array places every 40 nm along each rail. At a cut pitch of 1 um the count
fell to 500,082, and the memory at a fifth of the pass by 36%. The memory
grows through the first part of a pass and then levels out (30.9 GB from
30% on in the first row), which fits data held for each worker until its
batch of workers ends. That reading was not confirmed in the router's
source. The 1 um pitch went into the grid, and the trials were stopped once
their figures were read.

What was not run
================

No detailed route of r11 ran to its end, and nothing was extracted, filled,
streamed or signed off.
