diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -289,10 +289,11 @@
 candidate is the lowest missing number at or above the reported end. Its run
 is the candidate and the missing numbers directly above it, up to the first
 number whose mark is set. When the later count of the candidate is at least
-the hole threshold (3), the block reports every number of the run in
-increasing order, each with that later count, and the reported end moves to
-the offset of the number that ends the run. The numbers of a run share one
-later count, because no mark lies between them. Nothing is reported when no
+the hole threshold (``HOLE_THRESHOLD``, section 10.3), the block reports
+every number of the run in increasing order, each with that later count, and
+the reported end moves to the offset of the number that ends the run. The
+numbers of a run share one later count, because no mark lies between them.
+Nothing is reported when no
 number at or above the reported end is missing, when the candidate's later
 count is below the threshold, or when the packet is a duplicate or beyond the
 window.
@@ -313,10 +314,8 @@
 
 The test is one comparison of the candidate's later count with the threshold
 at each accepted packet, and the reported end never moves down except with
-the base. When a later change makes the threshold writable, a flow with a
-missing number whose later count meets a lowered threshold is therefore
-reported at its next accepted packet, lowest run first, and a raised
-threshold never repeats a report.
+the base. Section 6.5 gives the outcome of a threshold written during
+traffic.
 
 The verdict gives the kind, released (0 unless in order) and held after the
 packet, for every kind.
@@ -364,6 +363,61 @@
 bits is not defined. Only a packet's state write takes the mask, so the words written
 by the initialization cannot be given an error from the ports.
 
+6.5 Threshold changes
+---------------------
+
+The hole threshold is held in ``HOLE_THRESHOLD`` (section 10.3). It counts
+later arrivals from 1 to 15 and is 3 after a core reset. A written threshold
+applies from one cycle of the access on (section 10.4). Every packet sent to
+its bank from that cycle is tested against the new value, and every packet
+sent before it against the old one, so the first packet of a flow to be
+tested against a new threshold is the flow's next accepted packet after that
+cycle. A duplicate or a packet beyond the window is never tested, whatever
+the threshold.
+
+A write changes no flow state and sends no report by itself, and the reported
+end stays where it is. When the threshold is raised, a number is reported only
+once its later count meets the new value, and no number is reported twice,
+because the reported end never moves down. When the threshold is lowered, a
+flow can hold several runs at or above the reported end whose later counts
+meet it. Such a run is due. The flow's next accepted packet reports the lowest
+due run, with its later count, which can then exceed the threshold. Each
+accepted packet still reports at most one run, so the due runs leave one per
+accepted packet, lowest first. An accepted packet that reports leaves its flow
+with no more due runs than before it, and one that reports nothing leaves no
+due run. Runs that are still due when the flow's packets stop are never
+reported, and the sources' own timer (section 8.2) covers them.
+
+The runs of a flow have distinct later counts, because a mark lies between
+any two of them. When the threshold is lowered from *a* to *b*, the runs that
+become due are those with later counts from *b* to *a* - 1, so a flow that
+holds no due run before the write holds at most *a* - *b* due runs after it.
+A flow holds no due run while the threshold has never been lowered. Runs
+still due from an earlier lowering come in addition to these. The number of
+due runs shrinks only at an accepted packet that makes no run newly due, such
+as an in-order packet or a retransmission of a number already reported.
+While every packet of a flow makes a run due, the reports keep lagging the
+threshold.
+
+For example, with base 100 missing, 101 and 103 held and the threshold
+lowered from 3 to 1, the packets 105, 107, 109, 111, 113 and 115 report 100,
+102, 104, 106, 108 and 110 in turn, each with later count 3. Each of these
+packets opens a gap as its report closes one, so 112 and 114 are still due
+when the flow stops and are not reported. The write left two due runs, the
+most that a lowering from 3 to 1 can leave. When the flow instead goes on
+with 117, 119 and every second number up to 139, each of these packets
+reports the number five below its own, again with later count 3. 134 meets
+the threshold at 135 but is reported at 139, and two runs stay due after it.
+
+The outcome does not depend on the spacing of a flow's packets. A packet
+sent to its bank in the cycle after a same-flow packet that reported a run
+reports the lowest due run like any other, also when the number directly
+above that run's end is held, when the packet fills that number itself, or
+when the packet is in order. For example, with base 100 missing, 101, 102
+and 104 to 106 held and the threshold lowered from 15 to 1, 107 reports 100
+with later count 6, and 108 then reports 103 with later count 5, whether it
+follows one cycle later or more.
+
 7. Ordering of one flow
 =======================
 
@@ -386,15 +440,22 @@
 47:38      flow       flow number
 37:14      seq        the missing sequence number
 13:7       later      later count of the number at the report (section 6.2)
-6:0        spare      reserved, driven 0
+6:0        path       path of the packet whose arrival made the report
 =========  =========  ================================================
 
