import time
import unittest

from . import packets
from . import slice as model
from . import vectors

STROBE = 64


def run(lines):
    entries, result = vectors.generate(lines)
    return entries, result


def kinds(entries, kind):
    return [(time, payload) for entry_kind, time, payload in entries if entry_kind == kind]


def responses(entries):
    return [payload & 0xFFFFFFFF for time, payload in kinds(entries, vectors.RESPONSE_WORD)]


def base(frames=40):
    return ["lanes 2", "frames %d" % frames, "strobe_start %d" % STROBE, "ref_phase 0x1000 0x100"]


class TableTest(unittest.TestCase):
    def test_reference_table(self):
        table = model.reference_table()
        self.assertEqual(table[0], model.pack(50, 32767))
        self.assertEqual(table[511] >> 16, 32767)

    def test_fold(self):
        self.assertEqual(model.fold(0, 5, 7), (7, 5))
        self.assertEqual(model.fold(1, 5, 7), (-5, 7))
        self.assertEqual(model.fold(2, 5, 7), (-7, -5))
        self.assertEqual(model.fold(3, 5, 7), (5, -7))


class FrameTest(unittest.TestCase):
    def test_dac_mark_and_lock_timing(self):
        entries, result = run(base())
        strobes = [time for time, payload in kinds(entries, vectors.STROBE)]
        dac = [time for time, payload in kinds(entries, vectors.DAC)]
        marks = [time for time, payload in kinds(entries, vectors.FRAME_MARK)]
        self.assertEqual(dac[:len(strobes)], [edge + 25 for edge in strobes])
        self.assertEqual(marks[:len(strobes)], [edge + 2 for edge in strobes])
        self.assertEqual(kinds(entries, vectors.LOCK)[0], (strobes[4] + 3, 1))

    def test_missing_and_early_strobes(self):
        entries, result = run(base() + ["strobe_skip 10", "strobe_shift 20 -5"])
        strobes = [time for time, payload in kinds(entries, vectors.STROBE)]
        dac = [time for time, payload in kinds(entries, vectors.DAC)]
        flywheel = STROBE + 16 * 10
        self.assertIn(flywheel + 25, dac)
        early = STROBE + 16 * 20 - 5
        self.assertNotIn(early - 16 + 5 + 25, dac)
        self.assertIn(early + 25, dac)
        locks = kinds(entries, vectors.LOCK)
        self.assertIn((flywheel + 3, 0), locks)
        self.assertIn((early + 3, 0), locks)
        self.assertEqual(len(strobes), 39)

    def test_phase_clear_request_is_applied_once(self):
        lines = base() + ["phase_clear 5"]
        entries, result = run(lines)
        cleared = [frame.e for frame in result.frames if frame.phase_clear]
        self.assertEqual(cleared, [STROBE + 16 * 6])


class LaneTest(unittest.TestCase):
    def test_single_carrier_against_direct_sum(self):
        table = model.reference_table()
        lines = base(700) + ["table 0", "write 600 0x100 0x01000000 0x20001000", "write 603 0x001 1"]
        entries, result = run(lines)
        origin = result.ring_origin
        frames = {frame.e: frame for frame in result.frames}
        run_edge = [edge for edge, access in result.accesses.items() if access.address == 1][0]
        self.assertTrue(result.lanes[0].running)
        phase = 0
        expected = {}
        for edge in range(run_edge, result.end + 1):
            frame = max((f for f in result.frames if f.start <= edge), key=lambda f: f.start)
            if (edge - origin) % 16 == 0:
                word = table[(phase >> 21) & 0x1FF]
                cosine, sine = model.fold(phase >> 30, model.signed(word >> 16, 16), model.signed(word, 16))
                term = (0x2000 * cosine - 0x1000 * sine) >> 15
                expected[frame.e] = expected.get(frame.e, 0) + term
                phase = (phase + 0x01000000) & 0xFFFFFFFF
            elif frame.e not in expected:
                expected[frame.e] = 0
        dac = dict(kinds(entries, vectors.DAC))
        checked = 0
        for edge, total in expected.items():
            if edge + 25 in dac and frames[edge].start >= run_edge:
                self.assertEqual(model.signed(dac[edge + 25], 16), total)
                checked += 1
        self.assertGreater(checked, 50)


