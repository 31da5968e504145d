import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vwb_ref
from vwb_ref import Mismatch, StimulusError, TraceChecker, bank_of

LINE_X = 0x000001230
LINE_Y = 0x000001238              # another line, a different bank
ZERO = "0" * 32


def line_data(value):
    return "%0128x" % sum(value << (128 * chunk) for chunk in range(4))


def chunk_data(value):
    return "%032x" % value


class Trace:
    def __init__(self):
        self.lines = ["TRACE 0 RST core", "TRACE 10 OPEN"]

    def add(self, cycle, text):
        self.lines.append("TRACE %d %s" % (cycle, text))
        return self

    def store(self, cycle, line, epoch, value):
        return self.add(cycle, "ST %09x %d %s" % (line, epoch, line_data(value)))

    def probe(self, cycle, line, epoch, status, value=0, number=0, chunk=0):
        self.add(cycle, "PR %d %010x %d" % (number, (line << 6) | (chunk << 4), epoch))
        return self.add(cycle + 7, "PA %d %s %s" % (number, status, chunk_data(value) if status == "FORWARD" else ZERO))

    def check(self, cycle, line, epoch, conflict, wait):
        self.add(cycle, "SC %09x %d" % (line, epoch))
        return self.add(cycle + 7, "SR %d %d" % (conflict, wait))

    def commit(self, cycle, epoch):
        return self.add(cycle, "EC %d" % epoch)

    def drain(self, cycle, line, value):
        return self.add(cycle, "DR %09x %s" % (line, line_data(value)))

    # A ring cycle is four core cycles, and every byte leaves eight ring cycles after it entered.
    def frame(self, cycle, request, answer=None):
        answer = request if answer is None else answer
        for position, value in enumerate(request):
            self.add(cycle + 4 * position, "RI %d %02x" % (cycle // 4 + position, value))
        for position, value in enumerate(answer):
            self.add(cycle + 4 * (position + 8), "RO %d %02x" % (cycle // 4 + position + 8, value))
        return self

    def read(self, cycle, address, value, status=0):
        return self.frame(cycle, [0x5A, address, 0x00, 0x00], [0x5A, 0x40 | address, value, status])

    def write(self, cycle, address, value, status=0):
        return self.frame(cycle, [0x5A, 0x80 | address, value, 0x00], [0x5A, 0xC0 | address, value, status])

    def run(self, proposed=False):
        return TraceChecker(proposed).run(self.lines)


class ProbeAndCheckRules(unittest.TestCase):
    def setUp(self):
        # epochs 0, 1 and 2 each write line X
        self.trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).store(22, LINE_X, 2, 0xA2)

    def test_dr1_probe_sees_strictly_older(self):
        self.trace.probe(30, LINE_X, 1, "FORWARD", 0xA0).run()

    def test_dr1_probe_same_epoch_rejected(self):
        with self.assertRaises(Mismatch):
            self.trace.probe(30, LINE_X, 1, "FORWARD", 0xA1).run()

    def test_dr1_check_conflicts_with_same_and_younger(self):
        self.trace.check(30, LINE_X, 1, 1, 1).add(40, "RP 1").run()

    def test_dr1_check_without_conflict_rejected(self):
        with self.assertRaises(Mismatch):
            self.trace.check(30, LINE_X, 1, 0, 1).run()

    def test_dr2_after_youngest(self):
        self.trace.probe(30, LINE_X, 3, "FORWARD", 0xA2).run()

    def test_dr2_probe_in_commit_cycle_sees_epoch_uncommitted(self):
        self.trace.commit(30, 0).probe(30, LINE_X, 0, "MISS").run()

    def test_dr2_code_of_committed_epoch_before_processing(self):
        self.trace.commit(30, 0).probe(31, LINE_X, 0, "MISS")
        with self.assertRaises(StimulusError):
            self.trace.run()

    def test_probe_before_store_window(self):
        # a store in the probe's cycle or the next may or may not be seen, two cycles later it must be
        Trace().store(20, LINE_X, 0, 0xA0).probe(19, LINE_X, 1, "MISS").probe(21, LINE_X, 1, "MISS", number=1,
                                                                              chunk=1).run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).probe(22, LINE_X, 1, "MISS").run()

    def test_forward_data_is_the_chunk(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0)
        trace.probe(30, LINE_X, 1, "FORWARD", 0xA0, chunk=2).run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).probe(30, LINE_X, 1, "FORWARD", 0xA1).run()


class CommitAndDrain(unittest.TestCase):
    def test_dr3_dr17_late_store_enters_committed(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).store(22, LINE_X, 0, 0xB0)
        trace.drain(40, LINE_X, 0xA0).drain(45, LINE_X, 0xB0).run()

    def test_drain_of_uncommitted_rejected(self):
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).drain(40, LINE_X, 0xA0).run()

    def test_drain_order_per_bank(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 0, 0xB0).commit(22, 0)
        with self.assertRaises(Mismatch):
            trace.drain(40, LINE_X, 0xB0).run()

    def test_lines_of_different_banks_in_any_order(self):
        self.assertNotEqual(bank_of(LINE_X), bank_of(LINE_Y))
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 0, 0xC0).commit(22, 0)
        trace.drain(40, LINE_Y, 0xC0).drain(42, LINE_X, 0xA0).run()

    def test_dr8_draining_version_stays_forwardable(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0)
        trace.probe(60, LINE_X, 1, "FORWARD", 0xA0).drain(60, LINE_X, 0xA0).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).drain(60, LINE_X, 0xA0)
        trace.probe(58, LINE_X, 1, "MISS")
        with self.assertRaises(Mismatch):
            trace.run()

    def test_drained_version_window(self):
        # accepted by L2 in cycle 60: seen from 59 back, free in 60 to 67, gone from 68
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).drain(60, LINE_X, 0xA0)
        trace.probe(59, LINE_X, 1, "FORWARD", 0xA0).probe(60, LINE_X, 1, "MISS", number=1)
        trace.probe(67, LINE_X, 1, "FORWARD", 0xA0).probe(68, LINE_X, 1, "MISS").run()
        for cycle, status, value in [(59, "MISS", 0), (68, "FORWARD", 0xA0)]:
            trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).drain(60, LINE_X, 0xA0)
            with self.assertRaises(Mismatch):
                trace.probe(cycle, LINE_X, 1, status, value).run()

    def test_commit_order_and_store_pointer(self):
        with self.assertRaises(Mismatch):
            Trace().commit(20, 0).commit(40, 1).commit(60, 2).run()

    def test_commit_processed_at_edge_a_plus_8(self):
        # before edge 38 code 0 still means epoch 0, so the core may not use it, and the line may not drain
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).commit(30, 0)
        trace.probe(38, LINE_X, 0, "FORWARD", 0xA1).drain(38, LINE_X, 0xA0).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).commit(30, 0)
        with self.assertRaises(Mismatch):
            trace.drain(37, LINE_X, 0xA0).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).commit(30, 0)
        with self.assertRaises(StimulusError):
            trace.probe(37, LINE_X, 0, "FORWARD", 0xA1).run()

    def test_no_commit_accepted_before_processing(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).commit(30, 0)
        trace.commit(38, 1).drain(50, LINE_X, 0xA0).drain(52, LINE_X, 0xA1).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).commit(30, 0)
        with self.assertRaises(Mismatch):
            trace.commit(37, 1).run()

    def test_out_of_order_commit_ignored(self):
        # ec(3) at O = 0 leaves O alone, so code 3 keeps meaning epoch 3 and epoch 0 stays uncommitted
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(30, 3).probe(31, LINE_X, 3, "FORWARD", 0xA0)
        trace.probe(40, LINE_X, 3, "FORWARD", 0xA0).commit(40, 0).drain(60, LINE_X, 0xA0).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(30, 3)
        with self.assertRaises(Mismatch):
            trace.drain(50, LINE_X, 0xA0).run()


