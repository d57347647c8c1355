.. ===========================================================================
.. r21_sram_trim_after_route.rst    SRAM leads trimmed after routing
.. ===========================================================================

===============================================================
r21: constraints after parasitics, SRAM leads trimmed after route
===============================================================

Run r21 is ``make signoff THREADS=12 RECORD=1`` from an empty build folder
in a clean worktree. It started on commit 84f0842, whose post-route repair
and ECO script read the constraints after the extracted parasitics. Before
the post-route repair began, the worktree moved to commit 25a2759, which
changes only that stage (``flow/repair.tcl``, the new ``flow/sram_trim.tcl``
and the stage's line in the Makefile), so every earlier stage is the same
as a run of 25a2759 from the start (the stages are redone on a change of
their inputs' content). The figures below belong to commit 25a2759. Short
trials at two or three threads ran beside the stages before the detailed
route.

Stages
======

At 12 threads; times from the files' times and the stages' reports, memory
from the stages' reports.

=======================  ==========  ==========  ===================================================
Stage                    Time        Memory      Result
=======================  ==========  ==========  ===================================================
Synthesis                3.8 min     \-          128,919 logic cells (the same netlist as r20)
Floorplan, scan, grid    0.4 min     \-          \-
Global placement         2.2 min     \-          121 tie loads of the change order marked
Detailed placement       7.9 min     \-          53.9%
Clock trees and repair   26.2 min    \-          setup -17.1 ps, hold +4.9 ps, 3,602 hold buffers
Global route and repair  40.6 min    \-          no overflow
Detailed route           57.1 min    36.1 GB     0 violations
Post-route repair        10.8 min    6.8 GB      5 SRAM branch swaps; setup +1.2 ps, hold +5.0 ps (estimated)
Route of repaired nets   43.5 min    37.3 GB     1,561 open nets; one ``DRT-1231`` restart
Fill, final, GDS         7.2 min     \-          setup -5.6 ps at SS, hold +2.6 ps at FF
ECO build                51 min      37.4 GB     71 cells, no frozen cell moved, 128 nets, 0 violations
Sign-off runs            77 min      \-          frozen level OPEN; the ECO level's run killed (below)
=======================  ==========  ==========  ===================================================

From the empty folder to the frozen GDS took 3 hours 20 minutes, and the
whole make 5 hours 22 minutes. The stages up to the detailed route gave the
same figures as r20's, as they should on the same inputs.

Post-route repair
=================

The repair reads the constraints after the extracted parasitics (commits
dca52c2, 044d294) and first trims the SRAM clock leads (commit 25a2759):

.. code-block:: text

   bank  registers_ps lead_before lead_after swaps  cells
   0     394.5        35.2       27.6       2      sram_clock_leaf_0_1:R sram_clock_leaf_0_2:R
   5     366.6        14.6       26.6       2      sram_clock_driver_5:SL sram_clock_delay_5_2:SL
   6     388.6        24.1       26.7       1      sram_clock_leaf_6_2:SL
   (banks 1 to 4 and 7 within 26.4 to 28.7 ps, not changed)

   figure          before    trimmed   repaired
   setup_wns      -21.0 ps  -21.0 ps    1.2 ps
   hold_wns        -8.3 ps   -8.3 ps    5.0 ps
   cells_swapped 210, hold_swaps 40, cells_changed 289, nets_rerouted 661

A cell that changed only its threshold voltage no longer opens its nets,
as the kit's flavors of a cell differ only in their implant layers; the
route step still found 1,561 nets without wires (the opened nets and those
of the new buffers). The route stopped once on ``DRT-1231`` at the scan
enable pin of ``g_bank[6].u_bank.u_window.w2_state[168]``, as in r20, and
ran again with that net opened (29.8 minutes for the second attempt).

Sign-off, frozen level
======================

.. code-block:: text

   SIGNOFF OPEN purchase_rrt (not signed off): 26 passed; open: rtl, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  slack  fail setup/func/SS: -0.005637 ns, g_bank[0].u_bank.u_window.w2_from_ahead[4]$_DFF_P_/QN
                to g_bank[0].u_bank.writeback_word[32]$_SDFF_PP0_/D; 9 of 51429 endpoints miss, by 0.02001 ns in all
   OPEN  rtl    fail random: 6 differences from the RTL in 64 random runs of 20000 cycles:
                hole_data[0] in cycle 0, ... (the same as r20)

Hold passes at every corner (+2.6 ps at FF, +7.7 ps at TT, +12.8 ps at SS),
where r20 missed by 9.4 ps at FF: the repair's reference register for the
port budgets is now the one that sign-off uses. Setup misses by 5.6 ps at
SS in bank 0's W3 loop, which the repair's estimate put at +1.2 ps: the
launch register's clock arrives 59.6 ps after the capture register's, less
45.5 ps of common path, through two branches of bank 0's gated tree. The
own checks pass, among them ``make sram_leads`` (final leads 26.2 to 28.8
ps at SS, where r20 read 14.7 to 36.6 ps). IR is 1.63% on VDD at 282.9 mW.

The rtl check
=============

The six cycle-0 differences are on the report register's path field, which
the RTL leaves without a reset (X until the first report). Run alone on
databases of r20 with the configuration's patience at 1, 3 and 8, the check
gives the same six differences on the final database and on the detailed
placement's, and passes on the database after scan stitching, whose
netlist has the same cones into these registers up to cell sizes (read
from the check's own exported netlists). It is listed as a fault of the
tool in signoff/pending; ``make four_state`` now shows that the RTL's
``hole_data[5:0]`` is unknown in every cycle before the first report, and
``make four_state_path_bad`` that a copy with a reset on that register is
rejected.

The ECO level
=============

The ECO build (51 minutes, 37.4 GB in its route) read setup -5.6 ps and hold
+2.6 ps on the frozen database, the frozen design's own figures, and added
71 cells. Its sign-off run, beside the frozen level's and the own checks,
was killed by the kernel's out-of-memory handler when the machine reached
48.2 GB (its runner held 15.4 GB), after 24 of its checks had passed and
with ``equiv`` (508 registers of the SEC-DED read path undecided) and
``slack`` (-5.55 ps, the frozen design's path) open. It was started again
alone on the same build and ended as follows. On r20's ECO
database, ``equiv`` at patience 4 still left 505 registers undecided after
42 minutes.

.. code-block:: text

   SIGNOFF OPEN purchase_rrt_eco (not signed off): 26 passed; open: equiv, slack, goals;
   not applicable: antenna, rebuilt, levels, faults, record


``runs/signoff.csv`` holds both levels' figures from this run.
