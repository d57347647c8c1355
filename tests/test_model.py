# =============================================================================
# test_model.py    Unit tests of the tracker reference model
# =============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import rrt_model as rrt
from rrt_model import Descriptor, HoleReport, Kind, ReadySchedule, Tracker

# Run with --wrong to check that a wrong expectation is caught.
WRONG = "--wrong" in sys.argv
if WRONG:
    sys.argv.remove("--wrong")


def offers(*packets, path=40, delay=0):
    """(launch, flow, seq) triples, or with a fourth item the send time."""
    result = []
    for handle, packet in enumerate(packets):
        launch, flow, seq = packet[:3]
        send_time = packet[3] if len(packet) > 3 else -delay
        result.append((launch, Descriptor(flow, seq, path, send_time & 0xFFFFFFFF, handle)))
    return result


def verdicts(result, lane=0):
    return [(record.verdict.kind, record.verdict.released, record.verdict.held)
            for record in result.lanes[lane]]


def holes(result):
    return [report for _, report in result.holes]


# =============================================================================
# Design review cases
# =============================================================================

class ReviewCases(unittest.TestCase):
    def test_repeated_advance_one_cycle_behind(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 5, 9), (1, 5, 11), (2, 5, 12), (3, 5, 13)), []])
        result = tracker.run_segment([offers((0, 5, 10), (1, 5, 14)), []])
        self.assertEqual(result.lanes[0][1].send_edge - result.lanes[0][0].send_edge, 1)
        expected_second = (Kind.IN_ORDER, 3 if WRONG else 0, 0)
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 3, 0), expected_second])
        self.assertEqual(holes(result), [])

    def test_stop_point_hole_reported_once(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 5, 9), (1, 5, 11), (2, 5, 12), (3, 5, 13),
                                            (4, 5, 15), (5, 5, 16), (6, 5, 17)), []])
        self.assertEqual(holes(first), [HoleReport(5, 10, 3), HoleReport(5, 14, 3)])
        self.assertEqual([edge for edge, _ in first.holes], [first.lanes[0][3].send_edge,
                                                             first.lanes[0][6].send_edge])
        result = tracker.run_segment([offers((0, 5, 10), (1, 5, 18)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 3, 3), (Kind.OUT_OF_ORDER, 0, 4)])
        self.assertEqual(holes(result), [HoleReport(5, 14, 3)] if WRONG else [])

    def test_in_order_stream_at_line_rate(self):
        tracker = Tracker()
        result = tracker.run_segment([offers(*[(0, 3, seq) for seq in range(200)]), []])
        self.assertEqual(set(verdicts(result)), {(Kind.IN_ORDER, 0, 0)})
        sends = [record.send_edge for record in result.lanes[0]]
        self.assertEqual(sends, list(range(1, 201)))
        self.assertEqual(holes(result), [])

    def test_state_sources_at_every_distance(self):
        for distance in range(1, 7):
            tracker = Tracker()
            packets = [(distance * index, 21, seq) for index, seq in enumerate((4, 6, 5, 7, 8, 6))]
            result = tracker.run_segment([offers(*packets), []])
            self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.OUT_OF_ORDER, 0, 1),
                                                (Kind.IN_ORDER, 1, 0), (Kind.IN_ORDER, 0, 0),
                                                (Kind.IN_ORDER, 0, 0), (Kind.DUPLICATE, 0, 0)])

    def test_bit_of_the_packet_ahead_kept(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((0, 22, 4), (1, 22, 5), (2, 22, 6), (3, 22, 7),
                                             (4, 22, 5)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0)] * 4 + [(Kind.DUPLICATE, 0, 0)])

    def test_minimum_delay_one_cycle_ahead(self):
        tracker = Tracker()
        tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
        lane = [(0, 9, 0, -500), (100, 9, 1, -400), (101, 9, 2, -450), (103, 9, 3, -420)]
        descriptors = [(launch, Descriptor(flow, seq, path, send & 0xFFFFFFFF, path))
                       for path, (launch, flow, seq, send) in enumerate(lane)]
        result = tracker.run_segment([descriptors, []], fabric_rate=0)
        excess = {message.path: message.mean for _, message in result.skew}
        self.assertEqual(excess, {0: 0, 1: 0, 2: 50, 3: 20})

    def test_reset_leaves_flows_empty(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 17, 1000), (1, 17, 1001)), []])
        tracker.core_reset()
        tracker.initialization_done()
        result = tracker.run_segment([offers((0, 17, 1002), (1, 17, 1003)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0)] * 2)

    def test_full_hole_queue_loses_nothing(self):
        tracker = Tracker()
        packets = [(0, flow, seq) for flow in range(0, 200, 2) for seq in (102, 103, 104)]
        result = tracker.run_segment([offers(*[(0, flow, 100) for flow in range(0, 200, 2)]), []])
        result = tracker.run_segment([offers(*packets), []], hole_ready=ReadySchedule(until=1000),
                                     loose=True)
        self.assertEqual(holes(result), [HoleReport(flow, 101, 3) for flow in range(0, 200, 2)])

    def test_double_error_recovery(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 6, 99), (10, 6, 102), (20, 6, 105)), []])
        tracker.register_write(rrt.INJECT_MASK_LOW, 0x0000_0009)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 6)
        tracker.run_segment([offers((0, 6, 102)), []])
        self.assertEqual(tracker.register_read(rrt.INJECT_CONTROL).data, 6)
        result = tracker.run_segment([offers((0, 6, 101), (1, 6, 101), (2, 6, 102), (3, 6, 103),
                                             (4, 6, 104), (5, 6, 105)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.DUPLICATE, 0, 0)]
                         + [(Kind.IN_ORDER, 0, 0)] * 4)
        self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 1)

    def test_single_error_corrected(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 6, 99), (10, 6, 102), (20, 6, 105)), []])
        tracker.register_write(rrt.INJECT_MASK_HIGH, 1 << 28)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 6)
        tracker.run_segment([offers((0, 6, 102)), []])
        result = tracker.run_segment([offers((0, 6, 101), (10, 6, 100)), []])
        self.assertEqual(verdicts(result), [(Kind.OUT_OF_ORDER, 0, 3), (Kind.IN_ORDER, 2, 1)])
        self.assertEqual(tracker.register_read(rrt.COUNT_CORRECTED).data, 1)

    def test_forwarded_packet_hides_error(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 6, 99)), []])
        tracker.register_write(rrt.INJECT_MASK_LOW, 0x3)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 6)
        tracker.run_segment([offers((0, 6, 99), (2, 6, 101)), []])
        result = tracker.run_segment([offers((0, 6, 100)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 1, 0)])
        self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 0)

    def test_copy_one_and_two_behind(self):
        for spacing in (1, 2):
            tracker = Tracker()
            tracker.run_segment([offers((0, 21, 99)), []])
            result = tracker.run_segment([offers((0, 21, 105), (spacing, 21, 105), (20, 21, 107)), []])
            self.assertEqual(verdicts(result), [(Kind.OUT_OF_ORDER, 0, 1), (Kind.DUPLICATE, 0, 1),
                                                (Kind.OUT_OF_ORDER, 0, 2)])
            self.assertEqual(holes(result), [])

    def test_rejected_packet_ahead_adds_nothing(self):
        def sample(launch, seq, path, delay):
            return (launch, Descriptor(7, seq, path, -delay & 0xFFFFFFFF))

        tracker = Tracker()
        tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
        tracker.run_segment([[sample(0, 99, 1, 400)], []], fabric_rate=0)
        result = tracker.run_segment([[sample(0, 300, 2, 50), sample(1, 110, 3, 500),
                                       sample(20, 172, 4, 450)], []], fabric_rate=0)
        self.assertEqual(verdicts(result), [(Kind.BEYOND_WINDOW, 0, 0), (Kind.OUT_OF_ORDER, 0, 1),
                                            (Kind.OUT_OF_ORDER, 0, 2)])
        self.assertEqual([(message.path, message.mean) for _, message in result.skew], [(3, 100), (4, 50)])

    def test_masked_write_seen_from_distance_six(self):
        for distance in range(1, 9):
            tracker = Tracker()
            tracker.run_segment([offers((0, 18, 99)), []])
            tracker.register_write(rrt.INJECT_MASK_LOW, 1)
            tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 2)
            result = tracker.run_segment([offers((0, 18, 100), (distance, 18, 101)), []])
            self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0)] * 2)
            self.assertEqual(tracker.register_read(rrt.COUNT_CORRECTED).data, int(distance >= 6))

    def test_offset_from_the_view_base(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 9, 99), (10, 9, 101), (20, 10, 99), (30, 10, 101)), []])
        result = tracker.run_segment([offers((0, 9, 100), (1, 9, 102), (2, 9, 110)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 1, 0), (Kind.IN_ORDER, 0, 0),
                                            (Kind.OUT_OF_ORDER, 0, 1)])
        result = tracker.run_segment([offers((0, 10, 100), (1, 10, 102), (20, 10, 103)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 1, 0), (Kind.IN_ORDER, 0, 0),
                                            (Kind.IN_ORDER, 0, 0)])

    def test_injection_taken_in_flight(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 3, 9), (1, 11, 9)), []])
        with self.assertRaises(rrt.ModelAmbiguity):
            tracker.injection_taken(3)
        tracker.register_write(rrt.INJECT_MASK_LOW, 1 << 17)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 3)
        with self.assertRaises(rrt.ModelAmbiguity):
            tracker.injection_taken(4)
        tracker.injection_taken(11)
        self.assertEqual(tracker.register_read(rrt.INJECT_CONTROL).data, 3)
        result = tracker.run_segment([offers((0, 3, 10), (1, 11, 10)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0)] * 2)
        self.assertEqual(tracker.register_read(rrt.COUNT_CORRECTED).data, 1)

    def test_disarm_before_the_injection(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 6, 99), (10, 6, 102)), []])
        tracker.register_write(rrt.INJECT_MASK_LOW, 0x0000_0009)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 6)
        tracker.register_write(rrt.INJECT_CONTROL, 6)
        self.assertEqual(tracker.register_read(rrt.INJECT_CONTROL).data, 0x8 | 6 if WRONG else 6)
        with self.assertRaises(rrt.ModelAmbiguity):
            tracker.injection_taken(14)
        result = tracker.run_segment([offers((0, 6, 100)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 1)])
        result = tracker.run_segment([offers((0, 6, 101)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 1, 0)])
        self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 0)


