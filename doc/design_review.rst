.. ===========================================================================
.. design_review.rst    Findings of the plan reviews and their cover
.. ===========================================================================

=============================================
Purchase-RRT reassembly tracker: plan review
=============================================

1. Scope
========

The plan was reviewed against the statement of work by readers who had no
part in it and were given only the requirements and the plan. Each finding
below comes with the concrete case that fails, worked through the plan. The
first round (R1 to R15) was fixed in the plan before design work began. The
second round (S1 to S5) was read against the plan as it then stood and was
taken into the specification while the RTL was written. The later pipeline
change for timing (C1) was checked case by case with the pipeline model as
part of the change, and the specification after it was then reviewed
independently (C2 onward).

A cover names a bench run (``+test=NAME``), a model, or a run record. A cover
marked *open* is not yet in place, and the finding is then listed among the
open items of the README.

2. First round
==============

The findings of the first round are listed in the following table.

=====  ========  ===============================================================  ===============================================================  =====================================
Id     Severity  Failing case                                                     Fix                                                              Cover
=====  ========  ===============================================================  ===============================================================  =====================================
R1     serious   Base 10 missing, 11 to 13 held. Seq 10, then 14 one cycle later  Released counts marks strictly between the packet and the new     ``test=streams``, pipeline model  
                 repeats the advance from 10 and reports released 3 twice.        base, only for an in-order packet; the reported flag loops
                                                                                  from the W2 register.
R2     serious   In-order stream at line rate: the distance-1 increment is        The distance-1 increment counts only when its bit lies beyond    ``test=streams``
                 added at the base, held reads 0, 0, 1, 1, 2 and false holes      the view's base.
                 follow.
R3     serious   Minimum 500, seq 0 with delay 400, seq 1 with delay 450 one      The distance-1 delay is forwarded and W2 takes the minimum of    ``test=streams``
                 cycle later: 450 overwrites 400.                                 three.
R4     minor     Packets at distances 2 to 5 are all invisible in the SRAM word;  Five view sources: W2 output, write-back register, two delayed   ``test=streams``, pipeline model  
                 three sources were planned.                                      copies, SRAM word.
R5     serious   Clearing in W3 put a W3 path into W1; the W2 split fallback      W2 completes the state, W1 selects registers only; a split       pipeline model, placed timing record
                 lost bits (stream 5, 6, 7 erased 5).                             deepens the history to six.
R6     serious   The reset sweep wrote a zero context: a flow at 1,001 is         The sweep writes an empty marker and the first packet takes the  ``test=core_reset``
                 beyond window until the sequence wraps.                          fresh-context path.
R7     serious   A threshold lowered from 3 to 1 with count 2 never reports;      Report when count meets the threshold and reported is clear;     open: threshold writes arrive with
                 raised after a report, reports twice.                            minimum delay shrinks to 18 bits for the flag.                   the change order
R8     serious   A full hole FIFO dropped reports for good.                       Sending stops while fewer than 16 queue entries are free.        ``test=hole_backpressure``
R9     serious   Double-error recovery left a stale bitmap; a duplicate at        Recovery clears the bitmap apart from the packet's bit; the      ``test=injection``      
                 distance 1 was accepted twice.                                   packet one behind takes the fresh state.
R10    serious   A frame right after a ring reset was misread, data taken as a    Idle beat between frames; after reset or a dropped valid the     ``test=ring``
                 header.                                                          station discards beats up to the next idle beat.
R11    minor     Injection flipped a check bit only; no double error or data-bit  A 64-bit flip mask of one or two bits for the next context       ``test=injection``      
                 correction was reachable from the ports.                         write of a chosen bank.
R12    serious   SRAM clock pins on the register tree broke hold at FF on 1,920   SRAM clock pins are tree sinks with one driver per bank,         clock tree record of run r12
                 inputs and cost 67 ps of read setup.                             arriving 25 to 30 ps before the bank's registers.
R13    serious   One M9 pitch left rail zones without a VSS or VDD strap.         At least one VDD and one VSS M9 strap in every rail zone.        CI power grid check, IR run (open)
R14    minor     Outline, zones and cell budget did not add up.                   Outline 136 x 218 um from scan-flop area and repair allowance;   first synthesis record in runs/
                                                                                  PATHS tuned on the logic cell count.
