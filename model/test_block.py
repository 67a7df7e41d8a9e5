import math
import unittest

from model.pmr_model import (
    OKAY, SLVERR, Block, interpolation_bank, resample_line, tap_phases,
)

ID = 0x00
CTRL = 0x04
STATUS = 0x08
EVENTS = 0x0C
STEP = 0x10
LINE_LENGTH = 0x14
LOOP_GAIN = 0x18
PITCH_TARGET = 0x1C
BIN_BASE = 0x20
STEP_ACTIVE = 0x24
PHASE = 0x28
LINE = 0x2C
SAD_MINUS = 0x30
SAD_ZERO = 0x34
SAD_PLUS = 0x38
OFFSET = 0x3C
PITCH = 0x40
TAP_LINE = 0x50

RUN = 1
TRACK_EN = 2
PITCH_EN = 4

PHASE_LATE = 1 << 4
OVERLENGTH = 1 << 5
INTERP_EDGE = 1 << 6
PITCH_HOLD = 1 << 7
STEP_CLAMPED = 1 << 8
PITCH_DONE = 1 << 9
READOUT_LONG = 1 << 10

BANK = interpolation_bank()


def coef_address(tap, lane, phase):
    return 0x8000 + 0x1000 * tap + 0x800 * lane + 8 * phase


def all_address(lane, phase):
    return 0xC000 + 0x800 * lane + 8 * phase


def load_bank(block, bank=BANK):
    for lane in (0, 1):
        for phase, word in enumerate(bank):
            address = all_address(lane, phase)
            assert block.write(address, word & 0xFFFFFFFF) == OKAY
            assert block.write(address + 4, word >> 32) == OKAY


def scene(x):
    return 2000 + 700 * math.sin(2 * math.pi * x / 37.3) + 500 * math.sin(2 * math.pi * x / 11.9 + 1)


def scene_lines(length, drift=0.0):
    return [{"pixels": [int(round(scene(t * length + i - drift))) for i in range(length)]}
            for t in range(4)]


def value(block, address):
    data, resp = block.read(address)
    assert resp == OKAY
    return data