+The path field is the descriptor's path (section 4.1), whether or not the
+path is tracked for skew, so bit 6 is always 0. Every report of one run
+carries the path of the packet that caused the run.
+
 8.2 Use by the sources
 ----------------------
 
-Every missing number of the window is reported once, at the accepted packet
-that brings its later count to the threshold (section 6.2). It is not
-reported again when its retransmission is lost, and a missing number with
+Every missing number of the window is reported at most once. While the
+threshold stays the same, a number is reported at the accepted packet that
+brings its later count to the threshold (section 6.2). After a lowered
+threshold it can be reported at a later accepted packet, or never (section
+6.5). A number is not reported again when its retransmission is lost, and a
+missing number with
 fewer later arrivals than the threshold is never reported, so sources still
 need a retransmission timer of their own. A packet judged beyond window is
 dropped and counts as no later arrival. Its number is reported like any
@@ -522,7 +583,7 @@
 0x03     ``INJECT_MASK_HIGH``     RW      0x00000000   flip mask bits 63:32
 0x04     ``INJECT_MASK_LOW``      RW      0x00000000   flip mask bits 31:0
 0x05     ``INJECT_CONTROL``       RW      0x00000000   bit 3: armed, bits 2:0: bank
-0x06     ``HOLE_THRESHOLD``       RO      0x00000000   reserved for a later change, reads 0
+0x06     ``HOLE_THRESHOLD``       RW      0x00000003   bits 3:0: hole threshold, later arrivals from 1 to 15
 0x10     ``COUNT_IN_ORDER``       RO      0            verdicts of kind in order
 0x11     ``COUNT_OUT_OF_ORDER``   RO      0            verdicts of kind out of order
 0x12     ``COUNT_DUPLICATE``      RO      0            verdicts of kind duplicate
@@ -534,7 +595,8 @@
 0x18     ``COUNT_SKEW_LOST``      RO      0            skew estimates lost
 =======  =======================  ======  ===========  =======================================================
 
-Counters are 32 bits and wrap. The unused bits of the RW registers read 0.
+Counters are 32 bits and wrap. The unused bits of the RW registers read 0,
+and a write ignores them.
 Writing 1 to bit 3 of ``INJECT_CONTROL`` arms the injection for the bank in
 bits 2:0. The bit reads 1 until the injected write has happened, and is then
 cleared by the block. Writing 0 to bit 3 disarms an injection that has not
@@ -542,14 +604,23 @@
 and the waiting estimates that are not on the port. The message on the port
 is still sent, and cleared estimates are not counted in ``COUNT_SKEW_LOST``.
 
+A read of ``HOLE_THRESHOLD`` returns the threshold in force, so it never
+reads 0. A write takes bits 3:0 and ignores bits 31:4, so it is refused
+exactly when bits 3:0 are 0. A write of 0x14 sets the threshold to 4, and a
+write of 0x10 is refused. A refused write returns the error status and
+leaves the threshold as it was (section 10.4). The write is refused rather
+than taken as 1, so that the controller sees its fault and the block keeps a
+threshold that was written on purpose. Section 6.5 gives the packets that a
+new threshold applies to.
+
 10.4 Access outcomes
 --------------------
 
 A response has error set, and the access has no effect, when the address is
-not in the table, when a read-only register is written (``HOLE_THRESHOLD``
-included), when the access reaches the core while the core is in reset or
-initializing (section 3.1), or when a core reset meets it before the core has
-answered it (section 11). Any other access completes with error clear. A
+not in the table, when a read-only register is written, when
+``HOLE_THRESHOLD`` is written with bits 3:0 equal to 0, when the access
+reaches the core while the core is in reset or initializing (section 3.1),
+or when a core reset meets it before the core has answered it (section 11). Any other access completes with error clear. A
 read returns the register's value at one cycle of the access. A write takes
 effect at one cycle of the access. The data beats of an error response carry
 no meaning.
@@ -575,6 +646,8 @@
 Counter read during traffic                             The value at one cycle of the access; the order against packets of that cycle is free
 Injection armed while the bank has packets in flight    Applies to one of them or to the next packet sent; which one is free (section 6.4)
 ``SKEW_SAMPLES_LOG2`` written during traffic            Takes effect at one cycle of the access; samples of that cycle may fall either side
+``HOLE_THRESHOLD`` written during traffic               Packets sent after one cycle of the access are tested against the new value (section 6.5)
+Same-flow packet one cycle behind a reporting packet    Reports the flow's lowest due run, as at any other spacing (section 6.5)
 Ring reset during an access                             The core completes the access; no response is sent
 Core reset after the core answered an access            The response carries that answer unchanged
 Core reset before the core answered an access           The access is taken again once the core leaves reset, and is answered with error set and without effect
