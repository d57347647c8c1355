.. ===========================================================================
.. r03_timing_round.rst    Placed run after the first RTL timing round
.. ===========================================================================

=============================
r03: first RTL timing round
=============================

The worst paths of r02 all ended in W1 registers and started at the read
register's packet fields, which fanned out to the bit select, the bit-set
decoder and every bit of the five-way view select. The RTL was changed at the
cause (commit c8ee6df):

* A W0 stage in the read cycle previews the newest whole state at distance 3
  to 5, or the memory word, and tests the packet against all three candidate
  bases of its view a cycle early. W1 is left with a select and the merges of
  the packets at distance 1 and 2.
* The state selects, merge flags and advance flags are registered in copies,
  one for each 16-bit slice of the state, so no register drives more than a
  slice.
* The skew unit decodes ``SKEW_SAMPLES_LOG2`` once and feeds each group of
  paths through registers of its own, which removes the 25-level path of r01.

The same flow (``make place``, 4 threads) then gave the figures below.

==========================  ==============  ==============
Figure                      r02 (d5a1d45)   r03 (c8ee6df)
==========================  ==============  ==============
Logic cells                 90,468          104,359
Flip-flops                  18,799          21,029
Synthesis WNS (ideal)       -113 ps         0 ps
Core                        170.1 x 272.2   179.0 x 287.3
Utilization after placing   47.0%           46.7%
Placed WNS                  -317.6 ps       -140.1 ps
Placed TNS                  -835.9 ns       -27.8 ns
==========================  ==============  ==============

The worst endpoints are still in the window units, now W1's wrap flags of a
state slice and W0's position registers::

    g_bank[4].u_bank.u_window.w1_slice_wrap[4]/D     812.52  952.58  -140.05
    g_bank[3].u_bank.u_window.w0_w2_position[7]/D    833.99  973.30  -139.31

The two paths that the plan budgets were reported on the same database
(OpenSTA, SS, placement estimate) and are given in the following table.

========================================  =========  ===========================================
Path                                      Slack      Worst endpoint
========================================  =========  ===========================================
SRAM read to the read register            -17.1 ps   ``g_bank[5].u_bank.read_empty``
W1 loop (W1 registers to W1 registers)    -108.6 ps  ``g_bank[4].u_bank.u_window.w1_slice_wrap[4]``
Any path into W1 registers                -140.1 ps  the same endpoint, from W0
========================================  =========  ===========================================

The SRAM read path misses only where the empty-marker test follows the
correction. The RTL round that follows works on these groups. The figures are at the
SS corner with the placement parasitic estimate; hold, the clock tree and
routing were not run. The flip-flops and cells added for timing are counted
above; none was added for size.
