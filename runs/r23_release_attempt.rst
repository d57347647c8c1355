.. ===========================================================================
.. r23_release_attempt.rst    Clean build, refused release bars, trim on registers
.. ===========================================================================

=================================================================
r23: a clean build whose sign-off did not start, and the last 0.4 ps
=================================================================

Run r23 is ``make signoff THREADS=12 RECORD=1 RELEASE=1`` from an empty
build folder in a clean worktree of commit 7bd636d, started at 23:59 and
not interrupted. Commit 7bd636d made ``RELEASE=1`` pass ``--release`` to
both levels' sign-off runs in place of the plain runs. The sign-off command
refuses that together with ``--record``, so both runs stopped at once:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Every stage to GDS, the ECO and every own check ran. The whole make ended
after 5 hours 12 minutes with status 2, for the two sign-off runs alone.
Commit 217eaf9 withdraws ``RELEASE=1``; the release bars stay in ``make
release``, after a plain ``make signoff RECORD=1`` has written the record.
The ECO of this run used the reference of commit 7bd636d (a synthesis of
the whole patched RTL), not the one of 8c8ca8e.

Stages
======

At 12 threads, times from the files' times, memory from ``time -v`` and a
sample of the machine's memory every 30 seconds.

=======================  ==========  =========================================================
Stage                    Time        Result
=======================  ==========  =========================================================
Synthesis                4.2 min     128,919 logic cells, netlist equal to r22's byte for byte
Floorplan, scan, grid    0.6 min     floorplan database equal to r22's
Global placement         2.9 min     database equal to r22's
Detailed placement       9.7 min     53.9%, setup -6.8 ps as in r22, database not equal
Clock trees and repair   27.1 min    setup -17.1 ps, hold +4.9 ps, 3,602 hold buffers
Global route and repair  46.8 min    no overflow
Detailed route           59.5 min    0 violations
Post-route repair        10.7 min    5 SRAM branch swaps; setup -21.0 to +1.2 ps, hold +5.0 ps (estimated)
Route of repaired nets   45.7 min    661 nets; one restart on DRT-1231 after 13 minutes, 0 violations
Clock branch trim        19.4 min    3 swaps; setup -5.64 to -0.42 ps, no move left that gained
Fill, final, GDS         8.9 min     setup -0.4 ps at SS, hold +2.6 ps at FF
ECO build                54 min      71 cells, 128 nets routed; its final stage read the same -0.4 ps
Own checks               \-          all pass, each bad input rejected
=======================  ==========  =========================================================

GDS came 3 hours 58 minutes after the start. The largest process reached
37.9 GB (39,754,832 kB).

The run repeats r22's inputs, and synthesis, floorplan and global placement
gave the same databases, but from detailed placement on they differ at 12
threads, with the same reported figures at placement. The routes that
followed are not r22's, and the trim started from -5.64 ps where r22's
started from -5.67 ps. The flow therefore does not repeat bit for bit from
detailed placement on, and its margin at the end varies from run to run.

The last 0.4 ps
===============

The trim stopped after three clock branch swaps on bank 2's write-back
loop:

::

   Startpoint: g_bank[2].u_bank.writeback_word[27]$_SDFF_PP0_
   Endpoint: g_bank[2].u_bank.writeback_word[32]$_SDFF_PP0_
     69.0  483.4 v g_bank[2].u_bank.writeback_word[27]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    -23.7 1246.3   library setup time
                     -0.4   slack (VIOLATED)

Every data cell of the path was SLVT, and both registers LVT. Commit
90a028c lets the trim move the failing paths' own registers and data cells
to the next faster threshold voltage as well, under the same guards (hold,
SRAM leads, and the check that a trial and its undoing restore the
timing). Run on r23's rerouted database at 4 threads, the stage then took
setup to the target:

=====  ===================================================  =====================  ==========  =========
Round  Cell                                                 Master                 Setup (ps)  Hold (ps)
=====  ===================================================  =====================  ==========  =========
0      \-                                                   \-                     -5.64       2.57
1      ``clkbuf_3_3_0_g_bank[0].u_bank.data_clock``         BUFx12_ASAP7_75t_SL    -3.31       2.57
2      ``clkbuf_leaf_175_g_bank[2].u_bank.data_clock``      BUFx8_ASAP7_75t_SL     -2.86       2.57
3      ``clkbuf_leaf_190_core_clk_regs``                    BUFx8_ASAP7_75t_SL     -0.42       2.57
4      ``g_bank[2].u_bank.writeback_word[32]``              SDFHx1_ASAP7_75t_SL    0.85        2.57
5      ``clkbuf_leaf_191_g_bank[0].u_bank.data_clock``      BUFx8_ASAP7_75t_SL     1.04        2.57
6      ``clkbuf_3_1_0_g_bank[2].u_bank.data_clock``         BUFx12_ASAP7_75t_SL    1.71        2.57
7      ``g_bank[2].u_bank.writeback_word[28]``              SDFHx1_ASAP7_75t_SL    2.35        2.57
=====  ===================================================  =====================  ==========  =========

The SRAM leads stayed at 26.2 to 28.4 ps, and the stage took 28 minutes
for 262 trials. Its database was placed in r23's build as the trim result
of commit 90a028c, and the final stage of that commit read setup +2.3 ps at
SS and hold +2.6 ps at FF. The frozen level's sign-off run on that
database (run r23t, ``signoff run signoff/purchase_rrt.toml -j 12`` without
``--record``, 77 minutes beside the own checks) ended:

::

   FAIL  rtl          6 of 7 items passed, 975 s
           fail random: 6 differences from the RTL in 64 random runs of 20000 cycles: hole_data[0] in cycle 0, ...
   SIGNOFF FAIL purchase_rrt (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +2.35 ps at SS, hold +2.6 ps at FF, +7.7 ps at TT and +12.8 ps at SS,
IR 1.63% at 282.9 mW, utilization 55.9%, and routing, DRC, LVS, clocks,
equivalence and the gate-level bench passed. The ``rtl`` failure is the
tool's cycle-0 comparison of r20 and r21 (pending row ``purchase_rrt:rtl``,
restored after this run): run again alone at patience 2 it gave the same
six differences in 504 s. The own checks passed on the same database: the
layout check (20 passed, utilization open at 55.9%, SLVT 12.2%), the scan
shift simulation through all nine chains with the two SLVT registers, the
four-state runs, the abstract checks and the SRAM leads. The ECO was not
built again on it.

What failed or went unchecked
=============================

- Neither level's sign-off run ran in r23 (the refusal above).
- r23t is not a clean build: it reuses r23's stages up to the reroute and
  places the trim result of a trial run at 4 threads.
- The ECO of r23 starts from the database that misses by 0.4 ps, and was
  not signed off.
