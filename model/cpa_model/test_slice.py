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

    def test_request_near_a_frame_start_is_placed(self):
        # the second word reaches the core about 40 ns before a strobe edge, inside the window that the
        # interface leaves open, and the first edge of each synchronizer places it in that frame
        entries, result = run(base() + ["strobe_shift 6 -6", "write 5 0x002 5"])
        self.assertEqual(sorted(result.accesses), [STROBE + 16 * 6 - 6 + 1])
        self.assertEqual(responses(entries), [packets.header(8, 1, 2), 0x00010000])

    def test_access_waits_for_a_memory_write(self):
        # the write of CARRIER at edge 977 has R = 982, and the read waits from the restarted frame's start
        # at 981 to the next one, since the write goes to the memory only at slot 0 after R
        lines = base(70) + ["write 56 0x1e1 0xf52a9514", "read 56 0x38d 1", "strobe_shift 58 -12"]
        entries, result = run(lines)
        self.assertEqual(sorted(result.accesses), [977, 997])
        self.assertEqual(responses(entries)[2:], [packets.header(8, 2, 0x38D), 0x00010000, 0xF52A9514])

    def test_long_write_waits_for_room_in_the_fifo(self):
        data = " ".join("0x%x" % value for value in range(20))
        entries, result = run(base() + ["write 5 0x100 " + data])
        edges = sorted(result.accesses)
        self.assertEqual(edges, [STROBE + 16 * 6 + 1 + 16 * index for index in range(20)])
        self.assertEqual(result.link.taken_rx[-1], (125, 19))
        # THETA and AMPLITUDE of carriers 0 and 1 are read-only
        self.assertEqual(responses(entries), [packets.header(8, 1, 0x100), 0x00100001])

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


def telemetry_frames(entries):
    return packets.split_packets([payload & 0xFFFFFFFF for time, payload in kinds(entries, vectors.TELEMETRY_WORD)])


def stop_edge(result, edge):
    """The first clk edge from an edge on at which the core side of the link is in stop."""
    return next(at for at, core, host in result.link.state_trace if at >= edge and core == 1)


def returns(result):
    return [sequence.get("back") for sequence in result.sequences[1:]]