R15    minor     The kit's model of the macro is not 1R1W.                        Own 1R1W model with read-old on a same-row write.                pipeline model, every bench run
=====  ========  ===============================================================  ===============================================================  =====================================

3. Second round
===============

The cases of the second round were read against the plan; nothing was run
for them before they were taken in. Each held for the plan as it stood.

=====  ========  ===============================================================  ===============================================================  =====================================
Id     Severity  Failing case                                                     Fix                                                              Cover
=====  ========  ===============================================================  ===============================================================  =====================================
S1     serious   A marker of zero data with reserved check bits is one bit from   The marker is an ordinary code word with the empty bit set and   by construction; ``test=core_reset``
                 a valid zero context: one flip gives base 0 and blocks a flow    every other data bit zero (first head 0 and count 127); bitmaps
                 at 5,000 until the next reset.                                   are swept to zero.
S2     serious   Empty flow, packets 100 and 103 in consecutive cycles: 103 also  When the distance-1 packet took the fresh path, its fresh state   ``test=empty_flows``
                 takes the fresh path and 101, 102 are later lost as duplicates.  is the view and the later SRAM word's indication is ignored.
S3     serious   Only the base hole is reported: holes 10 and 12, after 11, 13,   Every missing number is reported at the arrival that brings its  ``test=holes``, model tests, pipeline
                 14 and 15 hole 12 waits a round trip for 10's retransmission.    later count to the threshold (section 5). The context keeps a    and message models
                                                                                  reported end and a count of marks at or above it in place of
                                                                                  head, count and the reported flag.
S4     serious   Base 10 with 12 to 14 held; 10 reports hole 11, then 15 one      Reported is cleared only when the packet in W2 is itself in      ``test=empty_flows``, pipeline model
                 cycle later repeats the advance, clears the flag and reports     order.
                 11 again.
S5     serious   core_rst_n falling near an edge resets some synchronous-reset    Two more plain flip-flops make assertion synchronous; ready      ``test=core_reset``
                 flip-flops and not others, and ready still high accepts a        falls one cycle before the lanes are reset.
                 descriptor into a lane in reset.
=====  ========  ===============================================================  ===============================================================  =====================================

4. Pipeline changes
===================

C1 reads the SRAMs one edge after the send, at the row held in the steering
register, and adds a W0 stage that previews the view before W1 (plan,
sections 3 to 5). C1 is not an independent review. Its cases were worked
through with the pipeline model as part of the change itself, and no reader
from outside the change took part.

The rows from C2 on come from an independent review of the specification
after that change. Its readers had only the requirements, the plan and the
interface specification, not the RTL. Each of their cases was then worked
through the RTL register by register. The RTL behaved as required in every
case, so each fault lay in the text, and the specification now states the
rule. The rows are listed in the following table.

=====  ========  ===============================================================  ===============================================================  =====================================
Id     Severity  Failing case                                                     Fix                                                              Cover
=====  ========  ===============================================================  ===============================================================  =====================================
C1     none      Same-row packets at distances 1 to 6, a read of the row being    None needed. Every case below holds, and the stage timing is     pipeline model, ``test=streams``,
                 written, and the empty marker and error flags taken in W0        now stated in plan sections 3 to 5.                              ``test=injection``,
                 instead of the read register: no case was found to fail.                                                                          ``test=empty_flows``,
                                                                                                                                                   ``test=core_reset``
C2     serious   Base 100, no marks. 105, then a copy of 105 one cycle later, or  Specification now states the rule; the RTL already follows it.   ``test=edges`` (distance 1),
                 two cycles later with no packet between. The plan tested the     An accepted packet one or two ahead at the same index marks the  ``test=random`` seeds 1 and 2
                 copy only against states that lack the first 105's own mark, so  packet.                                                          (distances 1 and 2)
                 the copy is accepted with held 2 and a false hole report
                 follows.