class Registers(unittest.TestCase):

    def setUp(self):
        self.block = Block()

    def test_reset_values(self):
        expected = {
            ID: 0x504D5203, CTRL: 0, STATUS: 0x1F, EVENTS: 0, STEP: 0x600000,
            LINE_LENGTH: 0x800, LOOP_GAIN: 0x1040, PITCH_TARGET: 0x8, BIN_BASE: 0x1FC,
            STEP_ACTIVE: 0x600000, PHASE: 0, LINE: 0x100000, SAD_MINUS: 0, SAD_ZERO: 0,
            SAD_PLUS: 0, OFFSET: 0, PITCH: 0,
        }
        for t in range(4):
            expected[TAP_LINE + 4 * t] = 0
        for address, data in expected.items():
            self.assertEqual(self.block.read(address), (data, OKAY), hex(address))

    def test_address_errors(self):
        for address in (0x0002, 0x0001, 0x0044, 0x0048, 0x004C, 0x0060, 0x7FFC, 0xD000, 0xFFFC):
            self.assertEqual(self.block.read(address), (0, SLVERR), hex(address))
            self.assertEqual(self.block.write(address, 0xFFFFFFFF), SLVERR, hex(address))

    def test_partial_strobe(self):
        self.assertEqual(self.block.write(LINE_LENGTH, 0x100, strobe=0x3), SLVERR)
        self.assertEqual(value(self.block, LINE_LENGTH), 0x800)
        self.assertEqual(self.block.write(all_address(0, 0), 0x1234, strobe=0xE), SLVERR)
        self.assertEqual(self.block.staging, 0)

    def test_read_only_writes(self):
        for address in (ID, STATUS, STEP_ACTIVE, PHASE, LINE, SAD_MINUS, OFFSET, PITCH, TAP_LINE + 12):
            before = value(self.block, address)
            self.assertEqual(self.block.write(address, 0x5A5A5A5A), OKAY)
            self.assertEqual(value(self.block, address), before)

    def test_field_widths(self):
        writes = {CTRL: 0xFFFFFFFF, LINE_LENGTH: 0xFFFFF123, LOOP_GAIN: 0xFFFF2030,
                  PITCH_TARGET: 0xFFFFFFE3, BIN_BASE: 0xFFFFF9AB}
        for address, data in writes.items():
            self.assertEqual(self.block.write(address, data), OKAY)
        self.assertEqual(value(self.block, CTRL), 0x7)
        self.assertEqual(value(self.block, LINE_LENGTH), 0x123)
        self.assertEqual(value(self.block, LOOP_GAIN), 0x2030)
        self.assertEqual(value(self.block, PITCH_TARGET), 0x3)
        self.assertEqual(value(self.block, BIN_BASE), 0x1AB)
        self.assertEqual((self.block.kp, self.block.ki), (0x30, 0x20))

    def test_step_clamp(self):
        self.block.write(STEP, 0x300000)
        self.assertEqual(value(self.block, STEP), 0x400000)
        self.assertEqual(value(self.block, STEP_ACTIVE), 0x400000)
        self.assertEqual(self.block.message(0)["step"], 0x400000)
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED)

        self.block.write(EVENTS, STEP_CLAMPED)
        self.block.write(STEP, 0x900000)
        self.assertEqual(value(self.block, STEP), 0x800000)
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED)

        # bits above 23 are not part of the field
        self.block.write(EVENTS, STEP_CLAMPED)
        self.block.write(STEP, 0x01555555)
        self.assertEqual(value(self.block, STEP), 0x555555)
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_w1c(self):
        self.block.write(STEP, 0)
        self.block.write(CTRL, RUN)
        self.block.run_line([None, {"pixels": [0] * 16}, None, None])
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED | 0xD)

        self.block.write(EVENTS, 0)
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED | 0xD)
        self.block.write(EVENTS, 0x4)
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED | 0x9)
        self.block.write(EVENTS, 0xFFFFFFFF)
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_event_pending(self):
        self.block.write(STEP, 0x900000)
        self.block.write(CTRL, RUN)
        self.block.run_line([None, {"pixels": [0] * 16}, None, None])
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED | 0xD)
        self.assertEqual(value(self.block, STATUS), 0x3F)

        # bit 5 stays set until the last event is cleared
        for bit in (0x1, 0x4, 0x8):
            self.block.write(EVENTS, bit)
            self.assertEqual(value(self.block, STATUS), 0x3F)
        self.block.write(EVENTS, STEP_CLAMPED)
        self.assertEqual(value(self.block, STATUS), 0x1F)

    def test_event_pending_resets(self):
        self.block.write(STEP, 0x300000)
        self.block.axi_reset()
        self.assertEqual(value(self.block, EVENTS), STEP_CLAMPED)
        self.assertEqual(value(self.block, STATUS), 0x3F)
        self.block.core_reset()
        self.assertEqual(value(self.block, STATUS), 0x1F)


class CoefficientWindow(unittest.TestCase):

    def setUp(self):
        self.block = Block()

    def test_halves(self):
        address = coef_address(2, 1, 77)
        self.assertEqual(self.block.write(address, 0x89ABCDEF), OKAY)
        # the low half alone does not reach the bank
        self.assertEqual(self.block.read(address), (0, OKAY))
        self.assertEqual(self.block.write(address + 4, 0x01234567), OKAY)
        self.assertEqual(self.block.read(address), (0x89ABCDEF, OKAY))
        self.assertEqual(self.block.read(address + 4), (0x01234567, OKAY))
        self.assertEqual(self.block.tap[2].banks[1][77], 0x0123456789ABCDEF)
        self.assertEqual(self.block.tap[2].banks[0][77], 0)
        self.assertEqual(self.block.tap[1].banks[1][77], 0)

    def test_one_staging_register(self):
        self.block.write(coef_address(0, 0, 1), 0x11111111)
        self.block.write(coef_address(3, 1, 200), 0x22222222)
        self.block.write(coef_address(1, 0, 5) + 4, 0x33333333)
        self.assertEqual(self.block.tap[1].banks[0][5], 0x3333333322222222)
        self.assertEqual(self.block.tap[0].banks[0][1], 0)

    def test_broadcast(self):
        self.block.write(all_address(1, 255), 0xAAAA5555)
        self.block.write(all_address(1, 255) + 4, 0x0F0F0F0F)
        for t in range(4):
            self.assertEqual(self.block.read(coef_address(t, 1, 255) + 4), (0x0F0F0F0F, OKAY))
            self.assertEqual(self.block.read(coef_address(t, 1, 255)), (0xAAAA5555, OKAY))
        self.block.write(coef_address(0, 1, 255) + 4, 0x7)
        self.block.write(coef_address(2, 1, 255) + 4, 0x9)
        self.assertEqual(self.block.read(all_address(1, 255) + 4), (0x7, OKAY))

    def test_refused_while_running(self):
        self.block.write(all_address(0, 3), 0x1234)
        self.block.write(CTRL, RUN)
        self.assertEqual(self.block.write(all_address(0, 3), 0x5678), SLVERR)
        self.assertEqual(self.block.write(all_address(0, 3) + 4, 0x5678), SLVERR)
        self.assertEqual(self.block.read(coef_address(0, 0, 3)), (0, SLVERR))
        self.assertEqual(self.block.tap[0].banks[0][3], 0)

        self.block.write(CTRL, TRACK_EN)
        self.assertEqual(self.block.write(all_address(0, 3) + 4, 0x9), OKAY)
        self.assertEqual(self.block.tap[3].banks[0][3], 0x900001234)

    def test_strict_idle(self):
        block = Block(strict_idle=True)
        block.write(CTRL, RUN)
        block.run_line([{"pixels": [100] * 16}] * 4)
        self.assertEqual(value(block, STATUS), 0)
        self.assertEqual(block.write(all_address(0, 0), 1), SLVERR)

        # the message with run clear makes every tap idle between lines
        block.write(CTRL, 0)
        self.assertEqual(value(block, STATUS), 0x1F)
        self.assertEqual(block.write(all_address(0, 0), 1), OKAY)


