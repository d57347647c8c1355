.. ===========================================================================
.. r02_first_placement.rst    First placed run on the derived outline
.. ===========================================================================

==========================
r02: first placement
==========================

The netlist of r01 (commit d5a1d45) was taken through ``make place``:
floorplan, scan flip-flop replacement, power grid, timing-driven global
placement, repair and detailed placement, at 4 threads.

The floorplan derives the core width from the measured cell, scan and macro
areas at 48% utilization. With 13,096 um2 of cells, 1,370 um2 added by scan
flip-flops and 6,742 um2 of macros, the core is 170.1 x 272.2 um (aspect
1.600) instead of the plan's 136 x 218 um, and the channel between the two
banks of each column grows from 16 to 70.6 um. The report gives::

    core_um         170.100 x 272.160 at (1.296, 2.160)
    utilization     43.5 %
    m7_reserved     899 of 2698 tracks
    pins_west 326   pins_east 116   pins_north 70   pins_south 20

After placement::

    global_placement     132.2 s at 4 threads
    cell_area            14996.9 um2
    utilization          47.0 %
    setup_wns            -317.6 ps
    setup_tns            -835930.9 ps

Every one of the worst endpoints is a W1 register of a window unit, for
example ``g_bank[1].u_bank.u_window.w1_accepted`` at -317.6 ps, starting at
``g_bank[1].u_bank.read_packet[4]``. The packet's offset bits fan out to the
128-way bit select and the bit-set decoder of W1 and, through them, to every
bit of the view. Synthesis had shown the same stage with about 80 ps to
spare, so the loss is wire and fan-out on that register. The skew unit's
path of r01 comes next.

These paths are answered in the RTL, in the run that follows. A scratch run of the same scripts on an
earlier netlist gave a static IR drop of 1.56% on both rails at 3 mW per
macro, and global routing with no overflow on M2 to M7.

Not checked in this run: hold (no clock tree), routing beyond the global
estimate, and the scan enable net, whose slew is left to the clock tree and
scan stages.