C3     serious   Base 100, minimum delay 400. 300 (beyond window, delay 50),      Specification now states the rule; the RTL already follows it.   ``test=edges`` (directed, with
                 then 110 (delay 500) one cycle later. An unconditional merge     Only an accepted packet one ahead is merged.                     delays), ``test=random`` (mark and
                 marks 172 and gives held 2 and excess 450 instead of 1 and 100.                                                                   count)
                 A duplicate one ahead marks a false number likewise.
C4     minor     Bank 2 armed with one mask bit, 100 in order, then 101 four      Specification now states the rule; the RTL already follows it.   ``test=injection`` (distances 1 to 7
                 cycles later. A mask applied at the write-back register reaches  The mask is applied to the macro's write data and the bypass     and 12)
                 101's preview, so 101 is out of order, an error is counted and   word only.
                 a hole report follows.
C5     minor     ``core_rst_n`` falls within the synchronizer's reset-to-output   Specification now states the rule; the RTL already follows it.   ``test=core_reset`` (fall away from
                 delay and setup time before an edge. That edge misses it, ready  Ready falls at the second or third edge, the valids one edge     an edge); the later count is not
                 falls at the third edge and the valids at the fourth, against    later, in the same order.                                        reachable in zero-delay simulation
                 the exact counts of the interface.
C6     minor     Two flows in different banks, each with marks at every even      Specification now states the rule; the RTL already follows it.   ``test=hole_backpressure`` (two
                 offset from 2 to 126, fed in order. Two reports per cycle        The stall occurs at any report rate above one per cycle.         reports a cycle with ``hole_ready``
                 against one drained stop sending after about 16 cycles with                                                                       high)
                 ``hole_ready`` high, where the plan allowed the stall only with
                 ``hole_ready`` low.
C7     minor     Injection armed while packets of the bank are in flight. The     Specification now states the rule; the RTL already follows it.   ``test=injection`` (arms an idle
                 interface named both the next packet sent and the first write    The first packet to finish its judgment after the arm takes the  bank, and a bank with packets in
                 after the arm as the target.                                     mask, the next one sent when none is in flight.                  flight)
                 after the arm as the target.                                     mask, the next one sent when none is in flight.
C8     minor     The outline assumed 10,000 flip-flops, fewer than the 8 x 1,460  Plan section 8.1 and the zone widths derived from the frozen     floorplan report of the frozen
                 of the banks alone. The frozen netlist's 25,149 um2 would fill   netlist: core 180.954 x 289.440 um, die 183.546 x 293.760 um.    outline, run r05
                 the 136 x 218 um core to 85%.
