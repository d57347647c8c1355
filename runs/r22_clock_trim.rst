.. ===========================================================================
.. r22_clock_trim.rst    Clock branch trim after the reroute
.. ===========================================================================

=====================================================
r22: the last setup misses mended on the clock branches
=====================================================

Run r22 is ``make signoff THREADS=12 RECORD=1`` from an empty build folder
in a clean worktree. It started on commit 321a8d6 at 16:37 and was stopped
six minutes into its detailed route, at 18:25, to go on from commit
86eb3cb, which adds the clock branch trim as a stage after the reroute
(``flow/clock_trim.tcl``, ``make trim``); the detailed route then ran again
from its start. Before the trim stage began, the worktree moved to commit
0683925, which changes only the trim's script. Every stage is redone on a
change of its inputs' content, and the inputs of the stages before the trim
are the same in all three commits. Later commits up to 207aac4 changed
only the pending list (below), so the figures belong to commit 207aac4. Short trials at two to four threads ran beside the stages before
the final stage (the rtl check on the detailed placement database, and the
trim on the clock tree and routed databases), and the CI run of 0683925
beside the final stage.

Stages
======

At 12 threads; times from the files' times and the stages' reports, memory
from the stages' reports.

=======================  ==========  ==========  ===================================================
Stage                    Time        Memory      Result
=======================  ==========  ==========  ===================================================
Synthesis                4.8 min     \-          128,919 logic cells, as in r21
Floorplan, scan, grid    0.5 min     \-          \-
Global placement         2.8 min     \-          \-
Detailed placement       10.1 min    \-          53.9%
Clock trees and repair   30.0 min    \-          setup -17.1 ps, hold +4.9 ps, 3,598 hold buffers
Global route and repair  52.3 min    \-          no overflow
Detailed route           61.6 min    37.7 GB     0 violations (run again from its start)
Post-route repair        11.1 min    6.8 GB      14 SRAM branch swaps; setup -1.0 ps, hold +5.0 ps (estimated)
Route of repaired nets   33.4 min    37.0 GB     1,845 open nets, 0 violations, no restart
Clock branch trim        20.9 min    \-          7 swaps; setup -5.67 to +2.37 ps, hold +2.00 ps
Fill, final, GDS         8.6 min     \-          setup +2.4 ps at SS, hold +1.9 ps at FF
=======================  ==========  ==========  ===================================================

The clock tree and global route stages ran slower than in r21 (26.2 and
40.6 minutes) beside the trials. From the start to the frozen GDS took
4 hours 4 minutes, six minutes of it in the stopped detailed route. The
ECO build took 45 minutes, and the two sign-off runs beside the own checks
about 95 minutes; the whole make ended 6 hours 49 minutes after its start,
with status 2 for the ECO level's verdict alone (``signoff: not passed:
signoff verdict eco``). The largest process reached 37.7 GB (39,494,204
kB as ``time -v`` reports it).

Post-route repair
=================

The detailed route came out differently from r21's: setup -11.1 ps before
repair (r21: -21.0 ps) and the SRAM leads 0.4 to 35.9 ps, which the trim
brought to 27.0 to 28.2 ps with 14 swaps. The repair's estimate then read
setup -1.0 ps and hold +5.0 ps, and the extraction after the reroute read
setup -5.67 ps and hold +2.00 ps.

Clock branch trim
=================

``reports/clock_trim.rpt`` of the run:

.. code-block:: text

   round cell                                           master                setup_ps   tns_ps  hold_ps tried
   0     -                                              -                       -5.67    -24.8     2.00     -
   1     clkbuf_3_3_0_g_bank[0].u_bank.data_clock       BUFx12_ASAP7_75t_SL     -5.39    -19.2     2.00    37
   2     clkbuf_leaf_23_g_bank[2].u_bank.data_clock     BUFx8_ASAP7_75t_SL      -3.15    -11.9     2.00    36
   3     clkbuf_leaf_190_core_clk_regs                  BUFx8_ASAP7_75t_SL      -1.63     -1.6     2.00    38
   4     clkbuf_3_1_0_g_bank[2].u_bank.data_clock       BUFx12_ASAP7_75t_SL      0.56      0.0     2.00    31
   5     clkbuf_leaf_22_g_bank[2].u_bank.data_clock     BUFx8_ASAP7_75t_SL       0.84      0.0     2.00    10
   6     clkbuf_leaf_208_g_bank[0].u_bank.data_clock    BUFx8_ASAP7_75t_SL       1.69      0.0     2.00     7
   7     clkbuf_leaf_175_g_bank[2].u_bank.data_clock    BUFx8_ASAP7_75t_SL       2.37      0.0     2.00     2

   stop                     setup at target
   moves_tried              161
   refused_for_leads        0
   leads_before             28.1 26.1 28.2 27.6 28.7 27.0 27.9 29.3
   leads_after              27.2 26.1 27.8 27.6 28.7 27.0 27.9 29.3