class RollbackAndReplay(unittest.TestCase):
    def conflict(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).store(22, LINE_Y, 1, 0xC1)
        return trace.check(30, LINE_X, 1, 1, 1)

    def test_dr4_commit_of_rolled_back_epoch_dropped(self):
        trace = self.conflict().commit(32, 0).commit(45, 1).add(50, "RP 1")
        trace.store(52, LINE_X, 1, 0xD1).commit(60, 1).drain(80, LINE_X, 0xA0).drain(85, LINE_X, 0xD1).run()
        trace = self.conflict().commit(32, 0).commit(45, 1).add(50, "RP 1").drain(80, LINE_X, 0xA0)
        with self.assertRaises(Mismatch):
            trace.drain(85, LINE_Y, 0xC1).run()

    def test_dr5_replay_epoch(self):
        with self.assertRaises(Mismatch):
            self.conflict().add(50, "RP 0").run()

    def test_probes_retry_during_rollback(self):
        self.conflict().probe(40, LINE_Y, 2, "RETRY").probe(40, LINE_X, 0, "MISS", number=1).add(50, "RP 1").run()
        with self.assertRaises(Mismatch):
            self.conflict().probe(40, LINE_Y, 2, "FORWARD", 0xC1).add(50, "RP 1").run()

    def test_commit_dropped_by_rollback_in_its_window(self):
        # rollback of 0 from cycle 37 (conflict) through 45 (handshake), replayed store of epoch 0 in cycle 46
        def rollback_of_0():
            trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1)
            return trace.check(30, LINE_X, 0, 1, 0)
        for accepted in (30, 38):
            trace = rollback_of_0().commit(accepted, 0).add(45, "RP 0").store(46, LINE_X, 0, 0xB0)
            with self.assertRaises(Mismatch):
                trace.drain(60, LINE_X, 0xB0).run()
        trace = rollback_of_0().add(45, "RP 0").store(46, LINE_X, 0, 0xB0).commit(46, 0)
        trace.drain(60, LINE_X, 0xB0).run()

    def test_code_free_after_dropped_commit(self):
        # ec(0) during the rollback of 0 is dropped, so code 0 keeps meaning epoch 0 before edge 46
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1).check(30, LINE_X, 0, 1, 0)
        trace.commit(38, 0).add(40, "RP 0").probe(41, LINE_Y, 0, "MISS").probe(50, LINE_Y, 0, "MISS").run()

    def test_commit_of_older_epoch_during_rollback_processed(self):
        trace = self.conflict().commit(32, 0).drain(41, LINE_X, 0xA0).add(50, "RP 1").run()

    def test_second_rollback_after_replay(self):
        trace = self.conflict().add(50, "RP 1").store(51, LINE_X, 1, 0xD1).store(52, LINE_Y, 2, 0xD2)
        trace.check(60, LINE_Y, 2, 1, 0).probe(68, LINE_X, 3, "RETRY").probe(68, LINE_Y, 1, "MISS", number=1)
        trace.add(75, "RP 2").probe(76, LINE_X, 3, "FORWARD", 0xD1).run()

    def test_replay_waits_for_check_results(self):
        trace = self.conflict().check(31, LINE_Y, 2, 0, 0).add(37, "RP 1")
        with self.assertRaises(Mismatch):
            trace.run()

    def test_check_during_rollback_rejected(self):
        with self.assertRaises(Mismatch):
            self.conflict().check(40, LINE_Y, 2, 0, 0).add(50, "RP 1").run()

    def test_dr21_store_in_handshake_cycle_discarded(self):
        # an old epoch 1 store accepted in the handshake cycle must never drain
        trace = self.conflict().store(50, LINE_X, 1, 0xEE).add(50, "RP 1").store(51, LINE_X, 1, 0xD1)
        trace.commit(55, 0).commit(70, 1).drain(90, LINE_X, 0xA0).drain(95, LINE_X, 0xD1).run()
        trace = self.conflict().store(50, LINE_X, 1, 0xEE).add(50, "RP 1").store(51, LINE_X, 1, 0xD1)
        trace.commit(55, 0).commit(70, 1).drain(90, LINE_X, 0xA0)
        with self.assertRaises(Mismatch):
            trace.drain(95, LINE_X, 0xEE).run()