# =============================================================================
# Murphi counterexamples
# =============================================================================

class CounterexampleCases(unittest.TestCase):
    def arm(self, tracker, mask, bank):
        tracker.register_write(rrt.INJECT_MASK_HIGH, mask >> 32)
        tracker.register_write(rrt.INJECT_MASK_LOW, mask & 0xFFFFFFFF)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | bank)

    def sends(self, result):
        return [record.send_edge for record in result.lanes[0]]

    def test_error_behind_a_w1_view_never_seen(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 11, 10)), []])
        self.arm(tracker, 1 << 4 | 1 << 30, 3)
        result = tracker.run_segment([offers((0, 11, 13), (5, 11, 11), (6, 11, 11)), []])
        self.assertEqual(self.sends(result), [1, 6, 7])
        self.assertEqual(verdicts(result), [(Kind.OUT_OF_ORDER, 0, 1), (Kind.IN_ORDER, 0, 1),
                                            (Kind.DUPLICATE, 0, 1)])
        result = tracker.run_segment([offers((0, 11, 12)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 1, 0)])
        self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 0)
        self.assertEqual(tracker.register_read(rrt.INJECT_CONTROL).data, 3)

    def test_older_base_of_an_empty_flow(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((0, 5, 1000), (1, 5, 1000 + (1 << 23))),
                                      offers((0, 6, 1000), (1, 6, 1128))])
        self.assertEqual(verdicts(result, 0), [(Kind.IN_ORDER, 0, 0), (Kind.DUPLICATE, 0, 0)])
        self.assertEqual(verdicts(result, 1), [(Kind.IN_ORDER, 0, 0), (Kind.BEYOND_WINDOW, 0, 0)])
        result = tracker.run_segment([offers((0, 5, 1001)), offers((0, 6, 1128))])
        self.assertEqual(verdicts(result, 0), [(Kind.IN_ORDER, 0, 0)])
        self.assertEqual(verdicts(result, 1), [(Kind.OUT_OF_ORDER, 0, 1)])

    def test_duplicate_behind_an_advance_keeps_reported(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 7, 9), (10, 7, 12), (20, 7, 13), (30, 7, 14)), []])
        result = tracker.run_segment([offers((0, 7, 10), (1, 7, 10), (2, 7, 15)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 3), (Kind.DUPLICATE, 0, 3),
                                            (Kind.OUT_OF_ORDER, 0, 4)])
        self.assertEqual(holes(first) + holes(result), [HoleReport(7, 10, 3), HoleReport(7, 11, 3)])

    def test_pipeline_fixes_shortest_cases(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((0, 1, 0), (1, 1, 1)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.IN_ORDER, 0, 0)])

        result = tracker.run_segment([offers((0, 2, 0), (1, 2, 2), (2, 2, 3), (3, 2, 0)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.OUT_OF_ORDER, 0, 1),
                                            (Kind.OUT_OF_ORDER, 0, 2), (Kind.DUPLICATE, 0, 2)])
        result = tracker.run_segment([offers((0, 2, 4)), []])
        self.assertEqual(holes(result), [HoleReport(2, 1, 3)])

        result = tracker.run_segment([offers((0, 3, 0), (5, 3, 0)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.DUPLICATE, 0, 0)])
        result = tracker.run_segment([offers((0, 4, 0), (1, 4, 0)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.DUPLICATE, 0, 0)])

    def test_minimum_delay_through_a_duplicate(self):
        tracker = Tracker()
        tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
        lane = [(0, 8, 0, -1), (1, 8, 1, 0), (2, 8, 1, -1), (40, 8, 2, -3), (50, 8, 3, -1)]
        descriptors = [(launch, Descriptor(flow, seq, path, send & 0xFFFFFFFF, path))
                       for path, (launch, flow, seq, send) in enumerate(lane)]
        result = tracker.run_segment([descriptors, []], fabric_rate=0)
        self.assertEqual([kind for kind, _, _ in verdicts(result)],
                         [Kind.IN_ORDER, Kind.IN_ORDER, Kind.DUPLICATE, Kind.IN_ORDER, Kind.IN_ORDER])
        excess = {message.path: message.mean for _, message in result.skew}
        self.assertEqual(excess, {0: 0, 1: 0, 3: 3, 4: 1})

    def test_single_error_under_the_older_base(self):
        base = 0x3A5E10
        for flip, second, kind in ((1 << 23, base + (1 << 23), Kind.DUPLICATE),
                                   (1 << 7, base + 128, Kind.BEYOND_WINDOW)):
            tracker = Tracker()
            tracker.run_segment([offers((0, 12, base - 1), (10, 12, base + 1), (20, 12, base + 2)), []])
            self.arm(tracker, flip, 4)
            tracker.run_segment([offers((0, 12, base + 1)), []])
            result = tracker.run_segment([offers((0, 12, base), (1, 12, second)), []])
            self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 2, 0), (kind, 0, 0)])
            self.assertEqual(tracker.register_read(rrt.COUNT_CORRECTED).data, 1)

    def test_older_base_of_a_damaged_state(self):
        base = 0x454500
        first = base - 200
        for second, kind in ((first + (1 << 23), Kind.DUPLICATE), (first + 128, Kind.BEYOND_WINDOW)):
            tracker = Tracker()
            tracker.run_segment([offers((0, 14, base - 1), (10, 14, base + 1), (20, 14, base + 2)), []])
            self.arm(tracker, 1 << 2 | 1 << 61, 6)
            tracker.run_segment([offers((0, 14, base + 1)), []])
            result = tracker.run_segment([offers((0, 14, first), (1, 14, second)), []])
            self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (kind, 0, 0)])
            self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 1)

    def test_reports_held_on_the_port_while_their_numbers_arrive(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 9, 1)), []])
        result = tracker.run_segment([offers((0, 9, 3), (1, 9, 5), (2, 9, 6), (3, 9, 7), (4, 9, 2),
                                             (5, 9, 4)), []], hole_ready=ReadySchedule(until=1000))
        self.assertEqual(verdicts(result)[4:], [(Kind.IN_ORDER, 1, 3), (Kind.IN_ORDER, 3, 0)])
        expected = [HoleReport(9, 2, 3), HoleReport(9, 4, 3)]
        self.assertEqual(holes(result), expected[:1] if WRONG else expected)