Every move sped up a launch branch (LVT to SLVT); round 1 took the branch
of bank 0's W3 loop that r21 named. The worst hold slack stayed at the
floor that the trim holds it to (its own value, 2.00 ps, being below the
5 ps margin). The final stage's extraction of the same wires read setup
+2.4 ps at SS and hold +1.9 ps at FF.

Two trials before the stage, on databases of this run:

* on the clock tree database with no parasitics, four swaps took setup
  from +46.9 to +47.9 ps, and every undo gave back the same timing; with
  the placement estimate loaded, a swap and its undo did not (-59.8 ps
  before, -66.6 ps after), which is why the stage reads the SPEF alone;
* on the routed database before the post-route repair, with its SPEF,
  three swaps took setup from -11.1 to -6.5 ps, at about three minutes a
  round.

Sign-off, frozen level
======================

The pending rows of the frozen level's and the ECO's slack checks were
removed before the sign-off runs began (commits 3634ad4, a010f8b), on the
final stages' own timing; the rtl check's row was removed during the run
once that check had passed (commit 207aac4), and the run, which had read
the row at its start, noted that nothing failed under it. The stages are
those of 0683925.

.. code-block:: text

   SIGNOFF PASS purchase_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack   setup/func/SS +0.002369 ns, g_bank[0].u_bank.writeback_word[30] to writeback_word[26]
                 hold/func/FF +0.001912 ns, fabric_time[7] to u_lane_input0.entry_arrival[39]
                 hold/func/TT +0.007686 ns, hold/func/SS +0.014615 ns
   PASS  rtl     7 of 7 items passed; random: 0 differences in 64 random runs of 20000 cycles
                 note: not a full proof: 776 of 78076 compare points rest on 20000 random cycles
                 note: nothing fails under the pending row purchase_rrt:rtl in signoff 1.6d
   PASS  ir      VDD 1.6283 %, VSS 1.5121 % at 282.93 mW
   figures: clock_latency_ns 0.3869, clock_skew_ns 0.0689, cell_area_um2 22285, utilisation_pct 56.0

The rtl check, run alone with signoff 1.6d on this run's detailed placement
database beside the stages, still gave the six cycle-0 differences on
``hole_data[5:0]`` of r20 and r21; on the final database it passed. The own
checks passed: layout check on the final database (20 passed, the
utilization band open at 56.0%), scan shift through all nine chains, the
four-state runs, the abstract check and ``make sram_leads`` (26.1 to 29.3
ps), each with its bad input rejected.

Sign-off, ECO level
===================

.. code-block:: text

   SIGNOFF OPEN purchase_rrt_eco (not signed off): 27 passed; open: equiv, goals;
   not applicable: antenna, rebuilt, levels, faults, record
   OPEN  equiv   506 of 24749 registers' next states are undecided: g_bank[0].u_bank.read_context[0], ...
   FAIL  goals   eco_utilization_pct 55.432 (at most 51), listed
   PASS  slack   setup/func/SS +0.002524 ns, hold/func/FF +0.001424 ns

The ECO added 71 cells, moved no frozen cell, and routed its 128 nets and
one more opened for pin access (one restart on ``DRT-1231``) with no
violation in 32 minutes at 37.6 GB. Both sign-off runs ran side by side
at six checks at a time each, beside the own checks, and took about 95
minutes; no run was stopped for memory.

``runs/signoff.csv`` holds both levels' figures from this run.
