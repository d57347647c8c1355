.. ===========================================================================
.. r24_sram_corners.rst    New layout with SRAM corner factors and two mends
.. ===========================================================================

=====================================================================
r24: the bank and bridge mends, and SRAM timing scaled to SS and FF
=====================================================================

Run r24 built a new layout for three changes to the frozen design:

* the bank's taken flag of an armed injection is now also set by a packet
  that takes the mask in the cycle of the control write (commit 5255fc4),
  so one arm flips exactly one state write;
* a core reset keeps the register bridge's acknowledge while the request is
  still high (same commit), so the held response word is never loaded
  again while the ring side can capture it;
* the SRAM macro's typical view is scaled at SS and FF by the spread of the
  kit's own cells (commit fd14c34, plan section 9), where the constraints
  had derated it by 10% at every corner.

The stages to GDS ran as ``make gds THREADS=12`` from an empty build
folder in a clean worktree of commit fd14c34, started at 14:35 and not
interrupted. ``make signoff THREADS=12 RECORD=1`` then ran in the same
folder at commit ec18f43, whose RTL, constraints, flow scripts and
``design.json`` equal those of fd14c34. The stages' content stamps
therefore matched, no stage ran again, and the make went on with the ECO
and the sign-off runs. The commits between change tests, documents, the
reference model and the ECO's specification patch.

Stages
======

At 12 threads, times from the files' times and the stages' reports, memory
from ``time -v`` and a sample of the machine's memory every minute.

=======================  ==========  =========================================================
Stage                    Time        Result
=======================  ==========  =========================================================
Synthesis                5.5 min     128,236 logic cells (128,919 in r23)
Floorplan, scan, grid    0.7 min     \-
Global placement         3.2 min     \-
Detailed placement       10.0 min    53.7%, setup -11.0 ps (r23: 53.9%, -6.8 ps)
Clock trees and repair   27.6 min    setup -23.5 ps, hold +4.8 ps, 3,655 hold buffers
Global route and repair  48.9 min    no overflow; setup -58.5 to -39.8 ps, hold -39.7 to +4.1 ps
Detailed route           82.2 min    0 violations
Post-route repair        14.3 min    10 SRAM branch swaps; setup -20.0 to -16.5 ps, hold +5.0 ps (estimated)
Route of repaired nets   34 min      504 nets, 0 violations, no restart
Clock branch trim        5.1 min     4 swaps; setup -19.56 to +1.03 ps, hold +2.91 ps
Fill, final, GDS         9.3 min     setup +1.0 ps at SS, hold +2.9 ps at FF
=======================  ==========  =========================================================

GDS came 4 hours 4 minutes after the start. The largest process reached
38.9 GB (40,837,836 kB, the detailed route).

The worst paths from the clock tree on ran from bank 1's W1 stop register
to its W0 position register, through 21 levels that were all SLVT at the
global route. The trim moved four of bank 1's data clock branch cells, two
to RVT on the capturing side and two to SLVT, and took the design from
-19.56 to +1.03 ps with hold unchanged:

.. code-block:: text

   round cell                                              master               setup_ps
   0     -                                                 -                      -19.56
   1     clkbuf_5_17__f_g_bank\[1\].u_bank.data_clock      BUFx16f_ASAP7_75t_R    -11.76
   2     clkbuf_5_19__f_g_bank\[1\].u_bank.data_clock      BUFx16f_ASAP7_75t_SL    -6.55
   3     clkbuf_leaf_95_g_bank\[1\].u_bank.data_clock      BUFx8_ASAP7_75t_R       -1.99
   4     clkbuf_3_4_0_g_bank\[1\].u_bank.data_clock        BUFx12_ASAP7_75t_SL      1.03

SRAM paths at SS and FF
=======================

The factors of plan section 9 lengthen the macro's 218 ps read to 349 ps at
SS, where r23 timed 240 ps, and raise its 50 ps setup and hold checks to
80 ps. At global placement with ideal clocks the context read of bank 6
missed by 9.5 ps at SS, and after the placement's repair the worst read
missed by 5.1 ps (bank 7). The SRAM clock leads of 25 to 30 ps, which the
clock tree stage sets, turned that into slack.

``make sram_paths`` gives the worst macro paths on the final database and
its extraction, each corner in a session of its own with that corner's
factors (commit efffa0a, run by hand on this database with the script of
that commit). Every figure of the table rests on the scaled typical view
and is an estimate.

=====================================  ===========  ===========
Path                                   SS (ps)      FF (ps)
=====================================  ===========  ===========
Macro read to register, setup          +11.0        +351.8
Macro read to register, hold           +127.0       +81.2
Register to macro input, setup         +246.5       +496.9
Register to macro input, hold          +14.6        +3.2
=====================================  ===========  ===========

The worst read at SS is bank 6's context macro into ``read_context[24]``.
The worst hold into a macro at FF is 3.2 ps, against the 50 ps check that
FF keeps.

Sign-off
========

The ECO took 59 minutes (71 cells added, none of the frozen cells moved).
The two sign-off runs then ran side by side at six checks each, beside the
own checks and the views, and ended about 88 minutes later. The whole make ended
with status 1, for the two items below.

.. code-block:: text

   SIGNOFF PASS purchase_rrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN purchase_rrt_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
Figure                             Frozen design       ECO
=================================  ==================  ==================
Setup at SS, ``func``              +1.03 ps            +1.02 ps
Setup at TT and FF                 +102.1, +148.8 ps   +101.8, +148.5 ps
Hold at FF, TT and SS              +2.9, +7.1, +11.3   +3.2, +7.6, +11.4
Timed endpoints                    103,389             103,429
IR drop (VDD and VSS)              1.86% at 282.7 mW   1.86% at 282.7 mW
Utilization                        55.7%               55.2% (goal figure)
Cell area                          22,152 um2          22,158 um2
``core_clk`` latency and skew      386.9 ps, 53.2 ps   386.8 ps, 53.1 ps
=================================  ==================  ==================

The ``rtl`` check passed on both levels, with 565 and 568 of about 78,000
compare points left to the random runs, and noted that nothing fails under
the pending row ``purchase_rrt:rtl``, which was removed. ``equiv`` proved
the ECO against its reference of commit 8c8ca8e in the first whole run that
used it. The ECO's one open item is the utilization goal (55.2% against
51%).

Own checks
==========

Every own check passed on the frozen and the ECO database, and each
rejected its bad input, except one: ``make sram_leads`` read bank 5's SRAM
clock lead as 24.96 ps at SS, 0.04 ps under the plan's band of 25 to 30 ps.

.. code-block:: text

   bank  registers_ps sram_ps      lead_ps    pins
   4     380.5        354.2        26.3       6
   5     378.3        353.3        25.0       6 outside 25 to 30 ps
   sram_leads: FAIL 1 of 8 banks outside 25 to 30 ps at SS

The post-route repair had trimmed that lead from 21.0 to 26.9 ps on its
estimate of the repaired nets' wires, and after their route the clock trim
read it as 25.0 ps before and after its moves. No stage after the route of
the repaired nets trims the leads, so the miss stands in the pending list
as ``sram_leads``. The layout check passed 20 rules with utilization open
(55.7%, SLVT 11.8%), and the scan shift simulation passed through all nine
chains.

What was not run
================

* The release bars (``make release``), which need this record to have
  landed first.
* ``make sram_paths`` as part of ``make signoff``: it is a report, run by
  hand on this build.