# =============================================================================
# Specification cases
# =============================================================================

class SpecificationCases(unittest.TestCase):
    def test_latency_and_transfer(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((3, 1, 7)), []])
        record = result.lanes[0][0]
        self.assertEqual((record.transfer_edge, record.send_edge, record.verdict_edge), (3, 4, 11))

    def test_collision_order(self):
        tracker = Tracker()
        lane0 = offers((0, 8, 1), (0, 16, 1), (0, 24, 1))
        lane1 = offers((0, 32, 1), (0, 40, 1), (0, 48, 1))
        result = tracker.run_segment([lane0, lane1])
        sends = [[record.send_edge for record in records] for records in result.lanes]
        self.assertEqual(sends, [[1, 3, 5], [2, 4, 6]])
        self.assertEqual(tracker.register_read(rrt.COUNT_COLLISIONS).data, 5)

    def test_same_flow_on_both_lanes(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 4, 3)), []])
        result = tracker.run_segment([offers((0, 4, 5)), offers((0, 4, 4))])
        self.assertEqual(verdicts(result, 0), [(Kind.OUT_OF_ORDER, 0, 1)])
        self.assertEqual(verdicts(result, 1), [(Kind.IN_ORDER, 1, 0)])

    def test_window_edges(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 2, 999)), []])
        base = 1000
        packets = [(0, 2, (base + offset) % rrt.SEQ_MODULUS)
                   for offset in (127, 128, (1 << 23) - 1, 1 << 23)]
        result = tracker.run_segment([offers(*[(index * 10, *packet[1:])
                                               for index, packet in enumerate(packets)]), []])
        kinds = [kind for kind, _, _ in verdicts(result)]
        self.assertEqual(kinds, [Kind.OUT_OF_ORDER, Kind.BEYOND_WINDOW, Kind.BEYOND_WINDOW,
                                 Kind.DUPLICATE])

    def test_stale_far_edge(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 3, 99), *[(0, 3, 100 + k) for k in range(1, 128)]), []])
        result = tracker.run_segment([offers((0, 3, 100), (1, 3, 228), (10, 3, 228)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 127, 0), (Kind.BEYOND_WINDOW, 0, 0),
                                            (Kind.IN_ORDER, 0, 0)])

    def test_empty_flow_one_cycle_apart(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((0, 11, 100), (1, 11, 103), (2, 11, 101)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.OUT_OF_ORDER, 0, 1),
                                            (Kind.IN_ORDER, 0, 1)])

    def test_hole_after_advance_reported_once(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 12, 9), (5, 12, 12), (10, 12, 13), (15, 12, 14)), []])
        result = tracker.run_segment([offers((0, 12, 10), (1, 12, 15)), []])
        self.assertEqual(holes(first) + holes(result), [HoleReport(12, 10, 3), HoleReport(12, 11, 3)])

    def test_sequence_wrap(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 13, 0xFFFFFD)), []])
        result = tracker.run_segment([offers((0, 13, 0xFFFFFF), (1, 13, 0x000000),
                                             (2, 13, 0xFFFFFE), (3, 13, 0x000001)), []])
        self.assertEqual(verdicts(result), [(Kind.OUT_OF_ORDER, 0, 1), (Kind.OUT_OF_ORDER, 0, 2),
                                            (Kind.IN_ORDER, 2, 0), (Kind.IN_ORDER, 0, 0)])

    def test_delay_limits(self):
        self.assertEqual(rrt.packet_delay(100, 200), 0)
        self.assertEqual(rrt.packet_delay(5, 0xFFFFFFF0), 21)
        self.assertEqual(rrt.packet_delay(1 << 20, 0), rrt.DELAY_LIMIT)

    def test_two_samples_of_one_path(self):
        tracker = Tracker()
        tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 1)
        tracker.run_segment([offers((0, 0, 1)), offers((0, 1, 1))], fabric_rate=0)
        lane0 = [(0, Descriptor(0, 2, 7, (-10) & 0xFFFFFFFF)), (40, Descriptor(0, 3, 7, (-30) & 0xFFFFFFFF))]
        lane1 = [(40, Descriptor(1, 2, 7, (-50) & 0xFFFFFFFF)), (100, Descriptor(1, 3, 7, (-90) & 0xFFFFFFFF))]
        result = tracker.run_segment([lane0, lane1], fabric_rate=0)
        estimates = [(message.mean, message.largest) for _, message in result.skew]
        self.assertEqual(estimates, [(20, 30), (70, 90)])

    def test_pair_with_one_sample_per_estimate(self):
        tracker = Tracker()
        tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
        tracker.run_segment([offers((0, 0, 1)), offers((0, 1, 1))], fabric_rate=0)
        lane0 = [(0, Descriptor(0, 2, 9, (-10) & 0xFFFFFFFF))]
        lane1 = [(0, Descriptor(1, 2, 9, (-50) & 0xFFFFFFFF))]
        result = tracker.run_segment([lane0, lane1], fabric_rate=0)
        estimates = [(message.path, message.mean) for _, message in result.skew]
        self.assertEqual(estimates, [(9, 50 if WRONG else 10)])
        self.assertEqual(tracker.register_read(rrt.COUNT_SKEW_LOST).data, 1)

    def test_skew_write_frees_the_port_estimate(self):
        def run(write):
            tracker = Tracker()
            tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
            tracker.run_segment([offers((0, 0, 1)), []], fabric_rate=0)
            lane0 = [(0, Descriptor(0, 2, 5, 0)), (400, Descriptor(0, 3, 6, 0)), (420, Descriptor(0, 4, 5, 0))]
            result = tracker.run_segment([lane0, []], fabric_rate=0, skew_ready=ReadySchedule(until=700),
                                         skew_log2_write=write)
            return [message.path for _, message in result.skew], tracker.register_read(rrt.COUNT_SKEW_LOST).data

        self.assertEqual(run((0, 100, 300)), ([5, 6, 5], 0))
        self.assertEqual(run(None), ([5, 6], 1))

    def test_skew_write_limits(self):
        near = [(0, Descriptor(0, 2, 5, 0)), (250, Descriptor(0, 3, 6, 0))]
        two = [(0, Descriptor(0, 2, 5, 0)), (1, Descriptor(0, 3, 6, 0))]
        for lane0, schedule in ((near, rrt.HIGH), (two, ReadySchedule(until=700))):
            tracker = Tracker()
            tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0)
            tracker.run_segment([offers((0, 0, 1)), []], fabric_rate=0)
            with self.assertRaises(rrt.ModelAmbiguity):
                tracker.run_segment([lane0, []], fabric_rate=0, skew_ready=schedule,
                                    skew_log2_write=(0, 100, 300))

    def test_register_outcomes(self):
        tracker = Tracker()
        self.assertEqual(tracker.register_read(rrt.ID).data, rrt.IDENTIFIER)
        self.assertTrue(tracker.register_write(rrt.HOLE_THRESHOLD_REG, 5).error)
        self.assertTrue(tracker.register_read(0x07).error)
        self.assertEqual(tracker.register_write(rrt.SKEW_SAMPLES_LOG2, 0xFFFFFFFF).error, False)
        self.assertEqual(tracker.register_read(rrt.SKEW_SAMPLES_LOG2).data, 7)
        tracker.core_reset()
        self.assertTrue(tracker.register_read(rrt.STATUS).error)
        tracker.initialization_done()
        self.assertEqual(tracker.register_read(rrt.SKEW_SAMPLES_LOG2).data, 4)

    def test_ring_station(self):
        tracker = Tracker()
        passed = tracker.ring_frame(rrt.ring_header(rrt.ID, hops=3), 0x1234)
        self.assertEqual((passed.kind, passed.header), ("pass", rrt.ring_header(rrt.ID, hops=2)))
        response = tracker.ring_frame(rrt.ring_header(rrt.ID), 0)
        self.assertEqual((response.header, response.data), (0x8000, rrt.IDENTIFIER))

    def test_uniform_throughput(self):
        generator = random.Random(5)
        tracker = Tracker()
        lanes = [[(0, Descriptor(generator.randrange(1024), index, 40)) for index in range(3000)]
                 for _ in range(2)]
        result = tracker.run_segment(lanes)
        self.assertGreaterEqual(result.descriptors_per_cycle, 1.75)