class ResetSequenceTest(unittest.TestCase):
    S1 = ["core_reset_at 507000 510000", "host_reset_at 1089500 7500", "read_at 1098000 0x000 1"]
    STREAM = ["write 1 0x400 0x00327fff", "write 2 0x600 0x00327fff", "write 3 0x001 0x00000103"]

    def test_waiting_side_goes_back_to_clear(self):
        # a short host reset while the host side waits for the end of a long core reset (case S1)
        entries, result = run(base(12) + self.S1)
        self.assertEqual(returns(result), [62])
        self.assertEqual(kinds(entries, vectors.RETURN)[1], (62, 1534500))
        self.assertEqual(responses(entries), [packets.header(8, 2, 0), 0x00010000, 0xC9A00002])

    def test_release_1_2_handshake_runs_early(self):
        # the host side goes on to run from wait, the core side stays in clear and the read gets reset status
        entries, result = run(base(12) + self.S1 + ["handshake 0"])
        self.assertEqual(returns(result)[0], 57)
        self.assertEqual(responses(entries)[:2], [packets.header(8, 1, 0), packets.RESET])

    def test_stop_edge_by_access(self):
        # each read is issued at the frame start E, 4 ns after the host reset falls
        lines = base(200)
        reads = [(0x000, 2), (0x100, 3), (0x400, 6), (0x300, None), (0x301, None), (0x302, None), (0x303, None),
                 (0x304, None), (0x101, None), (0x104, None)]
        frame = 10
        starts = []
        for address, after in reads:
            edge = STROBE + 16 * frame + 1
            lines += ["read %d 0x%03x 1" % (frame - 1, address), "host_reset_at %d 6000" % (model.clk_time(edge) - 4000)]
            starts.append((address, edge, after))
            frame += 12 if address >= 0x300 else 11
        entries, result = run(lines)
        origin = result.engine.origin
        for address, edge, after in starts:
            self.assertIn(edge, result.accesses)
            if after is None:
                # an engine memory read ends five edges after its memory edge R
                after = 1 + (origin - edge) % 5 + 5
            self.assertEqual(stop_edge(result, edge) - edge, after, "read of %03x" % address)

    def test_host_reset_withdraws_a_telemetry_packet(self):
        entries, result = run(base(150) + self.STREAM + ["host_reset_at 8405300 10000"])
        headers = [edge for edge, word in result.link.taken_tx if word[0] >> 20 == 0xA59]
        self.assertEqual(headers[:2], [396, 432])
        frames = telemetry_frames(entries)
        self.assertEqual([frame[1] >> 16 for frame in frames], list(range(9)))
        self.assertNotIn(0x00000005, frames[0])

    def test_core_reset_pads_a_telemetry_packet(self):
        entries, result = run(base(150) + self.STREAM + ["core_reset_at 8405300 10000"])
        frames = telemetry_frames(entries)
        self.assertEqual(len(frames), 1)
        self.assertEqual(frames[0][-40:], [0x00000005] * 40)
        self.assertNotEqual(frames[0][-41], 0x00000005)

    def test_held_word_stays_through_a_core_reset(self):
        lines = base(150) + self.STREAM + ["tx_ready_at 8300000 0", "core_reset_at 8405300 10000",
                                           "tx_ready_at 8600000 1"]
        entries, result = run(lines)
        # the word offered at host edge 415 is taken at 430, where host_tx_ready is 1 again, and the rest is padding
        taken = [(edge, word[0]) for edge, word in result.link.taken_tx if 414 <= edge <= 431]
        self.assertEqual(taken, [(414, 0), (430, 0), (431, 0x00000005)])
        frames = telemetry_frames(entries)
        self.assertEqual(frames[0][-48:], [0x00000005] * 48)

    def test_write_cut_behind_a_held_word(self):
        # W4: the first write's last word is held for its frame start, the second write is still arriving
        data = " ".join("0x%08x" % (0x10101010 * index) for index in range(1, 13))
        lines = base() + ["write 10 0x119 0x11112222 0x33334444", "write 11 0x121 " + data,
                          "host_reset_at 3205000 25000", "read 20 0x119 1", "read 20 0x121 12"]
        entries, result = run(lines)
        writes = sorted((edge, access.address) for edge, access in result.accesses.items() if access.write)
        self.assertEqual(writes, [(241, 0x119), (257, 0x11A)])
        self.assertEqual(responses(entries)[:3], [packets.header(8, 2, 0x119), 0x00010000, 0x11112222])
        self.assertEqual(responses(entries)[3:6], [packets.header(8, 13, 0x121), 0x000C0000, 0])

    def flush_return(self, lines):
        """The return of a two-reset sequence, as ns past the terms of the resets' own rows and ns short of the
        deadline with the flush term."""
        entries, result = run(base() + lines)
        sequence = result.sequences[1]
        self.assertEqual(len(sequence["changes"]), 4)
        terms = result.deadline_terms(sequence["changes"])
        back = model.host_time(sequence["back"])
        self.assertEqual(kinds(entries, vectors.RETURN)[1], (sequence["back"], sequence["deadline"]))
        rows = max(time for kind, time in terms if kind != "flush")
        return sequence["back"], (back - rows) / 1000, (sequence["deadline"] - back) / 1000

    def test_second_core_reset_in_the_flush(self):
        # The waiting core side goes back to clear on its own reset while the host side, which saw it waiting,
        # goes on to run and stops again. The return is 14.75 ns past the rows of the two resets.
        lines = ["core_reset_at 2004750 10000", "core_reset_at 2165750 11000", "read_at 2178750 0x000 1"]
        self.assertEqual(self.flush_return(lines), (125, 14.75, 25.25))

    def test_latest_core_reset_in_the_flush_of_a_core_reset(self):
        self.assertEqual(self.flush_return(["core_reset_at 2004750 10000", "core_reset_at 2164750 12000"]),
                         (125, 15.75, 24.25))

    def test_latest_core_reset_in_the_flush_of_a_host_reset(self):
        self.assertEqual(self.flush_return(["host_reset_at 2007250 10000", "core_reset_at 2139250 30000"]),
                         (124, 21.25, 18.75))

    def test_flush_term_only_after_a_release(self):
        # a core reset asserted while the host reset is still low is a case of both resets, without the term
        changes = [(2004750, "host", 0), (2024750, "core", 0), (2044750, "host", 1), (2064750, "core", 1)]
        self.assertNotIn("flush", [kind for kind, time in model.Slice.deadline_terms(changes)])
        changes = [(2004750, "host", 0), (2024750, "host", 1), (2024750, "core", 0), (2064750, "core", 1)]
        self.assertIn(("flush", 2024750 + 5 * 12500 + 15 * 20000), model.Slice.deadline_terms(changes))

    def test_host_reset_near_a_return(self):
        # the second reset 10 ns after the return edge starts a sequence of its own, 10 ns before it joins the first
        first = ["host_reset_at 2004300 30000"]
        entries, result = run(base() + first + ["host_reset_at 2214050 20000", "read_at 2235050 0x000 1"])
        self.assertEqual([(s["back"], len(s["changes"])) for s in result.sequences[1:]], [(110, 2), (121, 2)])
        entries, result = run(base() + first + ["host_reset_at 2189300 20000", "read_at 2210300 0x000 1"])
        self.assertEqual([(s["back"], len(s["changes"])) for s in result.sequences[1:]], [(120, 4)])

    def test_release_at_the_other_assertion_is_refused(self):
        changes = [(2004300, "core", 0), (2104300, "core", 1), (2104300, "host", 0), (2124300, "host", 1)]
        self.assertTrue(model.Slice.breaks_input_rules(changes))
        changes = [(2004300, "core", 0), (2004300, "host", 0), (2104300, "core", 1), (2104300, "host", 1)]
        self.assertFalse(model.Slice.breaks_input_rules(changes))

    def test_releases_2_ns_apart_are_refused(self):
        entries, result = run(base() + ["core_reset_at 2004300 100000", "host_reset_at 2004300 102000", "draws 1"])
        self.assertEqual(kinds(entries, vectors.DRAWS), [(0, (1 << 32) | 1)])