class Resets(unittest.TestCase):

    def setUp(self):
        self.block = Block()
        load_bank(self.block)
        self.block.write(LINE_LENGTH, 64)
        self.block.write(STEP, 0x500000)
        self.block.write(LOOP_GAIN, 0x4080)
        self.block.write(CTRL, RUN | TRACK_EN)
        for line in range(5):
            self.block.run_line(scene_lines(64, 0.2 * line))
        self.block.run_line([None] + scene_lines(64, 1.0)[1:])

    def test_state_before_reset(self):
        self.assertEqual(value(self.block, LINE), 6 | (22 << 16))
        self.assertEqual(value(self.block, EVENTS), 0x1)
        self.assertNotEqual(self.block.integrator, 0)
        self.assertNotEqual(value(self.block, SAD_ZERO), 0)

    def test_core_reset(self):
        self.block.write(STEP, 0x480000)
        self.block.core_reset()
        self.assertEqual(value(self.block, EVENTS), 0)
        self.assertEqual(value(self.block, LINE), 0x100000)
        self.assertEqual(value(self.block, PHASE), 0)
        self.assertEqual(value(self.block, STEP_ACTIVE), 0x480000)
        self.assertEqual(value(self.block, SAD_ZERO), 0)
        self.assertEqual(self.block.integrator, 0)
        self.assertEqual(value(self.block, CTRL), RUN | TRACK_EN)
        self.assertEqual(value(self.block, LOOP_GAIN), 0x4080)
        self.assertEqual(self.block.read(coef_address(1, 0, 0)), (0, SLVERR))
        self.assertEqual(self.block.tap[1].banks[0][0], BANK[0])

        # the first line has no valid previous line, the second one's message came
        # from the close after the first message, and the third one compares
        results = self.block.run_line(scene_lines(64))
        self.assertFalse(any(report["usable"] for _, report in results))
        self.assertEqual(value(self.block, EVENTS), 0)
        results = self.block.run_line(scene_lines(64))
        self.assertFalse(any(report["usable"] for _, report in results))
        results = self.block.run_line(scene_lines(64))
        self.assertTrue(all(report["usable"] for _, report in results))

    def test_line_before_first_message(self):
        self.block.core_reset()
        results = self.block.run_line([{"pixels": [5] * 64, "late": True}] * 4)
        self.assertEqual(results, [([], None)] * 4)
        self.assertEqual(value(self.block, EVENTS), 0)
        self.assertEqual(value(self.block, LINE), 0x100000)
        results = self.block.run_line(scene_lines(64))
        self.assertEqual([report["index"] for _, report in results], [0] * 4)

    def test_axi_reset(self):
        self.block.axi_reset()
        self.assertEqual(value(self.block, CTRL), 0)
        self.assertEqual(value(self.block, STEP), 0x600000)
        self.assertEqual(value(self.block, STEP_ACTIVE), 0x600000)
        self.assertEqual(value(self.block, LINE_LENGTH), 0x800)
        self.assertEqual(value(self.block, LOOP_GAIN), 0x1040)
        self.assertEqual(value(self.block, EVENTS), 0x1)
        self.assertEqual(value(self.block, LINE), 6 | (22 << 16))
        self.assertEqual(self.block.read(coef_address(3, 1, 9) + 4)[0], BANK[9] >> 32)
        self.assertFalse(self.block.message(0)["run"])
        self.assertFalse(self.block.message(0)["compare"])
        results = self.block.run_line(scene_lines(64))
        self.assertEqual(results, [([], None)] * 4)
        self.assertEqual(value(self.block, LINE), 6 | (22 << 16))


