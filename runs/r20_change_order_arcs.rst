.. ===========================================================================
.. r20_change_order_arcs.rst    Frozen flow with the change order's arcs live
.. ===========================================================================

=========================================================
r20: the frozen flow with the change order's arcs timed
=========================================================

Run r20 is ``make signoff THREADS=12 RECORD=1`` from an empty build folder.
It started on commit d47f862, whose repair steps time the outputs of the
change order's 121 tie cells as logic don't-cares (review row E1), and
whose pending list no longer holds the ``slack`` and ``electrical`` rows.
The post-route repair stopped twice with ``GRT-0703`` (below). The make
was restarted from that stage on commit 8d4a3c5 and again on ab03ea2, and
every stage before it kept its result, since its inputs were unchanged.
Between those commits only the post-route repair script changed, apart
from the ECO script (commit 1503d5a, a load cloned onto a tie net) and the
SRAM lead check (commit c7ed9b3), which came in before their steps ran.
The figures below therefore belong to commit ab03ea2. The CI run of
commit d47f862 ran beside the first 12 minutes, and short trials at two or
three threads beside the later stages.

Stages
======

The stages' times and memory are given in the following table, at 12
threads. Times come from the stages' reports and the files' times, and
memory from the stages' reports.

=======================  ==========  ==========  ===================================================
Stage                    Time        Memory      Result
=======================  ==========  ==========  ===================================================
Synthesis                5.0 min     \-          128,919 logic cells, 24,745 flip-flops (CI beside)
Floorplan, scan, grid    0.5 min     \-          \-
Global placement         3.1 min     \-          121 tie loads of the change order marked
Detailed placement       7.7 min     \-          53.9%, setup -6.8 ps, one tied stage buffered
Clock trees and repair   24.8 min    \-          setup -17.1 ps, hold +4.9 ps, 3,602 hold buffers
Global route and repair  41.8 min    \-          setup -35.7 ps, hold +4.9 ps, no overflow
Detailed route           56.3 min    36.1 GB     5 passes, 0 violations
Extraction               0.9 min     \-          \-
Post-route repair        8.3 min     6.5 GB      setup -8.9 ps, hold +5.0 ps (estimated)
Route of repaired nets   48.3 min    37.1 GB     1,526 open nets; one ``DRT-1231`` restart
Fill, final, GDS, shift  10.0 min    \-          setup -7.2 ps at SS, hold -9.5 ps at FF
=======================  ==========  ==========  ===================================================

From the empty folder to the GDS took 3 hours 56 minutes, of which about
30 minutes went to the two stopped repair attempts and their fixes, and 15
to the stopped first route of the repaired nets. Every figure before the
final stage is timed with the change order's ties as variables; the final
stage and sign-off time the frozen design as built.

The change order's ties
=======================

Global placement reads the loads of the tie cells that synthesis named
``u_threshold_tie``, ``u_threshold_access_tie`` and ``u_path_tie`` before it
gives every load a tie of its own, marks each new tie with a property, and
every later repair step sets those 121 outputs as logic don't-cares. On
r19's placed database this turned setup from -9.3 ps to -16.4 ps, and one
repair reached +0.2 ps. In r20 the placed design read -6.8 ps with the arcs
live. The global route's repair reached -32.9 ps (worst into the hole
detector's ``report_later``), and the extraction read -21.0 ps.

The post-route repair
=====================

The post-route stage first swapped 169 cells to a faster threshold
voltage, which left -10.0 ps, and then stopped in the full setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: repair.tcl, 445 GRT-0703

The first restart ran ``repair_design`` only where pins are over their
limits (none were; it had buffered two nets within its margins) and
stopped in the same place. The global router raises this error when it
merges the routes of two nets and finds no route segment ending at the
point of the join, which a buffer removal asks of it, and buffer removal
is the resizer's first move. The setup repair of the routed design now
removes no buffer, and should the router stop it all the same, the stage
goes on from the swaps and names the error in its report. With that, the
repair reached -8.9 ps with 38 buffers, 67 cells sized or swapped and 62
pin swaps, short of its 10 ps margin, and mended hold with 132 buffers.

The route of the 1,526 opened nets stopped once on ``DRT-1231`` at the scan
enable pin of ``g_bank[6].u_bank.u_window.w2_state[168]``, after 12
minutes, and ran again with that net opened too: one incremental pass left
2,215 violations, the passes over clips 817, 2 and none, in 32.7 minutes.