class GradeClockTest(unittest.TestCase):
    GRADE = model.Clocks(9950, 20000)

    def last_request(self, clocks):
        with open("tests/cases/workload.scn") as handle:
            scenario = vectors.parse(handle.read().splitlines())
        stimulus, edges = vectors.build(scenario, clocks)
        start = max(request.start for request in stimulus.requests)
        return start, edges, clocks.host_time(start)

    def test_workload_last_request_keeps_its_frame(self):
        for clocks, host_edge in ((model.RELEASE_CLOCKS, 12651), (self.GRADE, 10070)):
            start, edges, time = self.last_request(clocks)
            self.assertEqual(start, host_edge)
            # the request comes in the host edge after the strobe of frame 1261 and its 10 ns delay
            self.assertGreaterEqual(time, clocks.clk_time(edges[1261]) + vectors.REQUEST_DELAY)
            self.assertLess(time - clocks.host_period, clocks.clk_time(edges[1261]) + vectors.REQUEST_DELAY)
            self.assertLess(time, clocks.clk_time(edges[1262]))

    def test_grade_deadline_terms(self):
        changes = [(2000000, "core", 0), (2060000, "core", 1), (2200000, "core", 0), (2230000, "core", 1)]
        terms = model.Slice.deadline_terms(changes, self.GRADE)
        self.assertIn(("flush", 2200000 + 5 * 9950 + 15 * 20000), terms)
        self.assertIn(("core", 2230000 + 4 * 9950 + 6 * 20000), terms)

    def test_grade_timed_reset_record(self):
        lines = base() + ["core_reset_at 2007000 30000"]
        entries, result = vectors.generate(lines, self.GRADE)
        timed = kinds(entries, vectors.TIMED_RESET)
        self.assertEqual(timed[0], (2007000 // 9950, (2007000 % 9950) << 16))
        self.assertEqual(timed[1], (2037000 // 9950, ((2037000 % 9950) << 16) | 1))

    def test_host_edge_at_a_clk_edge_takes_the_old_core_state(self):
        # Host edge 169 ties clk edge 340 on the way back from this host reset. The host side must take the core
        # side's state from before that clk edge, which puts the return one host edge later than a model that
        # steps the clk edge first.
        self.assertEqual(self.GRADE.host_time(169), self.GRADE.clk_time(340))
        lines = base() + ["host_reset_at 3286073 13297", "read_at 3301370 0x003 1"]
        entries, result = vectors.generate(lines, self.GRADE)
        self.assertEqual(returns(result), [174])
