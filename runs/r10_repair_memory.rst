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

The whole sign-off run ended in ``SIGNOFF FAIL``: 21 checks passed, and
``drc`` and ``clocks`` failed with misses that are new in this run. The
``rtl`` check failed only because its pending row had nothing left to
cover: every RTL register now has a partner in the netlist (502 of 70,693
compare points rest on random cycles). The misses are given in the
following table, with the figures written to ``runs/signoff.csv``.

==============  =====================================================================
Check           Miss in r10 (no repair stage)
==============  =====================================================================
``slack``       setup -61.9 ps at SS in ``func`` (198 endpoints, 2.685 ns in all),
                worst into a W1 stop register of bank 6; hold -39.4 ps at SS,
                -25.4 ps at TT and -21.5 ps at FF from ``scan_in[0]`` (166
                endpoints at FF)
``electrical``  12 pins over the 320 ps slew limit at SS (worst 355.8 ps), one
                output at 23.5 fF against 23.04 fF
``clocks``      one flop clock pin at 69.3 ps of slew at TT against 60 ps
                (``u_lane_input0.entry_data[164]``)
``drc``         two M4.S.1 markers at (135.57, 127.42) um, in the 114 of 570
                windows that the deck read
``routing``     11 rules, 56 markers listed (21 end-of-line keep-outs, 3
                end-of-line spacings, 25 metal spacings, 7 shorts), one more rule
                in the report
``lvs``         6 shorts
==============  =====================================================================

Power was 277.1 mW, the standard cell area 18,995.5 um2 and the wire
length 980,443 um.

Every own check passed: the layout check on the final database (21 rules,
utilization 49.7%, SLVT 11.8%) and its five bad inputs, the scan shift
simulation through all nine chains of the final netlist (2,750 or 2,751
flops on core_clk, 276 on ring_clk), the four-state reset run and its bad
case, the hand-off views, and the abstract check (534 pins, 956 reserved
M7 tracks clear) with its bad case. The sub-makes of these checks no longer
rebuilt any stage.
