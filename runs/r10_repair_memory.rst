.. ===========================================================================
.. r10_repair_memory.rst    make signoff from a clean checkout of a9cae2d
.. ===========================================================================

==========================================================
r10: clean rebuild with the repair stage and new synthesis
==========================================================

Run r10 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
commit a9cae2d, with an empty build folder. It is the first run with the
synthesis change that keeps a partner for every RTL register (1f885b5), the
repair stage after routing (ad7e2a4) and the narrower aim of the SRAM clock
lead search (a9cae2d).

Stages
======

The stage figures are given in the following table.

=====================  ==============  ==============  ==============  =====================
Stage                  Time            Setup WNS (SS)  Hold WNS        Other
=====================  ==============  ==============  ==============  =====================
Synthesis              3 min           \-              \-              107,563 logic cells, 22,281 flops
Placement              10 min          -16.3 ps        \-              utilization 48.1%
Clock trees            12.6 min        -11.0 ps        +5.0 ps         3,605 hold buffers
Global route           2 min           -36.3 ps        -6.6 ps         no overflow, TNS -10.9 ns
Detailed route         63.7 min        \-              \-              58 violations, 43.7 GB
Repair                 stopped         \-              \-              out of memory in its route
=====================  ==============  ==============  ==============  =====================

Synthesis gave 716 more logic cells and 420 more flops than r08, as equal
registers are no longer merged.

The clock tree insertion at SS is 408.0 ps on average (381.4 to 444.2 ps,
62.9 ps skew) for core_clk and 187.5 ps (36.4 ps skew) for ring_clk. Seven
banks' SRAM clock leads came out at 25.2 to 29.6 ps at SS. Bank 4 took a
tap so early that the longest chain of eight delay stages still left its
SRAMs 95.5 ps ahead of its registers. The tap search takes the latest tree
net that is early enough for a branch delay measured on a trial tap, and
that estimate was too long for bank 4; the cause is not yet confirmed.

The detailed route left 58 violations: 21 end-of-line keep-outs, 3
end-of-line spacings, 26 metal spacings and 8 shorts.

Repair stage
============

The repair stage's detailed route of the changed and violating nets grew
from 9 GB to 47.3 GB in its first pass and was stopped by the system at
70% of that pass. The full route before it had peaked at 43.7 GB. The
stage holds the timing data and both corners' parasitics in the same
process as the router, so a next step is to route in a process of its own.

Final stage and sign-off
========================

The run was continued from the routed database without repair (the routed
database taken as the repair stage's result), through fill, final timing,
GDS, the whole sign-off run and the own checks.

SIGNOFF_RESULT
