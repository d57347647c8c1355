.. ===========================================================================
.. r08_clean_rebuild.rst    make signoff from a clean checkout of af753d8
.. ===========================================================================

===========================================
r08: ``make signoff`` from a clean checkout
===========================================

Run r08 is ``make signoff THREADS=8 RECORD=1`` on a clean checkout of
commit af753d8, with an empty build folder. It rebuilt every stage from the
committed files, from synthesis to GDS, then ran the whole sign-off command
and the project's own checks. Its stages ran one after the other, at 8 threads.

Rebuild
=======

The synthesized netlist and the stitched database came out bit for bit
equal to those of the stage-by-stage build of r05 and r06 (the same SHA-256
for ``1_synth.v`` and ``3_scan_chains.odb``), and placement gave the same
-12.2 ps. The clock tree stage of af753d8 fixes the SRAM branch cells after
tuning, so from there on the run differs slightly from r06. The stage
figures are given in the following table.

=====================  ==============  ==============  ==============  =====================
Stage                  Time            Setup WNS (SS)  Hold WNS        Other
=====================  ==============  ==============  ==============  =====================
Synthesis              3.4 min         \-              \-              106,847 logic cells
Placement              11 min          -12.2 ps        \-              utilization 47.8%
Clock trees            15.3 min        -24.2 ps        +4.9 ps         3,553 hold buffers
Global route           1 min           -50.9 ps        -5.5 ps         no overflow
Detailed route         73 min          \-              \-              94 violations, 43.7 GB
Final, extracted       9.5 min         -43.8 ps        -30.7 ps (FF)   hold -49.2 ps at SS
=====================  ==============  ==============  ==============  =====================

The SRAM clock leads at SS are 30.1, 26.6, 28.7, 22.4, 30.1, 29.1, 30.7
and 30.7 ps for banks 0 to 7, so five banks are outside the planned 25 to
30 ps. Fixing the branch cells did not bring the leads into the window:
the search that sets them still ends on the closest setting when no
setting hits the window.

The detailed route ended after its fourth pass, as the stage is written,
with 94 violations: 42 end-of-line keep-outs, 38 metal spacings, 8 shorts,
4 end-of-line spacings, a cut spacing and a cut short, 54 of them on M2.

Sign-off
========

The whole sign-off run ended in ``SIGNOFF OPEN``: 23 checks passed, and
every one that failed is on the pending list. The misses are given in the
following table, with the figures written to ``runs/signoff.csv``.

==============  =====================================================================
Check           Miss in r08
==============  =====================================================================
``slack``       setup -43.761 ps at SS in ``func`` (187 endpoints, 2.134 ns in all);
                hold -49.4 ps at SS, -35.2 ps at TT and -29.0 ps at FF, from
                ``scan_in[0]`` into chain 0 (34 endpoints at FF)
``electrical``  43 pins over the 320 ps slew limit (worst 357.5 ps, at the ring
                station's ``ring_out_data[4]``), one output at 23.5 fF against
                23.04 fF, 8 inputs that reach logic without a buffer
``routing``     92 markers: 42 end-of-line keep-outs and 4 end-of-line spacings on
                M2, 36 metal spacings on M1 to M6, 8 shorts on M2 and M3, a cut
                spacing on V3 and a cut short on V2
``lvs``         4 shorts
``rtl``         4,821 registers unmatched or differing and 168 macro inputs, as in
                r07 (this netlist predates the synthesis change of 1f885b5)
==============  =====================================================================

The remaining figures were power 276.3 mW, static IR drop 1.27% and a
standard cell area of 18,818.5 um2 with 993,709 um of wire.

Of the own checks, the layout check passed on the final database (21 rules,
utilization 49.4%, SLVT 11.4%) and rejected all five bad inputs. The scan
shift simulation did not run: its sub-make rebuilt every stage from
synthesis on, for a reason not found, and the rebuild was stopped in its
detailed route. The four-state reset run and its bad case were not reached
before the stop. The ``signoff`` target now gives its sub-makes the stage
results as they stand (commit a9cae2d).

Not run in r08: the repair stage and the hand-off views, both written
after af753d8. Both are in the next clean rebuild (r10).