C9     minor     Base 100 with 101 marked, then 100, 102 and 110 in consecutive   Specification now states the rule; the RTL already follows it.   ``test=streams`` (holes at distance
                 cycles. A count increment for 102 judged against the base of     The offset is taken from the base of the receiving packet's      1)
                 102's own view (100) gives 110 held 2 instead of 1.              view.
C10    minor     Base 100 with 101 marked, then 100 and 102 in consecutive        Specification now states the rule; the RTL already follows it.   ``test=streams``, ``test=random``
                 cycles. Taking the search with the own mark only at offset 0     An accepted packet takes the search with its mark and is in
                 makes 102 out of order, and the flow sticks at 102.              order when the advance passes it.
C11    minor     First packet of an empty flow with delay 700. A fresh state      Specification now states the rule; the RTL already follows it.   ``test=empty_flows``,
                 that keeps the marker's minimum delay of 0 gives excess 700      The fresh minimum delay is 262,143.                              ``test=workload``
                 where 0 is required. Count, head, reported and the bitmap of
                 the fresh state were not stated.
C12    minor     The last five sends read as a five-entry list shared by both     Specification now states the rule; the RTL already follows it.   ``test=streams`` (distances 1 to 6 in
                 lanes cover about 2.5 cycles and miss a same-row packet at       Both lanes of each of the last five cycles are kept.             every bank)
                 distance 4.
C13    minor     The hole queue margin could not be derived. With a report        Specification now states the rule; the RTL already follows it.   ``test=hole_backpressure`` (no report
                 entering at *m* + 7 and the free count taken at *m* - 1, 16      The plan derives the margin, which is zero, and the stop level   lost, a burst of 33 in order); the
                 reports are uncounted and fill all 32 entries. One more          that a further register would need.                              exact fill is not checked
                 register would make 18 and lose a report.
C14    minor     The hole test lacked the condition of an accepted packet. It     Specification now states the rule; the RTL already follows it.   open: threshold writes arrive with
                 agrees in this build, but once the change order lowers the                                                                        the change order
                 threshold, a duplicate of a flow with reported clear would
                 report.
C15    minor     The reported flag from the W2 output applies only behind a       Specification now states the rule; the RTL already follows it.   pipeline model, ``test=injection``
                 same-row packet one ahead, and the condition for counting an     Each rule is stated once.
                 error was missing where the error flags are taken.
C16    minor     The bank clock gate's enable during a reset was not given. A     Specification now states the rule; the RTL already follows it.   ``make four_state``,
                 gate closed during reset would leave flip-flops with a           A bank's reset flip-flops are on the free clock, and the skew    ``test=core_reset``
                 synchronous reset uncleared.                                     gates open on reset.
=====  ========  ===============================================================  ===============================================================  =====================================

The cases of C1 were worked through with a packet B sent at edge *m* and an
earlier same-row packet A, as listed in the following table.

==========================  ===================================================================================  =========================================
Case                        Worked through                                                                       Cover
==========================  ===================================================================================  =========================================
A at distance 1             During B's W1, A is in W2 and its W1 register holds its view. B takes that view      pipeline model, ``test=streams``
                            when A is the only same-row packet at distance 1 to 5, else the W2 output or its
                            preview, and merges A's mark, count increment, head and delay. W0 tested B against
                            the base of A's view, so the far edge is the older base. B's W2 repeats A's
                            advance, and B's W3 takes A's reported end and count beyond from the write-back
                            register. Results equal the sequential rules.
A at distance 2             During B's W0, A is in its W1 register, from which W0 forms the base that A will     pipeline model, ``test=streams``
                            leave W2 with and the marks that it will clear. During B's W1, A's W2 output holds
                            the same whole state, which B selects. A packet between them is merged at its
                            offset from A's new base. B's W2 takes A's reported end and count beyond from the
                            write-back register, and at distance 3 from its delayed copy.
A at distance 3, 4 or 5     During B's W0, A's whole state is in the W2 output, the write-back register or the   pipeline model, ``test=streams``
                            delayed copy, loaded at *m* + 2 in each case. The nearest tag selects the newest.
A at distance 6             A's write lands at *m* + 1, the edge of B's read. The macros return the old word,    pipeline model, ``test=streams``
                            and the bypass flag and A's code word, registered at that edge, replace it in the
                            read cycle, with the bitmap from the delayed copy. An error injected into A's write
                            is seen by B exactly as by a later read.
Row read while written      Only the write of the packet six ahead can meet a read of its row on one edge,       pipeline model, every bench run
                            because nearer packets write later and farther ones wrote earlier. The
                            initialization sweep writes before the first send.
Empty marker in W0          The marker test is made on B's own corrected word, one stage later, and only a       ``test=core_reset``,
                            packet with no same-row send at distance 1 to 5 uses the word. A packet one behind   ``test=empty_flows``, pipeline model
                            B that takes B's W1 register sees B's fresh state, with its base at B's number.
Error flags in W0           The single and double error flags wait in the read register and are counted at the   ``test=injection``, pipeline model
                            W0 register, only for a packet that uses the stored word. The model checks that a
                            double error is seen by exactly the packet that the sequential rules find lost.
==========================  ===================================================================================  =========================================

5. Hole report change
=====================

Second-review case S3 was fixed after the RTL freeze, as the one functional
change since. The rule, the context word and the forwarding were written
into the specification and plan first, checked by the reference model
against the sequential rules and by both Murphi models, and then built. The
changed specification and plan were then read by a reviewer who had no part
in the change and was given only the requirements, the specification and
the plan. Its findings are listed in the following table.

=====  ========  ===============================================================  ===============================================================  =====================================
Id     Severity  Failing case                                                     Fix                                                              Cover
=====  ========  ===============================================================  ===============================================================  =====================================
V1     serious   Threshold lowered from 3 to 1 with 100 and 102 unreported, then  None in this build, whose threshold is fixed. The change order   open: the change order's bench
                 105, 107 to 115 each opening a gap: one run per packet keeps     must report every run that a lowered threshold makes due, or
                 two runs waiting, and 112 and 114 are never reported if the      state the lag and its bound.
                 flow stops.
V2     minor     Threshold 15 lowered to 1, then 107 and 108 in consecutive       As V1. The plan names the distance-1 exception for a lowered     open: the change order's bench
                 cycles: 108 reports nothing where two cycles apart it reports    threshold; the specification of the change order must state it
                 103, so spacing changes the outcome.                             or remove it.
V3     serious   The plan counted the new W1 search at the W1 loop's 18 levels    Placed timing of the changed RTL measured at SS before the next  placed timing record of the changed
                 and W2 at 17, with no margin and no fallback for the W1 search.  full run.                                                        RTL
V4     minor     Base 1000 reported, 1001 to 1127 held, then 1000: no mark is     The specification reports nothing when no number at or above     ``test=holes`` (whole-window
                 clear, and a search that returns the reported end's index would  the reported end is missing; the advance of 128 leaves the       advance after a report)
                 report received numbers without a bound.                         candidate at the new base with later 0.
V5     minor     The statement of work lists head pointer and out-of-order count  Both are derived from the bitmap read with the context: head is   this table
                 among the context fields; the new word drops both.               its highest mark, the count its population count, carried with
                                                                                  every whole state for the verdict's held field.
V6     minor     The threshold is a constant that synthesis folds into 16         None in this build. The change order adds the register and its   open: the change order
                 compares, and ``HOLE_THRESHOLD`` reads 0 while the block uses    compares as an ECO; a write of 0 must be refused there.
                 3.
V7     minor     The queue entry's bits 6:0 hold the run's bound, so no entry     None in this build. The change order widens the 32 entries or    open: the change order
                 bit is left for the change order's path.                         drops the shared later field; its cost is in the ECO.
V8     minor     "Sending resumes once the queue drains" admits both 16 free      The specification states that sending resumes once at least 16   ``test=hole_backpressure``
                 entries and an empty queue.                                      entries are free again.
V9     minor     Base 1000 with 1001 to 1127 held: 1128 is judged beyond window,  The specification states that a packet judged beyond window      ``test=holes``
                 yet after 1000 and three later arrivals 1128 is reported, which  counts as no later arrival and that its number is reported like
                 "beyond window is never reported" denies.                        any other once it lies inside the window.
=====  ========  ===============================================================  ===============================================================  =====================================

The message model found one deadlock, between the block and a receiver of
the reports that waits for room to retransmit before it takes a report. The
specification now requires the receiver to take reports without waiting
(section 8.3), and the model test
``test_reports_held_on_the_port_while_their_numbers_arrive`` keeps the case.
The pipeline model found no counterexample.

6. Change order
===============

The change order makes the hole threshold a ring register and puts the path
of the triggering packet into the spare bits of the hole report. Its
specification (*Purchase-RRT reassembly tracker: interface*, sections 6.5,
8.1, 10.3 and 10.4), reference model, model tests, bench runs and RTL are
kept as patches that ``make eco_source`` applies to a copy of the frozen
sources. The findings above that concern a writable threshold are taken into
that specification as listed in the following table.

The first text of section 6.5 followed the bank pipeline before the RTL
freeze, in which a packet one cycle behind a same-flow report tested only the
number directly above that report's run. The renewed pipeline searches the
run in W3 from the reported end and count beyond that the packet one ahead
leaves in the write-back register (plan, section 5.2), so every packet
reports the lowest due run whatever its spacing. The specification now
states that rule without an exception. The held case of ``test=threshold``
(104, then 105 one cycle later, then 107, after the threshold is lowered
from 3 to 1) shows the difference: the RTL reports 103 with later count 2
at 105, where the exception expected nothing.

Every cover below was run on the patched copy with the RTL patch applied.
``make eco_model`` passed its 62 model tests and rejected all wrong
expectations, and ``signoff run`` with ``--only lock,design,bench`` passed
every one of the 12 bench runs (16 of 16 items), ``test=threshold``
included. The specification of the change order has not yet been read by a
reviewer outside the change.

=====  ========  ======================================================  ======================================================  ================================================================
Id     Severity  Failing case                                            Fix                                                     Cover
=====  ========  ======================================================  ======================================================  ================================================================
R7     serious   Threshold lowered from 3 to 1 with count 2: never       Specification section 6.5: a written threshold applies  passed: ``test=threshold`` (lowered from 3 to 1 and raised from
                 reported. Raised from 3 to 5 after a report: reported   from one cycle of the access and changes no flow        1 to 5 during traffic with holes pending, lowered from 15 to 1,
                 twice.                                                  state. The reported end never moves down, so a lowered  2 and 4 before random arrivals); model tests
                                                                         threshold reports at the flow's next accepted packet,   ``test_lowered_threshold_reports_at_the_next_accepted_packet``,
                                                                         at any spacing, and a raised one repeats nothing.       ``test_raised_threshold_never_repeats``,
                                                                                                                                 ``test_threshold_write_during_traffic``,
                                                                                                                                 ``test_lowest_due_run_under_changing_thresholds``
C14    minor     The hole test lacked the condition of an accepted       Specification section 6.5: a duplicate or a packet      passed: ``test=threshold`` (a duplicate and a packet beyond the
                 packet. Once the threshold is lowered, a duplicate of   beyond the window is never tested, whatever the         window first after the lowering); model tests
                 a flow with reported clear would report.                threshold. Every accepted packet is tested, in order    ``test_lowered_threshold_reports_at_the_next_accepted_packet``,
                                                                         ones included.                                          ``test_packet_one_cycle_behind_a_report`` (in-order case)
V1     serious   Threshold lowered from 3 to 1 with 100 and 102          Specification section 6.5 states the lag and its        passed: ``test=threshold`` (the case itself, then the runs left
                 unreported, then 105, 107 to 115 each opening a gap:    bound: one due run per accepted packet, lowest first,   due drained one per packet and held back by a raised threshold,
                 two runs stay due, and 112 and 114 are never reported   no more due runs after a packet that reports and none   five due runs drained at spacings 1, 2 and 3); model tests
                 if the flow stops.                                      after an accepted packet that reports nothing. Runs     ``test_due_runs_leave_one_per_packet``,
                                                                         still due when the flow stops are left to the sources'  ``test_due_runs_never_grow_at_a_reporting_packet``
                                                                         timer.
V2     minor     Threshold 15 lowered to 1, then 107 and 108 in          Specification section 6.5: the outcome does not depend  passed: ``test=threshold`` (one cycle behind a report with the
                 consecutive cycles: 108 reports nothing where two       on spacing. A packet one cycle behind a same-flow       number above the run held, missing, filled by the packet or
                 cycles apart it reports 103, so spacing changes the     report reports the lowest due run like any other. The   above an in-order packet, the held case at two cycles, five due
                 outcome.                                                exception of the older pipeline is removed, because     runs drained at spacings 1 to 3, random orders at spacings 1 to
                                                                         the renewed W3 search takes the result of the packet    3 with 28 packets one cycle behind a report, a same-flow pair
                                                                         one ahead from the write-back register.                 of one cycle); model test ``test_packet_one_cycle_behind_a_report``
                                                                                                                                 (spacings 1, 2 and 5)
V6     minor     The threshold is a constant that synthesis folds into   Specification sections 10.3 and 10.4:                   passed: ``test=threshold`` (reset value, read-back, writes of 0,
                 16 compares, and ``HOLE_THRESHOLD`` reads 0 while the   ``HOLE_THRESHOLD`` is read-write with reset value 3     0x10 and 0xFFFFFFF0, a write of 0 during traffic, a core reset),
                 block uses 3.                                           and reads the threshold in force. A write with bits     ``test=holes`` at thresholds 1, 3 and 15; model tests
                                                                         3:0 at 0 is refused with the error status and leaves    ``test_register_outcomes`` of the threshold cases,
                                                                         the threshold.                                          ``test_reports_at_each_threshold``,
                                                                                                                                 ``test_write_of_zero_during_traffic``
=====  ========  ======================================================  ======================================================  ================================================================

Every hole report of the change order's bench runs is checked with its path.
``test=holes`` at thresholds 1 and 15 and ``test=threshold`` give each packet
its own path, so a report that names the wrong packet, or a run whose reports
differ in path, fails. V3 (timing of the hole search) and V7 (a queue entry
bit for the path) are left to the change order's RTL and its placed timing.

7. Review of the W3 hole search
===============================

The bank pipeline was reworked a second time before the renewed freeze, to
meet the period: the hole search moved to a W3 stage and W1 and W2 keep a
single compare of the later count (plan, section 5.2). The reworked plan
and specification were read by a reviewer who had no part in either rework
and was given the requirements, the specification, the plan and this table.
The reviewer checked outcomes with the reference model and read no RTL. Its
findings are listed in the following table, with the bench cases that were
then run on the frozen RTL.

=====  ========  ======================================================  ======================================================  ================================================================
Id     Severity  Failing case                                            Fix                                                     Cover
=====  ========  ======================================================  ======================================================  ================================================================
P1     serious   Threshold 3, base 1000 with 1000 and 1001 lost, 1004    The RTL already refuses a candidate at the new base     passed: ``test=holes`` (the case, the advance of 10, each with
                 reports them, 1005 to 1127 arrive, then the resent      when the end was not passed and does not lie there.     a same-flow packet one cycle behind, and 99, 102, 103, 100, 104,
                 1000: by the plan's words the search wraps to the new   The plan's step 3 of section 5.2 now states that rule.  which must report 101 once); the change order's copy runs the
                 base and 1001 is reported again with later count 127.                                                           same cases at thresholds 1 and 15 (passed, 12 runs)
P2     minor     Advance of 128 after a report: every index is passed,   As P1: the RTL reports nothing.                         passed: ``test=holes`` (advances of 60 and 68 one and seven
                 and a search without a hit has no stated result.                                                                cycles apart, and the advance over the whole window)
P3     minor     Threshold 15 lowered to 1, then 107 and 108 one cycle   The change order's specification drops the exception    passed: the change order's ``test=threshold`` (row V2 of
                 apart: the change order's section 6.5 still kept the    (section 6 of this table, row V2).                      section 6)
                 exception of the older pipeline.
P4     minor     The plan does not say where the report's path comes     The change order takes each bank's sample path          the change order's ``test=holes`` at thresholds 1 and 15 and
                 from, so the change order could need 288 more           register, which holds the path of the packet in the     ``test=threshold``, which check the path of every report
                 flip-flops.                                             write-back stage for the skew unit, so it adds no
                                                                         flip-flop in the banks.
=====  ========  ======================================================  ======================================================  ================================================================

The reviewer also counted about 29 gate levels in the W3 loop against about
790 ps usable at SS, and noted that the plan itemized 2,042 of the 2,884
flip-flops that the rework added. The plan (section 9) now itemizes all of
them by unit and register group, from ``make synth`` at both commits. The
pipeline model, extended to the W3 stage register for register, found no
counterexample (1,388,432 states, 190 s), and each of eleven one-line faults
in its W3 search or forwarding made it fail.

8. Review of the change order
=============================

The change order's specification (the patched interface, sections 6.5, 8
and 10.3), plan section 11, the patched reference model and RTL and the ECO
script were read by a reviewer who had no part in the change order. The
reviewer worked the cases with the patched reference model and ran no
flow, bench or sign-off step. Its findings are listed in the following
table.

=====  ========  ======================================================  ======================================================  ================================================================
Id     Severity  Failing case                                            Fix                                                     Cover
=====  ========  ======================================================  ======================================================  ================================================================
E1     serious   The W3 loop of every bank runs through the compare of   Every repair step of the frozen flow times the outputs  passed: in run r20 the ECO's edit and its final extraction read
                 the later count with the threshold, whose pins were     of the change order's 121 tie cells as logic            -7.2 ps, the frozen design's own worst path in bank 0's W3 loop,
                 tie constants in the frozen design, so the frozen       don't-cares, so that the frozen repairs close the       against -19.0 ps on r19's database (and -44.1 ps for r19's
                 repair closed the loop with those arcs disabled. With   loops with the arcs that the register makes live;       frozen database with every tie output a don't-care). The frozen
                 the register the arcs are live and the loop reads up    placement marks the ties when it splits them. The ECO   design's setup miss itself stands open (slack).
                 to 33 ps worse.                                         repairs setup by threshold voltage swaps, and plan
                                                                         section 11 states what it inherits.
E2     minor     Interface section 8.2 said every missing number is      Section 8.2 reports a number at most once, after a      passed: model tests ``test_lag_while_every_packet_makes_a_run_due``
                 reported once. After the threshold is lowered from 3    lowered threshold later or never. Section 6.5 bounds    (117 to 139, each report with later count 3) and
                 to 1 with base 100 missing and 101, 103 held, 112 and   the due runs at a write by the old threshold less the   ``test_due_runs_after_a_lowering_write`` (3,000 random flows, the
                 114 are never reported, and in a stream 117, 119 to     new, plus runs left due from an earlier lowering, and   bound reached and never passed)
                 139 each hole is reported two packets late.             says that the backlog shrinks only at packets that
                                                                         make no run newly due.
E3     minor     Plan section 11 listed neither the BUFx6f after each    Plan section 11 lists the buffers and the swaps, and    passed: plan section 11 against ``eco/eco.py``; the counts from
                 untimed fanout stage nor the threshold voltage swaps,   gives the slew of 569 ps that the script names.         a routed database are not yet measured
                 and gave 478 ps for a slew that the script reads as
                 569 ps.
E4     minor     A write of 0x14 to ``HOLE_THRESHOLD`` sets 4 without    Section 10.3 states that a write ignores the unused     passed: model test ``test_register_outcomes`` (0x14 taken as 4,
                 an error, while 0x10 is refused, and the                bits of the RW registers, as the RTL and the model      0xFFFFFFF7 as 7, 0x10 and 0xFFFFFFF0 refused)
                 specification does not say that bits 31:4 are           do, so the write is refused exactly when bits 3:0
                 ignored.                                                are 0.
E5     minor     No bench run shows that a ring reset alone keeps        The threshold run writes 9, resets the ring alone in    passed: the change order's ``test=threshold`` (the first frame
                 ``HOLE_THRESHOLD``: a register cleared by either        mid-traffic with a flow one arrival short, and reads    served reads 9, then 109 reports 100 and 119 reports 110 with
                 reset would pass.                                       9 in the first frame served after the release.          later count 9). The bench does not log the reset's cycle, so its
                                                                                                                                 place inside the traffic segment rests on the stimulus timing
E6     minor     The ECO's four threshold flip-flops are plain           The ECO takes the kit's scan flip-flop and joins the    open: the layout check and the scan shift simulation of the ECO
                 flip-flops on no scan chain, and the core reset is      four to the ``core_clk`` chain of the response          database, which the ECO level of ``make signoff`` runs, have not
                 held inactive in test, so in capture the threshold is   register, ahead of it (plan section 11).                yet run
                 unknown in every bank.
=====  ========  ======================================================  ======================================================  ================================================================

The reviewer found sound the refusal of a write whose bits 3:0 are 0, the
read-back after a write and across each reset, a write during the
initialization sweep, lowered and raised thresholds with holes pending,
the path of every report of one run, the queue under ``hole_ready``
back-pressure while the threshold changes, the width of the path field,
the register's crossing from ``ring_clk`` and the ECO's own logic.

With the fixes of E2, E4 and E5 in the patches, ``make eco_model`` passed
and ``signoff run`` of the change order's configuration with ``--only
lock,design,bench`` passed all 16 items. That work also showed that a write
to ``INJECT_CONTROL`` with bit 3 at 0 disarms a pending injection in the
RTL but not in the reference model. The interface specification (section
10.3) now states the disarm, and the reference model follows it.
