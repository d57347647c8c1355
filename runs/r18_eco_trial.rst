.. ===========================================================================
.. r18_eco_trial.rst    Trials of the change order ECO script
.. ===========================================================================

==========================================
r18: trials of the change order ECO script
==========================================

Run r18 ran the ECO script (``eco/eco.py``) on the databases that run r17
had built from the renewed freeze, because r17 had not yet reached a routed
database. The trials used a copy of the script without the extracted
parasitics, the incremental global route and the removal of fill, which a
placed or tree database does not have. Everything else ran as written: the
trace of the tie loads through the frozen synthesized netlist, the new
cells and nets, their placement with every frozen cell locked, and the
timing report of the new nets with the placement estimate. The patched RTL
was synthesized by ``make eco_synth`` (128,230 logic cells, 24,749
flip-flops).

Trials
======

The trials are listed in the following table, in order.

=====  =====================  ==============================================================
Trial  Database               Outcome
=====  =====================  ==============================================================
1      r17 scan chains        121 tie cells and their 118 loads traced, 67 cells added
2      r17 with timing        crash in ``dbITerm::disconnect``: frozen cells were set
                              dont-touch before their pins moved
3      r17 placed             2 load pins not found: setup repair had swapped like pins of
                              two majority gates, now taken from the other tie-driven pin
4      r17 placed             ``RSZ-3006``: the resizer cannot buffer a net whose loads are
                              dont-touch frozen cells, so the new drivers are sized by hand
5      r17 tree               threshold through an INVx1 at 478 ps of slew, +11.1 ps
6      r17 tree               the report matched no new net whose name held brackets, so the
                              new nets are named without them
7      r17 tree               INVx4 for the banks: -6.2 ps through a frozen INVx1 that
                              fanned the tie out, at 569 ps of slew into 45 fF
8, 9   r17 tree               a BUFx6f after each such stage: no slew miss left, the new
                              nets met, but the W3 loop of bank 2 at -82.9 ps
10     r17 tree               threshold voltage swaps alone: -60.8 ps with 884 cells
                              swapped in 26 minutes; the swapped cells' nets were marked
                              for routing (2,900), which the script no longer does
=====  =====================  ==============================================================

The W3 loop of trial 9 (``w2_previous_end`` to ``w3_run``) does not pass
through a new net. It passes through the compare gates that the tie cells
of the threshold fed, whose constants had disabled timing arcs in the
frozen design. The same path read -50.1 ps before the edits in the same
session. The frozen design was therefore timed, repaired and signed off
against a threshold of 3 that the change order replaces, and the ECO
inherits up to 33 ps of setup on paths that the frozen flow never saw. The
script now repairs setup by threshold voltage swaps alone, which change no
layout, and the frozen flow should time the threshold as a variable
(listed in the README as open).

Figures
=======

Trial 10 gave the following figures, from the placement estimate on the
tree database in a session without the tree stage's wire settings, so
every column is an estimate and reads worse than the tree stage's own
report (-20.6 ps).

========================  ==============  ==============  ==============
Figure                    Before edits    After edits     After swaps
========================  ==============  ==============  ==============
Setup WNS at SS           -50.1 ps        -82.9 ps        -60.8 ps
Setup TNS at SS           -3.32 ns        -3.67 ns        -0.86 ns
Hold WNS at FF            -46.9 ps        -46.9 ps        -46.9 ps
Slew pins over the limit  8               0               0
Cells added               \-              75              75
Frozen cells moved        \-              0               0
========================  ==============  ==============  ==============

The swaps closed most endpoints but left the W3 loop of bank 2 about
11 ps worse than before the edits. On the routed database, with the
extracted parasitics of the frozen design, the starting point is the
frozen sign-off timing instead, and whether swaps alone close the
inherited paths there is not known. Hold from the trial's start was
not repaired and did not change.

The worst setup path through a new net started at the threshold register,
with 184.7 ps of slack, and the worst hold path through one had 44.8 ps.

Not run
=======

No trial routed the ECO, extracted it or ran the sign-off command on it,
and the equivalence of its netlist with the patched RTL has not been
proved, because r17 had no final database.