Final timing
============

The final stage's extraction reads the following at SS and FF, with both
corners loaded in one session.

.. code-block:: text

   setup_wns_ss   -7.2 ps   (TNS -19.9 ps)
   hold_wns_ff    -9.5 ps   (TNS -167.6 ps)
   g_bank[0].u_bank.writeback_word[32]$_SDFF_PP0_/D    -7.18 (VIOLATED)
   u_steering.send_packet[66]$_DFF_P_/D                -3.27 (VIOLATED)
   u_lane_input0.entry_arrival[12]$_DFFE_PP_/D (hold)  -9.51 (VIOLATED)

The setup miss is bank 0's W3 loop again, with the change order's arcs no
longer the cause: the ECO reads the same path (below). The hold misses are
all from the ``fabric_time`` inputs into lane 0's arrival register. The
data path is the same as in the repair stage, where it met hold by 3 ps,
but the input delay's reference arrival at FF is 228.6 ps here against
241.4 ps there (next section).

Sign-off
========

The frozen level's whole ``signoff`` run took 77 minutes, beside the ECO
level's, and ended as follows.

.. code-block:: text

   SIGNOFF FAIL purchase_rrt (not signed off): 26 passed; failed: rtl, slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` passed with no pin over a limit (worst slew 298.8 ps against
320 ps), where r19 had eight slew misses behind the tied threshold.
Routing, DRC (0 judged markers in 114 of 570 windows), LVS, clocks (port
skew 31.6 ps against 44.4 ps at SS), crossings, equivalence, the gate-level
bench, coverage (100% lines, 99.6% branches), mutants (30 of 30, 19 of 20)
and IR (1.63% on VDD, 1.50% on VSS at 282.9 mW) passed. The two failed
checks read as follows.

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.007179 ns, g_bank[0].u_bank.u_window.w2_from_ahead[4]$_DFF_P_/QN
                to g_bank[0].u_bank.writeback_word[32]$_SDFF_PP0_/D; 8 of 51429 endpoints miss, by 0.01987 ns in all
                fail hold/func/FF: -0.009427 ns, fabric_time[12] to u_lane_input0.entry_arrival[12]$_DFFE_PP_/D;
                46 of 51427 endpoints miss, by 0.164 ns in all
                fail hold/func/TT: -0.001451 ns, the same path; 2 endpoints miss
   FAIL  rtl    fail random: 6 differences from the RTL in 64 random runs of 20000 cycles:
                hole_data[0] in cycle 0, ... hole_data[5]
                (outputs: 263 of 263 proved equal to the RTL)

The sign-off run, one corner at a time, reads the hold misses as the final
stage did. The post-route repair had read its constraints before its parasitics, so the
port budgets chose their reference register on placement estimates. On
the repaired database the inputs' reference arrival at FF is 241.4 ps
read that way and 227.3 ps with the constraints read after the extracted
parasitics, which gives sign-off's figure. The repair and the ECO now read
the constraints after the parasitics (commits dca52c2, 044d294).

Both were tried on r20's databases after the run, at 6 and 4 threads,
without a route. The repair stage on r20's routed database then read hold
-8.3 ps before its repair (against -2.2 ps in the run) and ended with the
following estimates, with 208 threshold voltage swaps, 43 hold swaps and
143 hold buffers; the route of its 1,578 opened nets and the final
extraction did not run. The ECO's edit on r20's final database read hold
-9.5 ps, the final stage's figure, where the run's edit had read +2.2 ps.

.. code-block:: text

   figure          before      repaired
   setup_wns       -21.0 ps    +1.2 ps    (change order's arcs live)
   hold_wns        -8.3 ps     +5.0 ps

The ``rtl`` check proved every output equal to the RTL, and ``equiv``
proved the final netlist equal to the synthesized one, which is the same
file as r19's, where ``rtl`` passed. The differences lie in the first cycle
on the report path bits, whose register has no reset. The check run again
alone (``--only rtl``, 4 cores) repeated them; the cause is not yet found.

The own checks passed on the final database: the layout check (20 rules,
utilization 55.9% open as pending) and its six bad inputs, scan shift
through all nine chains and its short-chain case, the four-state run and
its unreset case, the views and the abstract check with its covered-track
case. The new SRAM lead check failed, as follows. Its bad input in the
make run moved bank 0, which was outside the band already, so the bad
case was made to move the first bank inside it (commit ddf6b6b), and run
on r20's database it moved bank 1 to 411.2 ps and was rejected.

.. code-block:: text

   bank  registers_ps sram_ps      lead_ps    pins
   0     397.0        360.5        36.6       6 outside 25 to 30 ps
   1     372.9        344.9        28.0       6
   2     388.3        359.5        28.8       6
   3     381.1        354.6        26.5       6
   4     385.6        357.6        28.0       6
   5     367.8        353.1        14.7       6 outside 25 to 30 ps
   6     389.8        365.6        24.1       6 outside 25 to 30 ps
   7     367.2        339.2        28.0       6

The tree stage had measured 24.5 to 27.8 ps on its estimates; r19's final
database reads 16.8 to 42.0 ps by the same check, so the leads drift by up
to 14 ps after the tree stage, and no later stage trims them.

Change order
============

The ECO level ran after the frozen GDS, alone, and its sign-off run then
ran beside the frozen one. Its edit added 71 cells and moved no frozen
cell. The frozen design's own BUFx6f behind the tied threshold stage left
it nothing to buffer, and setup repair found nothing to swap, since the
edit did not make the worst path worse.

==================  ==========  ==========  ==========
Figure              Frozen      Edited      Swapped
==================  ==========  ==========  ==========
Setup WNS at SS     -7.2 ps     -7.2 ps     -7.2 ps
Setup TNS           -19.9 ps    -19.9 ps    -19.9 ps
Hold WNS at FF      +2.2 ps     +2.2 ps     +2.2 ps
Slew pins           0           0           0
==================  ==========  ==========  ==========

The route of its 128 opened nets took 30.8 minutes at 37.3 GB: one
incremental pass left 940 violations, the passes over clips 370, 13 and
none. The final extraction read setup -7.2 ps at SS (TNS -19.6 ps), the
frozen design's own path, and hold -8.9 ps at FF on the same lane 0
inputs. On r19's database, where the frozen flow had timed the compares
against tie constants, the same ECO read -19.0 ps in bank 2's W3 loop.
The ECO's edit, route, fill and GDS took 56 minutes.

The ECO's first sign-off run stopped ``power`` and ``ir`` with an error,
because its configuration named the workload run ``test=workload`` where
the patched bench's runs carry their vectors as ``+cases`` (``test=workload,
cases=cases``). It was stopped and run again by hand with the corrected
configuration (commit 17167cc), beside make's remaining ECO steps, and
ended as follows in 77 minutes.

.. code-block:: text

   SIGNOFF FAIL purchase_rrt_eco (not signed off): 25 passed; failed: gatesim,
   equiv, slack; open: goals; not applicable: antenna, rebuilt, levels,
   faults, record

``frozen`` passed (no frozen cell, pin or macro changed, and the supply
layers kept), as did ``rtl``, which proves the ECO netlist against the
patched RTL with random runs where the proof is incomplete, ``structure``
with the constant-output allowance of the report's bits 6:0 gone, the
bench's 16 items, coverage, mutants, IR and the clock checks. ``slack``
failed on the frozen design's own paths (setup -7.24 ps, hold -9.68 ps).
``equiv`` left 505 registers of the SEC-DED read path undecided at patience
2, where the frozen level proves all against its own synthesis. The goal on
utilization stands open at 55.4%. ``gatesim`` failed in one run, a hole
report's path bits from one random start on the final netlist:

.. code-block:: text

   fail final/test=holes,cases=cases: fails from seed2: ... hole report 0:
   expected flow 0 seq 000064 later 3 path 0, seen flow 0 seq 000064 later 3 path 40

During that run, make's ECO steps that followed the stopped first run
(``eco_model``, ``eco_views``) removed and wrote again the patched sources
that the bench reads. The first sign-off run, with nothing beside it, had
passed ``gatesim`` 24 of 24, and ``--only gatesim`` run again alone on the
same database passed 24 of 24.

make's own ECO steps passed: ``compare_frozen`` (die, 534 pins and 24
macros) and its moved-pin case, the patched model tests (64) and their
wrong expectations, the ECO's views and abstract check (956 reserved tracks
clear), its layout check (chain 5 of 3,062 flip-flops) and the scan shift
simulation through all nine chains of the ECO database.
