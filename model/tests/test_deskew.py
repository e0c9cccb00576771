import random
import unittest

from model import gen_cases
from model.deskew import BUFFER_ENTRIES, START_LEVEL, LanePath, LaneSetting
from model.lanes import SYNC_CONTROL, SYNC_DATA, LaneSender, idle_payload


def contiguous(segment, stream):
    place = stream.find(segment)
    return place >= 0 and place % 32 == 0


class Deskew(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        generator = random.Random(9)
        cls.stream = bytes(generator.randrange(256) for _ in range(32 * 3000))
        cls.lines = list(LaneSender(am_period=512).blocks(cls.stream))

    def test_four_blocks_of_skew_at_100_ppm(self):
        for settings in gen_cases.skew_settings():
            path = LanePath(settings).run(self.lines)
            self.assertEqual((path.alignments, path.give_ups, path.deskew_errors), (1, 0, 0))
            for buffer in path.buffers:
                self.assertEqual((buffer.overflows, buffer.underflows), (0, 0))
                self.assertLess(buffer.peak, BUFFER_ENTRIES)
                self.assertGreater(buffer.low, 0)
            self.assertEqual(bytes(path.stream), self.stream[:len(path.stream)])
            self.assertGreater(len(path.stream), len(self.stream) - 1024)

    def test_start_level_8_overflows_the_leading_lane(self):
        self.assertEqual(START_LEVEL, 6)
        overflowed = []
        for settings in gen_cases.skew_settings():
            path = LanePath(settings, start_level=8).run(self.lines)
            overflowed += [lane for lane, buffer in enumerate(path.buffers) if buffer.overflows]
            # every block lost in a full buffer is flushed before the next alignment
            for segment in path.segments():
                self.assertTrue(contiguous(segment, self.stream))
        self.assertTrue(overflowed)

    def test_missing_marker_gives_up_and_waits_for_the_next(self):
        lines = [list(line) for line in self.lines]
        first_marker = 72
        lines[first_marker][2] = (SYNC_CONTROL << 64) | idle_payload()
        settings = [LaneSetting(phase_ps=300.0 * lane) for lane in range(4)]
        path = LanePath(settings).run(lines)
        self.assertGreaterEqual(path.give_ups, 1)
        self.assertEqual(path.alignments, 1)
        segment = path.segments()[0]
        self.assertTrue(contiguous(segment, self.stream))
        second_marker = first_marker + 512
        stripes = sum(line[0] >> 64 == SYNC_DATA for line in lines[:second_marker])
        self.assertEqual(self.stream.find(segment), 32 * stripes)

    def test_case_lanes_deskew(self):
        case = gen_cases.build(gen_cases.case_slots())
        gen_cases.check_deskew(case)


if __name__ == "__main__":
    unittest.main()
