import random
import unittest

from model.lanes import (LANES, MASK58, SYNC_CONTROL, SYNC_DATA, LaneReceiver, LaneSender,
                         descramble, receive_lanes, scramble, scramble_bitwise)


class Scrambler(unittest.TestCase):
    def test_matches_bit_serial_form(self):
        generator = random.Random(3)
        state = generator.getrandbits(58)
        for _ in range(300):
            payload = generator.getrandbits(64)
            fast = scramble(payload, state)
            self.assertEqual(fast, scramble_bitwise(payload, state))
            self.assertEqual(descramble(fast[0], state), (payload, fast[1]))
            state = fast[1]

    def test_descrambler_synchronizes_itself(self):
        generator = random.Random(4)
        sent_state, received_state = generator.getrandbits(58), 0
        for block in range(4):
            payload = generator.getrandbits(64)
            scrambled, sent_state = scramble(payload, sent_state)
            plain, received_state = descramble(scrambled, received_state)
            if block:
                self.assertEqual(plain, payload)


class LaneStream(unittest.TestCase):
    def stream(self, length):
        generator = random.Random(5)
        return bytes(generator.randrange(256) for _ in range(length))

    def test_round_trip(self):
        stream = self.stream(32 * 600)
        sender = LaneSender(am_period=64)
        lines = list(sender.blocks(stream))
        received, receivers = receive_lanes(lines)
        self.assertEqual(received, stream)
        self.assertTrue(all(receiver.locked for receiver in receivers))

    def test_idles_and_markers_per_window(self):
        sender = LaneSender(am_period=64, lead_idles=0)
        periods = list(sender.periods(bytes(32 * 2000)))
        gaps = [period[0][0] == SYNC_CONTROL for period in periods]
        for start in range(1, len(gaps) - 64):
            self.assertLessEqual(sum(gaps[start:start + 64]), 4)
        data = len(gaps) - sum(gaps)
        self.assertAlmostEqual(data / len(gaps), sender.data_fraction, places=2)

    def test_lock_needs_64_headers(self):
        receiver = LaneReceiver(0)
        state = MASK58
        for block in range(64):
            self.assertFalse(receiver.locked)
            scrambled, state = scramble(0x1E, state)
            receiver.receive((SYNC_CONTROL << 64) | scrambled)
        self.assertTrue(receiver.locked)

    def test_lock_lost_after_16_bad_headers(self):
        receiver = LaneReceiver(0)
        receiver.locked = True
        for block in range(15):
            receiver.receive(0)
        self.assertTrue(receiver.locked)
        receiver.receive(3 << 64)
        self.assertFalse(receiver.locked)

    def test_windows_run_back_to_back(self):
        receiver = LaneReceiver(0)
        receiver.locked = True
        state = MASK58
        for block in range(128):
            scrambled, state = scramble(0x1E, state)
            bad = 49 <= block < 79
            receiver.receive((0 if bad else SYNC_CONTROL << 64) | scrambled)
            self.assertTrue(receiver.locked, block)
        for block in range(16):
            receiver.receive(0)
        self.assertFalse(receiver.locked)

    def test_marker_on_wrong_lane_is_errored(self):
        receiver = LaneReceiver(2)
        receiver.locked = True
        scrambled, _ = scramble(0x4B | (1 << 8), 0)
        self.assertIsNone(receiver.receive((SYNC_CONTROL << 64) | scrambled))
        self.assertEqual(receiver.errored, 1)

    def test_data_block_sync_header(self):
        sender = LaneSender(lead_idles=1, am_period=64)
        periods = list(sender.periods(bytes(range(32))))
        kinds = [period[0][0] for period in periods]
        self.assertEqual(kinds[:2], [SYNC_CONTROL, SYNC_CONTROL])
        self.assertEqual(kinds[-1], SYNC_DATA)
        self.assertEqual(periods[-1][LANES - 1][1] & 0xFF, 24)


if __name__ == "__main__":
    unittest.main()
