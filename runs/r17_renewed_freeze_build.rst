.. ===========================================================================
.. r17_renewed_freeze_build.rst    Clean build of the renewed freeze
.. ===========================================================================

============================================
r17: clean build of the renewed freeze
============================================

Run r17 is ``make signoff THREADS=12 RECORD=1`` from a clean checkout of
commit 032a40e (the renewed RTL freeze 0d67b98 with the flow of runs r13 to
r15), in an empty build folder. It was the first run of the global route
stage's new margins (15 ps of hold, 20% of slew, 30 ps more hold from the
scan inputs) and of the ``core_clk`` pin on M5. The session ended in the
detailed route's second pass, so the run reached no final database, GDS or
sign-off. The router's first pass took 67.5 minutes at 12 threads (7 h 50
min of processor time, 35.0 GB at its peak). The detailed routes of the
frozen netlist (r12, r13) were not timed by pass at 8 threads, so the gain
from 12 threads is not known.

Stages
======

Each stage's time and its largest process are given in the following
table. Times are the stages' own reports or the log times, at 12 threads,
with up to three smaller jobs beside the run. Memory is the resident size
of the largest process, sampled every 30 s.

=======================  ==========  ==========  ======================================
Stage                    Time        Memory      Result
=======================  ==========  ==========  ======================================
Synthesis                5 min       1.2 GB      128,919 logic cells, 24,745 flip-flops
Floorplan, scan, grid    1 min       0.6 GB      \-
Global placement         4.2 min     2.2 GB      \-
Detailed placement       10.2 min    4.2 GB      53.8%, setup -9.3 ps
Clock trees and repair   45.3 min    4.3 GB      setup -20.6 ps, hold +4.7 ps
Global route and repair  169.5 min   4.9 GB      setup -20.2 ps, hold +13.9 ps
Detailed route, pass 0   67.5 min    35.0 GB     41,282 violations, pass 1 stopped
=======================  ==========  ==========  ======================================

Figures
=======

The figures at each stage are given in the following table, at SS for
setup and FF for hold.

==========================  ============  ============  ============  ============
Figure                      Placed        Clock trees   Global route  Repaired
==========================  ============  ============  ============  ============
Setup WNS                   -9.3 ps       -20.6 ps      -59.3 ps      -20.2 ps
Setup TNS                   -0.09 ns      -0.87 ns      -13.44 ns     -0.53 ns
Hold WNS                    \-            +4.7 ps       -27.2 ps      +13.9 ps
Slew pins over the limit    \-            \-            103           8
Hold buffers added          \-            3,586         \-            5,792
Overflow                    \-            \-            0             0
==========================  ============  ============  ============  ============

The ``core_clk`` tree has a mean insertion of 411 ps at SS (381 to 447 ps,
65.9 ps of skew), and every bank's SRAM clock pins lead its registers by
25.2 to 28.2 ps at SS.

Diagnosis
=========

Setup dropped 39 ps from the tree stage to the global route, as in r12 and
r13, and the repair on the global route's parasitics brought it back to
-20.2 ps in 47 minutes (1,091 buffers, 2,188 resized cells, 752 pin swaps).
The hold repair with its 15 ps margin found 5,963 endpoints and took 109
minutes for 5,792 buffers, which is most of the stage's 170 minutes and
twice the buffers of the tree stage. The margin was chosen from r13's
extraction, where hold read -5.1 ps at FF after the global route's repair
without it. It costs more than it saves: the whole flow cannot finish in
one session with a stage of nearly three hours before the detailed route.
The next run should repair hold at the global route with the tree stage's
margin and leave the rest to the post-route stage, which repaired r13's
hold with 19 buffers.

Not run
=======

The detailed route, the post-route repair, fill, GDS, the sign-off command,
the own checks on the final database and the hand-off views were not
reached. The misses in ``signoff/pending`` keep their figures from runs
r10, r13 and r15.
