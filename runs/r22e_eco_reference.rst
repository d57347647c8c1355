.. ===========================================================================
.. r22e_eco_reference.rst    Equivalence reference of the change order
.. ===========================================================================

=============================================================
r22e: the ECO's equivalence decided against the frozen synthesis
=============================================================

In runs r19 to r22 the ECO's ``equiv`` check left about 506 registers of
the SEC-DED read path undecided (``read_context``, ``read_single_error``,
``read_double_error`` and a few ``writeback_word`` bits in every bank),
against a synthesis of the whole patched RTL with the frozen settings.
Patience 2 and 4 gave the same. The frozen level's check, which compares
the frozen netlist with the synthesis that it was built from, proves every
register.

Cause
=====

The patched RTL changes only what drives the change order's hooks, and the
generic netlist before ABC had the same cell counts as the frozen one
(51,750 AND, 32,148 MUX, 37,419 NOT, 39,730 OR and 12,786 XOR cells in the
top module). The order did not: the names that Yosys numbers diverge in the
SystemVerilog frontend (the first at index 16,391), the cells reach ABC in
another order, and the BLIF that ABC reads differed from its first
signal. ABC then mapped the SEC-DED decoders to other XOR trees, and two
differently grouped parity trees are what the check's SAT sweep could not
decide. Keeping the change order in blocks of its own, or as black boxes
read through the frontend, changed the order as well.

Fix
===

Commit 8c8ca8e puts the threshold register in a module of its own
(``rrt_hole_threshold``) and builds the reference from the frozen
synthesis (``eco/reference.py``). The 57 tie cells of the hooks give way
to the register, synthesized alone from the patched RTL with the frozen
settings, to buffers for its read-back, a tie-high cell for its write
enable, and an inverter from each sample path flip-flop's inverted output
for the report paths. The tie cells were opaque to the logic around them,
so that logic remains a synthesis of the patched RTL.

Trial
=====

On run r22's frozen final database, ``eco/eco.py`` of 8c8ca8e edited the
netlist (10 minutes at 4 threads). The edited database was judged with
``signoff run signoff/purchase_rrt_eco.toml --only`` and ``-D build`` on a
folder that names it as the ECO's database, so routing and everything
after it were not judged:

::

   registers  24749 of 24749 registers' next states proved equal to the synthesised netlist
   outputs    263 of 263 outputs proved equal to the synthesised netlist
   macros     3504 of 3504 macro inputs proved equal to the synthesised netlist
   PASS  rtl  7 of 7 items passed, 1119 s
     note: not a full proof: 568 of 81087 compare points rest on 20000 random cycles

``equiv`` took 64 s. ``lock``, ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``structure`` and ``crossings`` passed too. The
only failed item was the ECO's pending row for ``equiv``, which nothing
failed under and which commit 8c8ca8e removes.

What went unchecked: the trial judged an unrouted edit, and no whole run
has built or signed off the ECO with this reference.