class SecondPlanReview(unittest.TestCase):
    def test_dr14_wait_for_older_buffered_line(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0)
        trace.check(40, LINE_X, 1, 0, 1).run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).check(40, LINE_X, 1, 0, 0).run()

    def test_dr14_wait_until_dr_done_window(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).drain(50, LINE_X, 0xA0)
        trace.check(50, LINE_X, 1, 0, 1).check(80, LINE_X, 1, 0, 0).run()

    def test_dr15_commit_does_not_wait_for_held_store(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(20, 0).store(21, LINE_X, 1, 0xA1).commit(40, 1)
        trace.drain(60, LINE_X, 0xA0).drain(62, LINE_X, 0xA1).run()

    def test_dr16_held_store_seen_by_probe_and_check(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0)
        trace.probe(22, LINE_X, 1, "WAIT").check(23, LINE_X, 0, 1, 0).add(40, "RP 0").run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).probe(22, LINE_X, 1, "MISS").run()

    def test_dr17_commit_before_last_store(self):
        trace = Trace()
        for cycle in range(20, 60):
            trace.store(cycle, LINE_X, 0, cycle)
        trace.commit(30, 0)
        for number, cycle in enumerate(range(70, 110)):
            trace.drain(cycle, LINE_X, 20 + number)
        trace.run()

    def test_dr18_old_store_decoded_as_replay_rejected(self):
        # the old stream's epoch 2 store before the handshake must not open epoch 2
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 1, 0xA1)
        trace.check(30, LINE_X, 1, 1, 1).store(45, LINE_Y, 2, 0xF2).add(50, "RP 1")
        trace.store(51, LINE_Y, 1, 0xD1).commit(52, 0).commit(70, 1)
        trace.drain(90, LINE_X, 0xA0).drain(91, LINE_Y, 0xD1).run()