class LineClose(unittest.TestCase):
    LENGTH = 128

    def setUp(self):
        self.block = Block()
        load_bank(self.block)
        self.block.write(LINE_LENGTH, self.LENGTH)
        self.block.write(STEP, 0x666666)
        self.block.write(CTRL, RUN | TRACK_EN)
        self.drift = 0.0

    def line(self, **flags):
        self.drift += 0.15
        lines = scene_lines(self.LENGTH, self.drift)
        for t, entry in flags.items():
            if entry is None:
                lines[int(t[-1])] = None
            else:
                lines[int(t[-1])].update(entry)
        return self.block.run_line(lines)

    def test_first_line_holds(self):
        results = self.line()
        self.assertEqual([report["usable"] for _, report in results], [False] * 4)
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), 0)
        self.assertEqual(value(self.block, PHASE), 0)
        self.assertEqual(value(self.block, LINE), 1 | (17 << 16))

    def test_update(self):
        self.line()
        self.line()
        results = self.line()
        self.assertTrue(all(report["usable"] for _, report in results))
        close = self.block.last_close
        self.assertTrue(close["updated"])
        for key, address in (("sad_minus", SAD_MINUS), ("sad_zero", SAD_ZERO), ("sad_plus", SAD_PLUS)):
            self.assertEqual(value(self.block, address), sum(report[key] for _, report in results))
        # a drift toward higher pixels is matched at a negative lag
        self.assertLess(close["e"], 0)
        self.assertEqual(value(self.block, OFFSET), close["e"] & 0x1FF)
        self.assertGreater(close["delta_phase"], 0)
        self.assertEqual(value(self.block, PHASE), close["delta_phase"])
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_flat_line(self):
        flat = [{"pixels": [1234] * self.LENGTH}] * 4
        self.block.run_line(flat)
        self.block.run_line(flat)
        self.block.run_line(flat)
        close = self.block.last_close
        self.assertTrue(close["updated"])
        self.assertEqual((close["e"], close["edge"], close["delta_phase"]), (0, True, 0))
        self.assertEqual(value(self.block, SAD_ZERO), 0)
        self.assertEqual(value(self.block, EVENTS), INTERP_EDGE)
        self.assertEqual(self.block.phase0, 0)

    def test_messages(self):
        self.line()
        self.line()
        phases = tap_phases(0x666666, self.LENGTH, self.block.phase0)
        for t in range(4):
            message = self.block.message(t)
            self.assertEqual(message["phase"], phases[t])
            self.assertEqual(message["step"], 0x666666)
            self.assertEqual(message["index"], 2)
            self.assertEqual(message["position"], 18)
            self.assertTrue(message["compare"])
            self.assertTrue(message["run"])

    def test_step_change_holds_without_error(self):
        self.line()
        self.line()
        self.block.write(STEP, 0x600000)
        self.assertFalse(self.block.message(0)["compare"])
        self.assertLess(self.block.phase0, 0x600000)
        phase = self.block.phase0
        integrator = self.block.integrator
        results = self.line()
        self.assertEqual([report["usable"] for _, report in results], [False] * 4)
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual((self.block.phase0, self.block.integrator), (phase, integrator))
        self.assertEqual(value(self.block, EVENTS), 0)
        self.line()
        self.assertFalse(self.block.last_close["updated"])
        self.line()
        self.assertTrue(self.block.last_close["updated"])

    def test_missing_report(self):
        self.line()
        self.line()
        phase = self.block.phase0
        integrator = self.block.integrator
        index = self.block.index
        results = self.line(tap2=None)
        self.assertEqual(results[2], ([], None))
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual((self.block.phase0, self.block.integrator), (phase, integrator))
        self.assertEqual(value(self.block, EVENTS), 0x4)
        self.assertEqual(self.block.index, index + 1)

    def test_error_flag(self):
        self.line()
        self.line()
        results = self.line(tap1={"error": True})
        self.assertFalse(results[1][1]["usable"])
        self.assertTrue(results[1][1]["error"])
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), 0x2)

        # the unclean line leaves no valid previous line
        self.block.write(EVENTS, 0x2)
        results = self.line()
        self.assertFalse(results[1][1]["usable"])
        self.assertTrue(results[0][1]["usable"])
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), 0)
        self.line()
        self.assertTrue(self.block.last_close["updated"])

    def test_stray_error(self):
        self.line()
        self.line()
        sad_zero = value(self.block, SAD_ZERO)
        results = self.line(tap3={"stray_error": True})
        self.assertTrue(results[3][1]["usable"])
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), 0x8)
        self.assertNotEqual(value(self.block, SAD_ZERO), sad_zero)
        self.line()
        self.assertTrue(self.block.last_close["updated"])

    def test_late_line(self):
        self.line()
        self.line()
        results = self.line(tap0={"late": True})
        report = results[0][1]
        self.assertTrue(report["late"])
        self.assertFalse(report["usable"])
        self.assertEqual(report["index"], 1)
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE | 0x1)
        # the late line still fills the line bank, under the index it reused
        self.assertEqual(self.block.tap[0].line_bank, results[0][0])
        results = self.line()
        self.assertEqual(results[0][1]["index"], 3)
        self.assertFalse(results[0][1]["usable"])

    def test_early_line(self):
        self.block.write(CTRL, TRACK_EN)
        self.block.write(CTRL, RUN | TRACK_EN)
        first = self.block.message(0)
        self.assertFalse(first["compare"])

        # tap 0 starts its line before the run message and sends no report
        self.line(tap0=None)
        self.assertEqual(self.block.last_close["present"], [False, True, True, True])
        self.assertEqual(value(self.block, EVENTS), 0x1)
        self.block.write(EVENTS, 0x1)

        # its next line starts before the message of that close and takes the unused one
        second = self.block.message(0)
        results = self.line(tap0={"early": True})
        self.assertEqual(self.block.tap[0].loaded, first)
        self.assertEqual(results[0][1]["index"], first["index"])
        self.assertFalse(results[0][1]["late"])
        self.assertEqual(results[0][0], resample_line(
            scene_lines(self.LENGTH, self.drift)[0]["pixels"], first["phase"], first["step"], BANK, BANK))
        self.assertEqual(self.block.last_close["present"], [False, True, True, True])
        self.assertEqual(value(self.block, EVENTS), 0x1)
        self.assertEqual(self.block.index, second["index"] + 1)
        self.block.write(EVENTS, 0x1)

        # back in step: the index gap leaves tap 0 unusable once, then the loop updates
        results = self.line()
        self.assertEqual(results[0][1]["index"], second["index"] + 1)
        self.assertFalse(results[0][1]["usable"])
        self.assertTrue(all(report["usable"] for _, report in results[1:]))
        self.assertFalse(self.block.last_close["updated"])
        self.line()
        self.assertTrue(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), 0)

        # with no message left unused before the last close, an early line is late
        results = self.line(tap1={"early": True})
        self.assertTrue(results[1][1]["late"])
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE | 0x2)

    def test_all_late_line_is_not_closed(self):
        self.line()
        self.line()
        index = self.block.index
        phase = self.block.phase0
        late = {"late": True}
        results = self.line(tap0=late, tap1=late, tap2=late, tap3=late)
        self.assertEqual([report["index"] for _, report in results], [index - 1] * 4)
        self.assertIsNone(self.block.last_close)
        self.assertEqual(self.block.index, index)
        self.assertEqual(self.block.phase0, phase)
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE)

    def test_late_line_skips_profile(self):
        for _ in range(20):
            self.line()
        self.assertEqual(self.block.position, 4)
        before = [list(tap.profile) for tap in self.block.tap]
        results = self.line(tap2={"late": True})
        # the reused message is the one of position 3, an accumulating line
        self.assertEqual(self.block.tap[2].loaded["position"], 3)
        self.assertEqual(self.block.tap[2].profile, before[2])
        expected = list(before[1])
        for n, y in enumerate(results[1][0]):
            column = n + self.block.tap[1].loaded["frame"]
            if n < 1024 and 0 <= column < 1024:
                expected[column] += y >> 4
        self.assertEqual(self.block.tap[1].profile, expected)

    def test_run_clear(self):
        self.line()
        self.block.write(CTRL, TRACK_EN)
        for _ in range(3):
            results = self.line()
            self.assertEqual(results, [([], None)] * 4)
        self.assertEqual(value(self.block, LINE), 1 | (17 << 16))
        self.assertEqual(value(self.block, EVENTS), 0)

        # a rising run bit clears compare for the first line
        self.block.write(CTRL, RUN | TRACK_EN)
        self.assertFalse(self.block.message(0)["compare"])
        results = self.line()
        self.assertFalse(any(report["usable"] for _, report in results))
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_line_counts(self):
        results = self.line()
        columns = len(results[0][0])
        self.assertEqual(value(self.block, TAP_LINE), self.LENGTH | (columns << 16))

        short = self.line(tap0={"pixels": [7] * 14})
        self.assertTrue(short[0][1]["error"])
        self.assertEqual(value(self.block, TAP_LINE), 14 | (len(short[0][0]) << 16))

        long = self.line(tap1={"pixels": [7] * 2050})
        self.assertTrue(long[1][1]["error"])
        self.assertEqual(long[1][1]["pixels"], 2048)
        self.assertEqual(value(self.block, TAP_LINE + 4), 2048 | (len(long[1][0]) << 16))

    def test_overlength(self):
        self.block.write(STEP, 0x400000)
        results = self.block.run_line([{"pixels": [(5 * i) % 4096 for i in range(2048)]}] * 4)
        self.assertEqual(len(results[0][0]), 2048)
        self.assertTrue(results[0][1]["overlength"])
        self.assertEqual(value(self.block, TAP_LINE), 2048 | (2048 << 16))
        self.assertEqual(value(self.block, EVENTS), OVERLENGTH)
        self.assertEqual(len(self.block.tap[0].line_bank), 1024)

    def test_position_sequence(self):
        positions = []
        for _ in range(20):
            self.line()
            positions.append(self.block.position)
        self.assertEqual(positions, list(range(17, 32)) + [0, 1, 2, 3, 4])
        self.assertEqual(self.block.index, 20)

    def test_readout_long(self):
        for _ in range(15):
            self.line()
        self.assertEqual(self.block.position, 31)
        self.block.run_line(scene_lines(self.LENGTH), readout_done=False)
        self.assertEqual(self.block.position, 31)
        self.assertTrue(value(self.block, EVENTS) & READOUT_LONG)
        self.block.run_line(scene_lines(self.LENGTH))
        self.assertEqual(self.block.position, 0)

    def test_index_wraps(self):
        for _ in range(258):
            self.line()
        self.assertEqual(self.block.index, 2)
        self.assertTrue(self.block.last_close["updated"])


