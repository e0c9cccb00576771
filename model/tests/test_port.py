import unittest

from model import gen_cases
from model.engine import ChannelConfig, ChannelState, visit
from model.otn import (FAS, HO_PAYLOAD_TYPE, JC_PLACE, LO_FRAME_BYTES, NONE, ODU_LCK,
                       PM_STAT_POSITION, PM_TCM_POSITION, SLOTS, TYPE_ODU, Geometry, crc8,
                       jc_decode, replacement_byte)
from model.port import Port, Update, output_valid
from model.source import HoSender, LoSource, TributaryPlan
from model.system import Demapper

GEOMETRY = Geometry()


def place(row, column):
    return row * GEOMETRY.row_bytes + column - 1


class Cases(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.slots = gen_cases.build(gen_cases.case_slots())
        cls.lock = gen_cases.build(gen_cases.case_lock_entry())

    def test_pass_through_keeps_every_byte(self):
        for number, frame in self.slots["outputs"]:
            if number >= 2:
                self.assertEqual(frame, self.slots["frames"][number], number)
        self.assertEqual(self.slots["updates"], [])

    def test_file_sizes_and_formats(self):
        for case in (self.slots, self.lock):
            self.assertLess(67 * len(case["lanes"]), 200_000)
            self.assertTrue(all(len(line) == 66 for line in case["lanes"]))
            self.assertTrue(all(len(line) == 21 for line in case["ring"]))
            self.assertTrue(all(len(line) == 32 for line in case["expected"]))
            self.assertEqual(int(case["meta"][1], 16), len(case["expected"]))
            first = bytes.fromhex(case["expected"][0])[::-1]
            self.assertEqual(first[:6], FAS)
            self.assertEqual(first[6], int(case["meta"][0], 16))

    def test_slots_above_40_and_row_end(self):
        port = self.slots["port"]
        used = {slot for slot in range(40, SLOTS) if port.owner[slot] is not None}
        self.assertEqual(used, set(range(40, SLOTS)))
        straddle = port.tributaries[17].slots
        self.assertIn(39, straddle)
        self.assertTrue(any(slot >= 40 for slot in straddle))

    def test_lock_lands_on_the_boundary(self):
        updates = [update for update, accepted in self.lock["updates"] if accepted]
        entry = updates[0]
        self.assertEqual((entry.tributary, entry.action), (17, ODU_LCK))
        self.assertEqual((entry.position, entry.mfas), (0, 0))
        frames = self.lock["frames"]
        outputs = dict(self.lock["outputs"])
        for number in (2, 3, 4, 5):
            self.assertEqual(outputs[number], frames[number])
        self.assertEqual(frames[6][place(3, 16)], 0)

    def test_lock_bytes_follow_the_straddling_slots(self):
        frames = self.lock["frames"]
        out = dict(self.lock["outputs"])[6]
        slots = gen_cases.STRADDLE_SLOTS
        demapper = Demapper(slots, GEOMETRY, cm=14650)
        demapper.frame(out)
        expected = bytes(replacement_byte(ODU_LCK, p, 0) for p in range(len(demapper.data)))
        self.assertEqual(bytes(demapper.data), expected)
        self.assertGreater(len(demapper.data), 8 * 3800 // 80 * 4 * 0.9)
        owner = set(slots)
        for offset, (old, new) in enumerate(zip(frames[6], out)):
            row, column = divmod(offset, GEOMETRY.row_bytes)
            payload = column - 16
            slot = (payload + 40 * (row % 2)) % SLOTS if 0 <= payload < 3800 else None
            if slot not in owner:
                self.assertEqual(old, new, offset)


class LostFrame(unittest.TestCase):
    def setUp(self):
        plans = [TributaryPlan(9, [3, 41, 70], [14000, 14000, 14000], LoSource(position=500)),
                 TributaryPlan(2, [77], [14528, 14528, 14528], LoSource())]
        self.sender = HoSender(plans, GEOMETRY, mfas=230, omfi=68, seed=3)
        self.port = Port(self.sender.msi, GEOMETRY)
        for _ in range(14):
            self.port.frame(self.sender.frame())

    def test_flywheel_overhead(self):
        port = self.port
        omfi, mfas = port.omfi, port.mfas
        self.assertEqual(omfi, 2)
        frames = [port.frame(None) for _ in range(70)]
        for count, frame in enumerate(frames):
            self.assertEqual(frame[:6], FAS)
            self.assertEqual(frame[6], (mfas + count) & 0xFF)
            self.assertEqual(frame[place(3, 16)], (omfi + count) % 80)
        by_mfas = {frame[6]: frame for frame in frames}
        self.assertEqual(by_mfas[0][place(3, 15)], HO_PAYLOAD_TYPE)
        self.assertEqual(by_mfas[2 + 41][place(3, 15)], 0x80 | 9)
        self.assertEqual(by_mfas[2 + 5][place(3, 15)], 0)

        by_omfi = {frame[place(3, 16)]: frame for frame in frames}
        jc_frame = by_omfi[70]
        jc = {number: jc_frame[place(*where)] for number, where in JC_PLACE.items()}
        self.assertEqual(jc_decode(jc[1], jc[2], jc[3], 0), (14000, False))
        self.assertEqual((jc[4], jc[5], jc[6]), (0, 0, 0))
        other = by_omfi[41]
        self.assertEqual([other[place(row, column)] for row in range(3) for column in (15, 16)],
                         [0] * 6)
        for row in range(4):
            for column in range(8, 15):
                self.assertEqual(by_omfi[12][place(row, column)], 0)

    def test_ais_counts_on_and_the_rest_is_zero(self):
        tributary = self.port.tributaries[9]
        self.assertEqual((tributary.action, tributary.cm_out), (NONE, 14000))
        position, mfas = tributary.in_position, tributary.in_mfas
        frames = [self.port.frame(None) for _ in range(3)]
        demapper = Demapper([3, 41, 70], GEOMETRY, cm=14000)
        for frame in frames:
            demapper.frame(frame)
        expected = bytearray()
        for _ in range(len(demapper.data)):
            expected.append(replacement_byte(1, position, mfas))
            position += 1
            if position == LO_FRAME_BYTES:
                position, mfas = 0, (mfas + 1) & 0xFF
        self.assertEqual(bytes(demapper.data), bytes(expected))
        self.assertGreater(len(expected), 3 * 3 * 190 * 0.9)
        for offset, value in enumerate(frames[0]):
            row, column = divmod(offset, GEOMETRY.row_bytes)
            payload = column - 16
            if payload < 0:
                continue
            slot = (payload + 40 * (row % 2)) % SLOTS if payload < 3800 else None
            if slot not in (3, 41, 70, 77):
                self.assertEqual(value, 0, offset)


class Landing(unittest.TestCase):
    def test_update_lands_only_on_its_boundary(self):
        port = Port([0x80 | 1] + [0] * 79, GEOMETRY)
        port.frame(None)
        count = port.mf_count
        late = Update(1, ODU_LCK, count, 100, 0, 0)
        self.assertFalse(port.accept(late))
        self.assertTrue(port.status(1).dropped)
        good = Update(1, ODU_LCK, (count + 1) % 16, 100, 0, 0)
        self.assertTrue(port.accept(good))
        self.assertFalse(port.status(1).dropped)
        while port.omfi != 0:
            port.frame(None)
            self.assertEqual(port.tributaries[1].action, NONE)
        port.frame(None)
        self.assertEqual(port.tributaries[1].action, ODU_LCK)
        self.assertEqual(port.tributaries[1].cm_out_next, 100)


class Refound(unittest.TestCase):
    def test_first_frame_runs_on_the_flywheel(self):
        plans = [TributaryPlan(9, [3, 41, 70], [14000] * 4, LoSource(position=500))]
        sender = HoSender(plans, GEOMETRY, mfas=0, omfi=60, seed=5)
        port = Port(sender.msi, GEOMETRY)
        while sender.omfi != 0:
            port.frame(sender.frame())
        tributary = port.tributaries[9]
        position, mfas = tributary.in_position, tributary.in_mfas
        self.assertTrue(port.accept(Update(9, ODU_LCK, (port.mf_count + 1) % 16, 14000,
                                           position, mfas)))
        outputs = [port.frame(sender.frame()) for _ in range(78)]
        self.assertEqual(tributary.action, ODU_LCK)

        demapper = Demapper([3, 41, 70], GEOMETRY, cm=14000)
        for _ in range(2):
            sender.frame()
            outputs.append(port.frame(None))
        count = port.mf_count
        outputs.append(port.frame(sender.frame()))
        self.assertEqual(port.mf_count, count)
        self.assertFalse(tributary.phase_alarm)
        for frame in outputs:
            demapper.frame(frame)

        expected = bytearray()
        for _ in range(len(demapper.data)):
            expected.append(replacement_byte(ODU_LCK, position, mfas))
            position += 1
            if position == LO_FRAME_BYTES:
                position, mfas = 0, (mfas + 1) & 0xFF
        self.assertEqual(bytes(demapper.data), bytes(expected))
        self.assertEqual((tributary.out_position, tributary.out_mfas), (position, mfas))


class Stat(unittest.TestCase):
    """STAT comes from the PM byte, whatever the PM & TCM byte carries."""

    SLOTS = [3, 12, 25, 41, 50, 63, 70, 77]

    def test_stat_from_the_pm_byte(self):
        sources = {9: LoSource(position=500, stat=5, pm_tcm=2), 4: LoSource(position=9000)}
        self.assertEqual(PM_STAT_POSITION, 7659)
        self.assertEqual(PM_TCM_POSITION, 3826)
        self.assertEqual([sources[9].byte_at(PM_STAT_POSITION), sources[9].byte_at(PM_TCM_POSITION)],
                         [5, 2])
        self.assertEqual([sources[4].byte_at(PM_STAT_POSITION), sources[4].byte_at(PM_TCM_POSITION)],
                         [1, 6])
        plans = [TributaryPlan(9, self.SLOTS, [14000] * 3, sources[9]),
                 TributaryPlan(4, [5, 6, 7, 8, 9, 10, 11, 78], [14000] * 3, sources[4])]
        sender = HoSender(plans, GEOMETRY, mfas=0, omfi=60, seed=7)
        port = Port(sender.msi, GEOMETRY)
        tributaries = [port.tributaries[9], port.tributaries[4]]
        for _ in range(80):
            if all(tributary.in_frame for tributary in tributaries):
                break
            port.frame(sender.frame())
        self.assertTrue(all(tributary.in_frame for tributary in tributaries))

        # a whole LO frame more, past the PM byte of each
        for _ in range(12):
            port.frame(sender.frame())
        self.assertEqual((port.status(9).stat, port.status(4).stat), (5, 1))


class JcAlarm(unittest.TestCase):
    """A JC that fails its CRC, or sets II and DI together, is not taken."""

    JC_OMFI = 70

    def run_to_jc(self, spoil):
        plans = [TributaryPlan(9, [3, 41, 70], [14000, 14001, 14001], LoSource(position=500))]
        sender = HoSender(plans, GEOMETRY, mfas=0, omfi=60, seed=5)
        port = Port(sender.msi, GEOMETRY)
        while sender.omfi != self.JC_OMFI:
            port.frame(sender.frame())
        frame = bytearray(sender.frame())
        spoil(frame)
        port.frame(bytes(frame))
        return port, sender

    def test_good_jc_sets_next_seen(self):
        port, _ = self.run_to_jc(lambda frame: None)
        status = port.status(9)
        self.assertTrue(status.next_seen)
        self.assertEqual((status.cm_in, status.cm_in_next), (0, 14001))
        self.assertFalse(port.tributaries[9].jc_alarm)

    def check_not_taken(self, spoil):
        port, sender = self.run_to_jc(spoil)
        tributary = port.tributaries[9]
        status = port.status(9)
        self.assertTrue(tributary.jc_alarm)
        self.assertFalse(status.next_seen)
        self.assertEqual(status.cm_in_next, 0)

        # no entry in this multiframe, and the Cm in force is kept at the boundary
        config = ChannelConfig(enable=True, lock=True, kind=TYPE_ODU, slots=3,
                               nominal_integer=14000, nominal_fraction=0)
        state = ChannelState()
        self.assertIsNone(visit(9, config, state, status))
        while sender.omfi != 0:
            port.frame(sender.frame())
            self.assertFalse(port.status(9).next_seen)
        port.frame(sender.frame())
        self.assertEqual(port.status(9).cm_in, 0)
        self.assertEqual(tributary.action, NONE)

    def test_crc_error(self):
        def spoil(frame):
            frame[place(*JC_PLACE[3])] ^= 0x01
        self.check_not_taken(spoil)

    def test_increment_and_decrement_together(self):
        def spoil(frame):
            jc1 = frame[place(*JC_PLACE[1])]
            jc2 = frame[place(*JC_PLACE[2])] | 0x03
            frame[place(*JC_PLACE[2])] = jc2
            frame[place(*JC_PLACE[3])] = crc8([jc1, jc2])
        self.check_not_taken(spoil)


class Cadence(unittest.TestCase):
    def test_956_words_in_1195_cycles(self):
        self.assertEqual(sum(output_valid(cycle) for cycle in range(1195)), 956)
        self.assertFalse(output_valid(4))
        self.assertTrue(output_valid(1195))


if __name__ == "__main__":
    unittest.main()
