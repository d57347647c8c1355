.. ===========================================================================
.. runs.rst    Table of implementation runs
.. ===========================================================================

====================
Purchase-RRT: runs
====================

Every run that decided something is listed below, failed ones too, with a
record of its own. Slacks are at the SS corner in mode ``func``, with 5% OCV
and 27 ps setup uncertainty. The SRAMs are derated by 10% up to r23t and by
the corner factors of the plan's section 9 from r24 on. A dash marks a
figure that the run's stage does not give.

=====  ==========  =============  ==============  ========  ===========  ======  ========  =====  ==========  ===========================
Run    Commit      Netlist        Stage reached   WNS (ps)  TNS (ns)     Hold    Overflow  DRC    Area (um2)  Record
=====  ==========  =============  ==============  ========  ===========  ======  ========  =====  ==========  ===========================
r01    d5a1d45     PATHS 24       synthesis       -113      -53.9        \-      \-        \-     13,096      ``r01_first_synthesis.rst``
r02    d5a1d45     PATHS 24       placement       -318      -835.9       \-      \-        \-     14,997      ``r02_first_placement.rst``
r03    c8ee6df     PATHS 24       placement       -140      -27.8        \-      \-        \-     17,291      ``r03_timing_round.rst``
r04    651af0f     PATHS 24       placement       +0.7      0.0          \-      \-        \-     17,303      ``r04_placement_repair.rst``
r05    4f1dd63     PATHS 24       placement       -12.2     -0.55        \-      \-        \-     18,302      ``r05_frozen_placement.rst``
r06    eea0363     PATHS 24       GDS             -50.4     -1.98        -29.1   0         62     \-          ``r06_first_full_pass.rst``
r07    eea0363     PATHS 24       sign-off        -50.4     -1.98        -48.7   0         61     18,819      ``r07_first_signoff.rst``
r08    af753d8     PATHS 24       sign-off        -43.8     -2.13        -49.4   0         92     18,819      ``r08_clean_rebuild.rst``
r10    a9cae2d     PATHS 24       sign-off        -61.9     -2.69        -39.4   0         58     18,996      ``r10_repair_memory.rst``
r11    5100891     PATHS 24       global route    -40.5     -11.16       -6.6    0         \-     \-          ``r11_route_memory.rst``
r12    9252ba2     PATHS 24       detailed route  -37.2     -11.23       -6.6    0         76     \-          ``r12_sram_lead_trim.rst``
r13    6c51b1f     PATHS 24       detailed route  -10.3     -0.14        +9.2    0         1      \-          ``r13_repair_at_global_route.rst``
r13v   5327e68     PATHS 24       views           \-        \-           \-      \-        \-     \-          ``r13_views_trial.rst``
r14    96c919b     every hole     placement       -46.2     -52.9        \-      \-        \-     24,787      ``r14_hole_report_trial.rst``
r15    e07ec15     PATHS 24       post-route      +5.5      0.0          +5.0    \-        \-     \-          ``r15_post_route_repair.rst``
r16    e0dbfc1     every hole     placement       -25.5     -2.56        \-      \-        \-     \-          ``r16_hole_report_rework.rst``
r17    032a40e     every hole     global route    -20.2     -0.53        +13.9   0         \-     21,458      ``r17_renewed_freeze_build.rst``
r18    eed607c     change order   ECO trial       -60.8     -0.86        -46.9   \-        \-     \-          ``r18_eco_trial.rst``
r19    460cfd4     every hole     sign-off        -2.5      -0.003       +3.6    0         0      22,235      ``r19_one_session_build.rst``
r20    ab03ea2     every hole     sign-off        -7.2      -0.020       -9.4    0         0      22,249      ``r20_change_order_arcs.rst``
r21    25a2759     every hole     sign-off        -5.6      -0.020       +2.6    0         0      22,248      ``r21_sram_trim_after_route.rst``
r22    207aac4     every hole     sign-off        +2.4      0.0          +1.9    0         0      22,285      ``r22_clock_trim.rst``
r22e   8c8ca8e     change order   ECO trial       \-        \-           \-      \-        \-     \-          ``r22e_eco_reference.rst``
r23    7bd636d     every hole     own checks      -0.4      -0.000       +2.6    0         0      \-          ``r23_release_attempt.rst``
r23t   90a028c     every hole     sign-off        +2.35     0.0          +2.6    0         0      22,248      ``r23_release_attempt.rst``
r24    ec18f43     every hole     sign-off        +1.03     0.0          +2.9    0         0      22,152      ``r24_sram_corners.rst``
=====  ==========  =============  ==============  ========  ===========  ======  ========  =====  ==========  ===========================

Area is the standard cell area without macros (6,742 um2 for the 24 SRAMs),
after placement for r17 and on the final database for r19 to r24. The figures of
r18 are placement estimates on r17's tree database.
Synthesis slack is with ideal clocks and no wires.
