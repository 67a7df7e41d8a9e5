import unittest

from model.pmr_model import Block
from model.test_block import (
    CTRL, EVENTS, LINE, LINE_LENGTH, PHASE_LATE, RUN, STEP, load_bank, scene_lines, value,
)


class LateReports(unittest.TestCase):
    LENGTH = 128

    def setUp(self):
        self.block = Block()
        load_bank(self.block)
        self.block.write(LINE_LENGTH, self.LENGTH)
        self.block.write(STEP, 0x666666)
        self.block.write(CTRL, RUN)
        self.drift = 0.0

    def line(self, **flags):
        self.drift += 0.15
        lines = scene_lines(self.LENGTH, self.drift)
        for t, entry in flags.items():
            lines[int(t[-1])].update(entry)
        return self.block.run_line(lines)

    def late_line(self):
        self.line()
        self.line()
        index = self.block.index
        late = {"late": True}
        self.line(tap0=late, tap1=late, tap2=late, tap3=late)
        self.assertIsNone(self.block.last_close)
        self.assertEqual([report["index"] for report in self.block.reported], [index - 1] * 4)
        return index

    def staggered_line(self):
        return self.line(tap0={"arrival": 0}, tap1={"arrival": 1}, tap2={"arrival": 2}, tap3={"arrival": 3})

    def test_close_at_first_report(self):
        index = self.late_line()
        self.staggered_line()
        self.assertEqual(self.block.last_close["present"], [True, False, False, False])
        self.assertFalse(self.block.last_close["updated"])
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE | 0xE)
        self.assertEqual(value(self.block, LINE) & 0xFF, index + 1)

        # the reports after that close count for nothing
        self.assertEqual(self.block.reported, [None] * 4)
        self.block.write(EVENTS, 0x7FF)
        self.line()
        self.assertEqual(self.block.last_close["present"], [True] * 4)
        self.assertEqual(value(self.block, EVENTS), 0)

    def test_run_messages_drop_late_reports(self):
        self.late_line()
        self.block.write(CTRL, 0)
        self.block.write(CTRL, RUN)
        self.assertEqual(self.block.reported, [None] * 4)
        self.staggered_line()
        self.assertEqual(self.block.last_close["present"], [True] * 4)
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE)

    def test_step_message_drops_late_reports(self):
        self.late_line()
        self.block.write(STEP, 0x600000)
        self.staggered_line()
        self.assertEqual(self.block.last_close["present"], [True] * 4)
        self.assertEqual(value(self.block, EVENTS), PHASE_LATE)

    def test_unchanged_writes_send_no_message(self):
        self.late_line()
        self.block.write(CTRL, self.block.ctrl)
        self.block.write(STEP, 0x666666)
        self.assertEqual(len([report for report in self.block.reported if report is not None]), 4)
        self.staggered_line()
        self.assertEqual(self.block.last_close["present"], [True, False, False, False])


if __name__ == "__main__":
    unittest.main()