class LinkTest(unittest.TestCase):
    def test_responses(self):
        lines = base() + ["read 2 0x000 1", "raw 4 0x12345678", "read 6 0x009 1", "raw 8 0xA5201000 0",
                          "raw 10 0xA5701000 5", "read 12 0x00C 1", "write 14 0x002 9", "read 16 0x002 1"]
        entries, result = run(lines)
        words = responses(entries)
        self.assertEqual(words[:3], [packets.header(8, 2, 0), 0x00010000, 0xC9A00002])
        self.assertEqual(words[3:6], [packets.header(8, 2, 9), 0x00010000, 1])
        self.assertEqual(words[6:8], [packets.header(8, 1, 0), packets.BAD_LENGTH])
        self.assertEqual(words[8:10], [packets.header(8, 1, 0), packets.UNKNOWN_OPCODE])
        self.assertEqual(words[10:12], [packets.header(8, 1, 0xC), packets.OUT_OF_RANGE])
        self.assertEqual(words[12:14], [packets.header(8, 1, 2), packets.REFUSED])
        self.assertEqual(words[14:17], [packets.header(8, 2, 2), 0x00010000, 4])

    def test_request_takes_effect_in_known_frame(self):
        entries, result = run(base() + ["write 5 0x002 5"])
        access = [edge for edge, item in result.accesses.items() if item.address == 2]
        self.assertEqual(access, [STROBE + 16 * 6 + 1])

    def test_ambiguous_request_is_refused(self):
        # the second word lands about 40 ns before a strobe edge
        with self.assertRaises(model.ScenarioError) as caught:
            run(base() + ["strobe_shift 6 -6", "write 5 0x002 5"])
        self.assertIn("ambiguous", str(caught.exception))
        self.assertIsNotNone(caught.exception.line)

    def test_fifo_overflow_is_refused(self):
        data = " ".join("0x%x" % value for value in range(20))
        with self.assertRaises(model.ScenarioError) as caught:
            run(base() + ["write 5 0x100 " + data])
        self.assertIn("FIFO", str(caught.exception))

    def test_core_reset_answers_with_code_5(self):
        lines = base(120) + ["write 20 0x001 0", "write 29 0x100 1 2 3 4 5 6", "core_reset 30 40", "read 40 0x000 1"]
        entries, result = run(lines)
        words = responses(entries)
        self.assertEqual(words[0:2], [packets.header(8, 1, 1), 0x00010000])
        self.assertEqual(words[2:4], [packets.header(8, 1, 0x100), packets.RESET])
        self.assertEqual(words[4:], [packets.header(8, 2, 0), 0x00010000, 0xC9A00002])


class HostResetTest(unittest.TestCase):
    def test_cut_write_then_read(self):
        data = " ".join("0x%x" % (0x11111111 * (value + 1)) for value in range(12))
        lines = base(80) + ["write 40 0x110 " + data, "host_reset 41 30", "read 45 0x110 2"]
        entries, result = run(lines)
        words = responses(entries)
        self.assertEqual(words, [packets.header(8, 3, 0x110), 0x00020000, 0x11111111, 0x22222222])

    def test_flags_of_a_frequency_write(self):
        lines = base(720) + ["table 0", "write 600 0x001 1", "write 650 0x100 0x01000000"]
        entries, result = run(lines)
        flags = [(taken.partial, taken.disturbed) for taken in result.engine.taken
                 if taken.carrier == 0 and taken.lane == 0 and taken.closed < STROBE + 16 * 719]
        # the write disturbs its own window and the next one, because the old tone is still returning
        disturbed = [index for index, flag in enumerate(flags) if flag == (False, True)]
        self.assertEqual(len(disturbed), 2)
        self.assertEqual(disturbed[1], disturbed[0] + 1)
        self.assertEqual(flags[-1], (False, False))


class TimedResetTest(unittest.TestCase):
    def test_overlapping_resets_off_the_drive_slots(self):
        lines = base(40) + ["core_reset_at 2006300 250000", "host_reset_at 2006300 409600", "read 20 0x000 1"]
        entries, result = run(lines)
        self.assertIn((161, 181), result.stimulus.core_resets)
        self.assertIn((101, 121), result.stimulus.host_resets)
        timed = kinds(entries, vectors.TIMED_RESET)
        self.assertEqual(timed, [(160, (6300 << 16) | 0), (160, (6300 << 16) | 2), (180, (6300 << 16) | 1),
                                 (193, (3400 << 16) | 3)])
        self.assertEqual(responses(entries), [packets.header(8, 2, 0), 0x00010000, 0xC9A00002])

    def test_change_near_a_clock_edge_is_refused(self):
        for time in (2000500, 2003200):
            with self.assertRaises(model.ScenarioError) as caught:
                run(base(40) + ["core_reset_at %d 250000" % time])
            self.assertIn("within 1 ns", str(caught.exception))
            self.assertEqual(caught.exception.line, 5)


class SpeedTest(unittest.TestCase):
    def test_long_scenario(self):
        lines = base(4000) + ["table 0", "table 1", "write 1 0x002 4", "write 1100 0x004 0x00000061",
                              "write 1110 0x001 0x103"]
        for g in range(32):
            lines.append("write %d 0x%x 0x%x 0x20000000 0 0x00010000" % (1120 + 6 * g, 0x100 + 8 * g, (20 + 3 * g) << 24))
        start = time.monotonic()
        entries, result = run(lines)
        elapsed = time.monotonic() - start
        self.assertLess(elapsed, 60)
        self.assertGreater(len(kinds(entries, vectors.TELEMETRY_WORD)), 66 * 50)


class VectorFileTest(unittest.TestCase):
    def test_unknown_command_names_line(self):
        with self.assertRaises(model.ScenarioError) as caught:
            vectors.parse(["frames 4", "strobe_start 64", "wobble 3"])
        self.assertEqual(caught.exception.line, 3)