class Tracking(unittest.TestCase):

    def test_drift_both_ways(self):
        # the array drifts 0.1 pixel per line for 60 lines and then back, so the
        # grid of every tap crosses its phase range several times each way.
        block = Block()
        load_bank(block)
        step = 0x666666
        block.write(LINE_LENGTH, 256)
        block.write(STEP, step)
        block.write(LOOP_GAIN, 0x8040)
        block.write(CTRL, RUN | TRACK_EN)

        drift = 0.0
        total_shifts = [0, 0, 0, 0]
        frames = [0, 0, 0, 0]
        seen = set()
        for line in range(120):
            drift += 0.1 if line < 60 else -0.1
            block.run_line(scene_lines(256, drift))
            close = block.last_close
            self.assertEqual(close["updated"], line > 1)

            for t in range(4):
                message = block.message(t)
                self.assertGreaterEqual(message["phase"], 0)
                self.assertLess(message["phase"], step)
                self.assertEqual(message["shift"], close["shifts"][t])
                total_shifts[t] += close["shifts"][t]
                frames[t] = 0 if block.position == 0 else frames[t] + close["shifts"][t]
                self.assertEqual(message["frame"], frames[t])
            seen.update((line < 60, shift) for shift in close["shifts"])

            # the grid point of tap 0 that started at 0 follows the array
            grid = (block.phase0 - step * total_shifts[0]) / 2 ** 22
            if line > 10:
                self.assertLess(abs(grid - drift), 1.0)

        self.assertIn((True, -1), seen)
        self.assertIn((False, 1), seen)
        self.assertEqual(value(block, EVENTS) & 0x4F, 0)