class HeldStores(unittest.TestCase):
    def test_store_into_committed_epoch_is_seen(self):
        # ec(0) before any store: the store of code 0 opens a committed epoch and every probe must see it
        Trace().commit(20, 0).store(30, LINE_X, 0, 0xA0).probe(32, LINE_X, 0, "WAIT").drain(50, LINE_X, 0xA0).run()
        with self.assertRaises(Mismatch):
            Trace().commit(20, 0).store(30, LINE_X, 0, 0xA0).probe(32, LINE_X, 0, "MISS").run()

    def test_late_store_waits_and_never_conflicts(self):
        trace = Trace().store(20, LINE_Y, 0, 0xC0).commit(20, 0).store(30, LINE_X, 0, 0xA0)
        trace.check(32, LINE_X, 1, 0, 1).check(33, LINE_X, 3, 0, 1).drain(50, LINE_Y, 0xC0)
        trace.drain(52, LINE_X, 0xA0).run()
        trace = Trace().commit(20, 0).store(30, LINE_X, 0, 0xA0)
        with self.assertRaises(Mismatch):
            trace.check(32, LINE_X, 1, 1, 1).run()

    def test_no_store_behind_store_beyond_window(self):
        # epoch 3 waits until ec(0), processed at edge 33, brings it within O+2
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 3, 0xC3).commit(25, 0)
        trace.store(34, LINE_Y, 3, 0xC4).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 3, 0xC3).commit(25, 0)
        with self.assertRaises(Mismatch):
            trace.store(32, LINE_Y, 3, 0xC4).run()

    def test_store_beyond_window_never_seen_by_probe(self):
        Trace().store(20, LINE_Y, 0, 0xC0).store(21, LINE_X, 3, 0xA3).probe(30, LINE_X, 3, "MISS").run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_Y, 0, 0xC0).store(21, LINE_X, 3, 0xA3).probe(30, LINE_X, 3, "WAIT").run()

    def test_store_beyond_window_conflicts(self):
        Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 3, 0xA3).check(23, LINE_X, 0, 1, 0).add(40, "RP 0").run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_X, 3, 0xA3).check(23, LINE_X, 0, 0, 0).run()