# =============================================================================
# Hole reports
# =============================================================================

class HoleCases(unittest.TestCase):
    def sends(self, result):
        return [record.send_edge for record in result.lanes[0]]

    def test_every_hole_after_three_later_arrivals(self):
        tracker = Tracker()
        result = tracker.run_segment([offers((0, 5, 9), (1, 5, 11), (2, 5, 13), (3, 5, 14),
                                             (4, 5, 15)), []])
        self.assertEqual([report.seq for report in holes(result)], [10] if WRONG else [10, 12])

    def test_worked_example(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 5, 9)), []])
        result = tracker.run_segment([offers((0, 5, 11), (10, 5, 13), (20, 5, 14), (30, 5, 15)), []])
        sends = {record.descriptor.seq: record.send_edge for record in result.lanes[0]}
        expected = [(sends[14], HoleReport(5, 10, 3)), (sends[15], HoleReport(5, 12, 3))]
        if WRONG:
            expected[1] = (sends[14], HoleReport(5, 12, 3))
        self.assertEqual(result.holes, expected)
        self.assertEqual(tracker.register_read(rrt.COUNT_HOLES).data, 2)

    def test_run_of_three_at_one_arrival(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 6, 19), (10, 6, 23), (20, 6, 24)), []])
        result = tracker.run_segment([offers((0, 6, 25), (10, 6, 26)), []])
        edge = result.lanes[0][0].send_edge
        self.assertEqual(result.holes, [(edge, HoleReport(6, seq, 3)) for seq in (20, 21, 22)])
        self.assertEqual(verdicts(result), [(Kind.OUT_OF_ORDER, 0, 3), (Kind.OUT_OF_ORDER, 0, 4)])
        self.assertEqual(tracker.register_read(rrt.COUNT_HOLES).data, 1 if WRONG else 3)

    def test_filled_hole_passed_by_the_base(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 7, 9), (10, 7, 11), (20, 7, 13), (30, 7, 14),
                                            (40, 7, 15)), []])
        self.assertEqual(holes(first), [HoleReport(7, 10, 3), HoleReport(7, 12, 3)])
        result = tracker.run_segment([offers((0, 7, 12), (10, 7, 10), (20, 7, 17), (30, 7, 18),
                                             (40, 7, 19)), []])
        self.assertEqual(verdicts(result)[:2], [(Kind.OUT_OF_ORDER, 0, 5), (Kind.IN_ORDER, 5, 0)])
        expected = [HoleReport(7, 16, 3)]
        if WRONG:
            expected.insert(0, HoleReport(7, 12, 3))
        self.assertEqual(holes(result), expected)

    def test_repeated_advance_reports_once(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 5, 9), (10, 5, 12), (20, 5, 13), (30, 5, 14)), []])
        self.assertEqual(holes(first), [HoleReport(5, 10, 3), HoleReport(5, 11, 3)])
        result = tracker.run_segment([offers((0, 5, 10), (1, 5, 15), (2, 5, 17), (3, 5, 18),
                                             (4, 5, 19)), []])
        self.assertEqual(self.sends(result), [1, 2, 3, 4, 5])
        self.assertEqual(verdicts(result)[:2], [(Kind.IN_ORDER, 0, 3), (Kind.OUT_OF_ORDER, 0, 4)])
        expected = [HoleReport(5, 16, 3)]
        if WRONG:
            expected.insert(0, HoleReport(5, 11, 4))
        self.assertEqual(holes(result), expected)

    def test_double_error_inside_a_reported_run(self):
        tracker = Tracker()
        first = tracker.run_segment([offers((0, 6, 19), (10, 6, 23), (20, 6, 24), (30, 6, 25)), []])
        self.assertEqual(holes(first), [HoleReport(6, seq, 3) for seq in (20, 21, 22)])
        tracker.register_write(rrt.INJECT_MASK_LOW, 0x0000_0300)
        tracker.register_write(rrt.INJECT_CONTROL, 0x8 | 6)
        tracker.run_segment([offers((0, 6, 23)), []])

        # The reported end goes with the damaged word, so 22 is due again.
        result = tracker.run_segment([offers((0, 6, 21), (10, 6, 24), (20, 6, 25), (30, 6, 26)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 0), (Kind.OUT_OF_ORDER, 0, 1),
                                            (Kind.OUT_OF_ORDER, 0, 2), (Kind.OUT_OF_ORDER, 0, 3)])
        self.assertEqual(holes(result), [HoleReport(6, 22, 3)] if WRONG
                         else [HoleReport(6, 22, 3), HoleReport(6, 23, 3)])
        self.assertEqual(tracker.register_read(rrt.COUNT_UNCORRECTED).data, 1)
        self.assertEqual(tracker.register_read(rrt.COUNT_HOLES).data, 5)

    def test_in_order_packet_never_reports(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 4, 99), (10, 4, 102), (20, 4, 103)), []])
        result = tracker.run_segment([offers((0, 4, 100)), []])
        self.assertEqual(verdicts(result), [(Kind.IN_ORDER, 0, 2)])
        self.assertEqual(holes(result), [])
        result = tracker.run_segment([offers((0, 4, 104)), []])
        self.assertEqual(holes(result), [HoleReport(4, 101, 4 if WRONG else 3)])

    def test_run_up_to_the_far_edge(self):
        tracker = Tracker()
        tracker.run_segment([offers((0, 3, 999)), []])
        far = [(index, 3, 1000 + offset) for index, offset in enumerate((125, 126, 127))]
        result = tracker.run_segment([offers(*far), []])
        self.assertEqual(len(holes(result)), 124 if WRONG else 125)
        self.assertEqual(holes(result)[-1], HoleReport(3, 1124, 3))
        self.assertEqual(tracker.register_read(rrt.COUNT_HOLES).data, 125)

    def test_hole_queue_counts_runs(self):
        for flows, stops in ((range(4), False), (range(12), True)):
            tracker = Tracker()
            tracker.run_segment([offers(*[(0, flow, seq) for flow in flows for seq in (99, 121, 122)]), []])
            lane = offers(*[(0, flow, 123) for flow in flows])
            if stops != WRONG:
                with self.assertRaises(rrt.ModelAmbiguity):
                    tracker.run_segment([lane, []])
            else:
                result = tracker.run_segment([lane, []])
                self.assertEqual(len(holes(result)), 21 * len(flows))

    def test_rule_against_later_counts(self):
        """Each missing number is reported once, at the packet that brings its
        later count to the threshold, for any fixed threshold."""
        generator = random.Random(11)
        for threshold in (1, 2, 3, 4, 7):
            table = rrt.FlowTable(threshold)
            reported: set[int] = set()
            for _ in range(3000):
                state = table.states[0]
                base = 0 if state is None else state.base
                judgment = table.judge(0, base + generator.randrange(-3, 140), 0)
                state = table.states[0]
                due = []
                if judgment.accepted:
                    reported = {seq for seq in reported if seq >= state.base}
                    marks = state.offset_marks()
                    for offset in range(rrt.WINDOW):
                        seq = state.base + offset
                        later = bin(marks >> offset + 1).count("1")
                        if not marks >> offset & 1 and seq not in reported and later >= threshold:
                            due.append(rrt.HoleReport(0, seq, later))
                    reported |= {report.seq for report in due}
                if WRONG and due:
                    due.pop()
                self.assertEqual(list(judgment.holes), due)


if __name__ == "__main__":
    unittest.main()