class PitchEstimate(unittest.TestCase):
    # 2048 pixels per tap at step 1.6 over an array of 16-pixel pitch, that is
    # 10 columns, with 1280 columns per tap of which 1024 reach the profile

    STEP = 0x666666
    TRUE_FREQUENCY = 2 ** 20 / 10

    @classmethod
    def setUpClass(cls):
        cls.lines = [{"pixels": [int(round(2000 + 900 * math.cos(2 * math.pi * (t * 2048 + i) / 16)
                                           + 300 * math.cos(2 * math.pi * (t * 2048 + i) / 8)))
                                 for i in range(2048)]}
                     for t in range(4)]
        cls.dark = [{"pixels": [0] * 2048}] * 4

    def start(self, control):
        block = Block()
        load_bank(block)
        block.write(STEP, self.STEP)
        block.write(BIN_BASE, 406)
        block.write(PITCH_TARGET, 10)
        block.write(CTRL, control)
        block.core_reset()
        return block

    def test_estimate_and_step_update(self):
        block = self.start(RUN | PITCH_EN)
        for _ in range(16):
            block.run_line(self.lines)
        # the first readout after a core reset is discarded
        self.assertEqual(block.position, 0)
        self.assertEqual(value(block, EVENTS) & PITCH_DONE, 0)
        self.assertEqual(value(block, PITCH), 0)

        for _ in range(15):
            block.run_line(self.lines)
        results = block.run_line(self.lines)
        self.assertEqual(block.position, 16)
        for tap, (outputs, _) in zip(block.tap, results):
            self.assertEqual(tap.profile, [16 * (y >> 4) for y in outputs[:1024]])
        for _ in range(16):
            block.run_line(self.lines)
        self.assertEqual(block.position, 0)
        self.assertTrue(value(block, EVENTS) & PITCH_DONE)
        self.assertEqual(block.tap[0].profile, [0] * 1024)

        frequency = value(block, PITCH)
        self.assertLess(abs(frequency - self.TRUE_FREQUENCY) / self.TRUE_FREQUENCY, 0.001)
        new_step = (self.STEP << 20) // (frequency * 10)
        self.assertNotEqual(new_step, self.STEP)
        message = block.message(0)
        self.assertEqual(message["step"], new_step)
        self.assertFalse(message["compare"])
        self.assertEqual(value(block, STEP_ACTIVE), new_step)
        self.assertEqual(value(block, STEP), self.STEP)

    def test_pitch_updates_disabled(self):
        block = self.start(RUN)
        for _ in range(48):
            block.run_line(self.lines)
        self.assertTrue(value(block, EVENTS) & PITCH_DONE)
        self.assertEqual(value(block, STEP_ACTIVE), self.STEP)
        self.assertTrue(block.message(0)["compare"])

    def test_step_write_discards_readout(self):
        block = self.start(RUN | PITCH_EN)
        for _ in range(20):
            block.run_line(self.lines)
        block.write(STEP, 0x666000)
        for _ in range(28):
            block.run_line(self.lines)
        self.assertEqual(block.position, 0)
        self.assertEqual(value(block, EVENTS) & PITCH_DONE, 0)
        self.assertEqual(value(block, STEP_ACTIVE), 0x666000)

    def test_edge_bin_holds(self):
        block = self.start(RUN | PITCH_EN)
        block.write(BIN_BASE, 403)
        for _ in range(48):
            block.run_line(self.lines)
        self.assertEqual(block.magnitudes.index(max(block.magnitudes)), 7)
        events = value(block, EVENTS)
        self.assertTrue(events & PITCH_DONE)
        self.assertTrue(events & PITCH_HOLD)
        self.assertEqual(value(block, PITCH), (1 << 31) | (256 * (403 + 7)))
        self.assertEqual(value(block, STEP_ACTIVE), self.STEP)

    def test_dark_profile_holds(self):
        block = self.start(RUN | PITCH_EN)
        for _ in range(48):
            block.run_line(self.dark)
        events = value(block, EVENTS)
        self.assertTrue(events & PITCH_DONE)
        self.assertTrue(events & PITCH_HOLD)
        # all magnitudes are zero, so the peak is the first bin
        self.assertEqual(value(block, PITCH), (1 << 31) | (256 * block.bin_base))
        self.assertEqual(value(block, STEP_ACTIVE), self.STEP)


if __name__ == "__main__":
    unittest.main()