class RetryRules(unittest.TestCase):
    def test_dr6_fifth_consecutive_probe_retries(self):
        trace = Trace()
        for cycle in range(20, 24):
            trace.probe(cycle, LINE_X, 0, "MISS")
        trace.probe(24, LINE_X, 0, "RETRY").probe(25, LINE_X, 0, "MISS").run()
        trace = Trace()
        for cycle in range(20, 25):
            trace.probe(cycle, LINE_X, 0, "MISS")
        with self.assertRaises(Mismatch):
            trace.run()

    def test_same_bank_probe_1_retries(self):
        Trace().probe(20, LINE_X, 0, "MISS").probe(20, LINE_X, 0, "RETRY", number=1).run()
        with self.assertRaises(Mismatch):
            Trace().probe(20, LINE_X, 0, "MISS").probe(20, LINE_X, 0, "MISS", number=1).run()

    def test_dr7_power_of_two_pitch_spreads_over_banks(self):
        rows = [(0x100000 + row * 8) for row in range(8)]
        self.assertEqual(sorted(bank_of(line) for line in rows), list(range(8)))

    def test_probe_answered_while_closed_retries(self):
        # RST in cycle 40 closes the ports from cycle 44 at the latest
        Trace().probe(36, LINE_X, 0, "MISS").probe(37, LINE_Y, 0, "RETRY").add(40, "RST core").run()
        with self.assertRaises(Mismatch):
            Trace().probe(37, LINE_X, 0, "MISS").add(40, "RST core").run()

    def test_transfers_before_the_close_still_count(self):
        # the line is accepted by L2 two cycles after RST, before the ports close
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).add(40, "RST core").drain(42, LINE_X, 0xA0)
        trace.add(60, "OPEN").run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).add(40, "RST core").drain(44, LINE_X, 0xA0).run()

    def test_probe_port_may_open_a_cycle_before_st_ready(self):
        Trace().add(40, "RST core").probe(59, LINE_X, 0, "MISS").add(60, "OPEN").run()
        Trace().add(40, "RST core").probe(59, LINE_X, 0, "RETRY").add(60, "OPEN").run()
        with self.assertRaises(Mismatch):
            Trace().add(40, "RST core").probe(58, LINE_X, 0, "MISS").add(60, "OPEN").run()

    def test_reset_clears_and_retries(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).add(30, "RST core").add(45, "OPEN")
        trace.probe(40, LINE_X, 1, "RETRY").probe(50, LINE_X, 1, "MISS").run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).commit(21, 0).add(30, "RST core").add(45, "OPEN")
        with self.assertRaises(Mismatch):
            trace.drain(60, LINE_X, 0xA0).run()


