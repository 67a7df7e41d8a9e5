import unittest

from model.pmr_model import Block, resample_line, tap_phases
from model import test_block
from model.test_block import (
    BANK, BIN_BASE, CTRL, EVENTS, LINE, LINE_LENGTH, PHASE, PITCH_EN, PITCH_TARGET, RUN, STEP,
    STEP_ACTIVE, TRACK_EN, load_bank, scene_lines, value,
)


class ChangeMeetsClose(unittest.TestCase):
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
        for entry in lines:
            entry.update(flags)
        return self.block.run_line(lines)

    def meet(self, address, data):
        self.block.meet_close(lambda: self.block.write(address, data))

    def updating_close(self):
        self.line()
        self.line()
        self.line()
        close = self.block.last_close
        self.assertTrue(close["updated"])
        self.assertNotEqual(close["delta_phase"], 0)
        return [self.block.message(t) for t in range(4)]

    def test_step_follows_close(self):
        closing = self.updating_close()
        phase = self.block.phase0
        index = self.block.index
        self.assertTrue(closing[0]["compare"])
        self.meet(STEP, 0x600000)

        # the change's own message replaces the close's one
        phases = tap_phases(0x600000, self.LENGTH, phase % 0x600000)
        for t in range(4):
            message = self.block.message(t)
            self.assertEqual(message["step"], 0x600000)
            self.assertEqual(message["phase"], phases[t])
            self.assertEqual(message["index"], index)
            self.assertFalse(message["compare"])
            self.assertEqual(self.block.tap[t].ahead, closing[t])
        self.assertEqual(value(self.block, STEP_ACTIVE), 0x600000)
        self.assertEqual(value(self.block, LINE) & 0xFF, index)

        results = self.line()
        self.assertEqual([report["usable"] for _, report in results], [False] * 4)
        self.assertFalse(self.block.last_close["updated"])
        self.assertFalse(self.block.message(0)["compare"])
        self.line()
        self.assertTrue(self.block.message(0)["compare"])
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_line_ahead_of_change(self):
        closing = self.updating_close()
        self.meet(STEP, 0x600000)
        following = self.block.message(0)

        # taken with the close's message, compared against the line before
        pixels = scene_lines(self.LENGTH, self.drift + 0.15)
        results = self.line(ahead=True)
        for t in range(4):
            self.assertEqual(self.block.tap[t].loaded, closing[t])
            self.assertEqual(results[t][0], resample_line(
                pixels[t]["pixels"], closing[t]["phase"], closing[t]["step"], BANK, BANK))
            self.assertTrue(results[t][1]["usable"])
            self.assertEqual(results[t][1]["index"], closing[t]["index"])
        close = self.block.last_close
        self.assertTrue(close["updated"])
        self.assertEqual(close["index"], following["index"])

        # the change's message arrived during that line, so the next close compares nothing
        message = self.block.message(0)
        self.assertEqual(message["step"], 0x600000)
        self.assertFalse(message["compare"])
        self.assertLess(self.block.phase0, 0x600000)
        self.assertEqual(value(self.block, PHASE), self.block.phase0)

    def test_line_length_keeps_close_offsets(self):
        closing = self.updating_close()
        phase = self.block.phase0
        self.meet(LINE_LENGTH, self.LENGTH + 6)
        self.assertEqual([m["phase"] for m in closing], tap_phases(0x666666, self.LENGTH, phase))
        self.assertEqual([self.block.message(t)["phase"] for t in range(4)],
                         tap_phases(0x666666, self.LENGTH + 6, phase))
        self.assertFalse(self.block.message(0)["compare"])
        results = self.line(ahead=True)
        self.assertTrue(all(report["usable"] for _, report in results))
        self.assertFalse(self.block.message(0)["compare"])

    def test_run_cleared(self):
        closing = self.updating_close()
        self.meet(CTRL, TRACK_EN)
        self.assertFalse(self.block.tap[0].ahead["run"])
        self.assertEqual(self.block.tap[0].ahead["compare"], closing[0]["compare"])
        self.assertEqual(self.line(ahead=True), [([], None)] * 4)
        self.assertEqual(self.line(), [([], None)] * 4)

    def test_run_set_again(self):
        self.updating_close()
        self.block.write(CTRL, TRACK_EN)
        closing = [self.block.message(t) for t in range(4)]
        self.assertTrue(closing[0]["compare"])
        self.meet(CTRL, RUN | TRACK_EN)
        self.assertTrue(self.block.tap[0].ahead["run"])
        self.assertTrue(self.block.tap[0].ahead["compare"])
        self.assertFalse(self.block.message(0)["compare"])
        results = self.line(ahead=True)
        self.assertTrue(all(report["usable"] for _, report in results))
        self.assertFalse(self.block.message(0)["compare"])

    def test_axi_reset(self):
        closing = self.updating_close()
        self.block.meet_close(self.block.axi_reset)
        self.assertFalse(self.block.tap[0].ahead["run"])
        self.assertEqual(self.block.tap[0].ahead["step"], closing[0]["step"])
        message = self.block.message(1)
        self.assertEqual((message["step"], message["run"]), (0x600000, False))
        self.assertEqual(message["phase"], tap_phases(0x600000, 0x800, self.block.phase0)[1])
        self.assertEqual(self.line(ahead=True), [([], None)] * 4)

    def test_ahead_only_once(self):
        self.updating_close()
        self.meet(STEP, 0x600000)
        self.line()
        with self.assertRaises(ValueError):
            self.line(ahead=True)

    def test_no_close(self):
        block = Block()
        with self.assertRaises(ValueError):
            block.meet_close(lambda: block.write(STEP, 0x600000))


class ChangeMeetsStepUpdate(unittest.TestCase):

    def test_estimate_not_covered(self):
        estimate = test_block.PitchEstimate
        estimate.setUpClass()
        block = Block()
        load_bank(block)
        block.write(STEP, estimate.STEP)
        block.write(BIN_BASE, 406)
        block.write(PITCH_TARGET, 10)
        block.write(CTRL, RUN | PITCH_EN)
        block.core_reset()
        for _ in range(48):
            block.run_line(estimate.lines)
        self.assertTrue(block.last_close["estimate"]["applied"])

        # the run bit alone is covered, a line length change is not
        block.meet_close(lambda: block.write(CTRL, PITCH_EN))
        self.assertFalse(block.tap[0].ahead["run"])
        with self.assertRaises(ValueError):
            block.meet_close(lambda: block.write(LINE_LENGTH, 0x700))


if __name__ == "__main__":
    unittest.main()
