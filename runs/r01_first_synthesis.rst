.. ===========================================================================
.. r01_first_synthesis.rst    First synthesis and the choice of PATHS
.. ===========================================================================

==========================
r01: first synthesis
==========================

The first flat synthesis of the full RTL (``make synth synth_timing``, SS
libraries, LVT and SLVT) was run with ``PATHS`` at 24, 32 and 40 to set the
number of skew paths nearest the planned 50,000 logic cells. The sweep used
the RTL as it stood before commit d5a1d45, and the chosen value was then
synthesized again on that commit.

The counts are logic cells as the sign-off counts them, buffers and ties
aside, and are given in the following table.

======  ===========  ===========  ==================
PATHS   Logic cells  Flip-flops   Source
======  ===========  ===========  ==================
24      89,365       \-           sweep
32      95,223       19,446       sweep
40      101,443      \-           sweep
24      90,468       18,799       d5a1d45
======  ===========  ===========  ==================

Every accepted value lies far above the plan's 44,000 to 50,000, at about 750
cells a path. A bank needs about 1,460 flip-flops for its pipeline and the
forwarding copies of its 192-bit state, against the 3,000 cells estimated for
the whole bank. ``PATHS`` was set to 24, the nearest value, and the plan's
size was corrected. Nothing was added or removed to reach a size.

The d5a1d45 netlist reports::

    logic_cells                 90468
    flip_flops                  18799
    clock_gates                    32
    lvt_cells                   88808   91.7%
    slvt_cells                   8091    8.3%
    cell_area           13095.8 um2
    setup_wns            -113.3 ps

The only failing group at synthesis was the skew unit: the register
``skew_samples_log2`` drives each path's completion test, and the path to
``sum`` has about 25 gate levels (958.6 ps against 845.2 ps required). The
register is static between writes, so its decode can be registered once.