class RegisterRing(unittest.TestCase):
    def test_fixed_registers(self):
        Trace().read(40, 0x00, 0xB7).read(80, 0x01, 32).run()
        with self.assertRaises(Mismatch):
            Trace().read(40, 0x00, 0xB6).run()

    def test_refused_accesses(self):
        Trace().read(40, 0x20, 0x00, status=1).write(80, 0x00, 0x12, status=1).run()
        with self.assertRaises(Mismatch):
            Trace().read(40, 0x20, 0x00).run()
        with self.assertRaises(Mismatch):
            Trace().write(40, 0x04, 0x12).run()
        with self.assertRaises(Mismatch):
            Trace().read(40, 0x00, 0xB7, status=1).run()

    def test_error_answer_keeps_request_data(self):
        with self.assertRaises(Mismatch):
            Trace().frame(40, [0x5A, 0x20, 0x33, 0x00], [0x5A, 0x60, 0x34, 0x01]).run()

    def test_scratch(self):
        Trace().read(40, 0x0F, 0x00).write(80, 0x0F, 0xA5).read(120, 0x0F, 0xA5).run()
        with self.assertRaises(Mismatch):
            Trace().write(80, 0x0F, 0xA5).read(120, 0x0F, 0x00).run()
        with self.assertRaises(Mismatch):
            Trace().frame(80, [0x5A, 0x8F, 0xA5, 0x00], [0x5A, 0xCF, 0xA4, 0x00]).run()

    def test_write_of_frame_cut_after_its_data(self):
        Trace().frame(40, [0x5A, 0x8F, 0x96], [0x5A, 0x8F, 0x96]).read(120, 0x0F, 0x96).run()
        with self.assertRaises(Mismatch):
            Trace().frame(40, [0x5A, 0x8F, 0x96], [0x5A, 0x8F, 0x96]).read(120, 0x0F, 0x00).run()

    def test_counters(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 0, 0xC0).probe(22, LINE_X, 1, "WAIT")
        trace.check(23, LINE_X, 1, 0, 1).read(60, 0x04, 2).read(100, 0x06, 1).read(140, 0x07, 1).run()
        for address, value in [(0x04, 3), (0x06, 0), (0x07, 2), (0x08, 1), (0x09, 1), (0x05, 1)]:
            trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 0, 0xC0).probe(22, LINE_X, 1, "WAIT")
            with self.assertRaises(Mismatch):
                trace.check(23, LINE_X, 1, 0, 1).read(60, address, value).run()

    def test_epoch_register(self):
        # O 0 and S 1 with two epochs open, then a rollback in progress
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 1, 0xC1).read(40, 0x02, 0x06)
        trace.check(100, LINE_Y, 1, 1, 0).read(120, 0x02, 0x46).add(200, "RP 1").read(220, 0x02, 0x01).run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 1, 0xC1).read(40, 0x02, 0x02).run()

    def test_commit_order_flag(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 1, 0xC1).commit(30, 1)
        trace.read(60, 0x03, 0x01).write(100, 0x03, 0x01).read(140, 0x03, 0x00).run()
        with self.assertRaises(Mismatch):
            Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 1, 0xC1).commit(30, 1).read(60, 0x03, 0x00).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).store(21, LINE_Y, 1, 0xC1).commit(30, 1)
        with self.assertRaises(Mismatch):
            trace.read(60, 0x03, 0x01).write(100, 0x03, 0x01).read(140, 0x03, 0x01).run()

    def test_commit_rolled_back_flag(self):
        trace = Trace().store(20, LINE_X, 0, 0xA0).check(30, LINE_X, 0, 1, 0).commit(40, 0).add(60, "RP 0")
        trace.read(80, 0x03, 0x02).run()
        trace = Trace().store(20, LINE_X, 0, 0xA0).check(30, LINE_X, 0, 1, 0).commit(40, 0).add(60, "RP 0")
        with self.assertRaises(Mismatch):
            trace.read(80, 0x03, 0x00).run()

    def test_core_reset(self):
        # RST in cycle 100 closes the ports by cycle 104; they open again in cycle 200
        trace = Trace().write(40, 0x0F, 0x77).add(100, "RST core").read(140, 0x00, 0x00, status=1)
        trace.add(200, "OPEN").read(240, 0x0F, 0x00).read(280, 0x04, 0x00).run()
        trace = Trace().write(40, 0x0F, 0x77).add(100, "RST core")
        with self.assertRaises(Mismatch):
            trace.read(140, 0x00, 0xB7).run()
        trace = Trace().write(40, 0x0F, 0x77).add(100, "RST core").add(200, "OPEN")
        with self.assertRaises(Mismatch):
            trace.read(240, 0x0F, 0x77).run()

    def test_frames_for_other_nodes_pass(self):
        Trace().frame(40, [0x11, 0x02, 0x03, 0x04]).frame(80, [0x5A, 0x40, 0x77, 0x00]).run()
        with self.assertRaises(Mismatch):
            Trace().frame(40, [0x11, 0x02, 0x03, 0x04], [0x11, 0x42, 0x03, 0x04]).run()
        with self.assertRaises(Mismatch):
            Trace().frame(40, [0x11, 0x02, 0x03, 0x04], [0x11, 0x02, 0x03]).add(120, "EC 0").run()


class CommandLine(unittest.TestCase):
    def run_trace(self, lines):
        with tempfile.NamedTemporaryFile("w", suffix=".log", delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            return subprocess.run([sys.executable, vwb_ref.__file__, "--trace", handle.name],
                                  capture_output=True, text=True).returncode
        finally:
            os.unlink(handle.name)

    def test_good_and_bad_trace(self):
        good = Trace().store(20, LINE_X, 0, 0xA0).probe(30, LINE_X, 1, "WAIT").lines
        bad = Trace().store(20, LINE_X, 0, 0xA0).probe(30, LINE_X, 1, "MISS").lines
        self.assertEqual(self.run_trace(good), 0)
        self.assertEqual(self.run_trace(bad), 1)
        self.assertEqual(self.run_trace(["no records"]), 1)


if __name__ == "__main__":
    unittest.main()
