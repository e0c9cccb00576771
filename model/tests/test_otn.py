import unittest

from model.engine import ChannelConfig
from model.otn import (CLIENT_PAYLOAD_TYPE, FAS, LOCAL_FAULT, NOS, ODU_AIS, ODU_LCK,
                       ODU_OCI, SLOTS, Geometry, crc8, gmp_is_data, jc_bytes, jc_decode,
                       jc_encode, next_cm, nominal_cm, nominal_fields, payload_index,
                       replacement_byte, slot_index)


def crc8_by_division(data):
    """CRC as the remainder of data(x) * x^8 over x^8 + x^3 + x^2 + 1."""
    value = int.from_bytes(bytes(data), "big") << 8
    for bit in range(value.bit_length() - 1, 7, -1):
        if value >> bit & 1:
            value ^= 0x10D << (bit - 8)
    return value


class GmpRule(unittest.TestCase):
    def test_data_words_per_multiframe_equal_cm(self):
        pm = Geometry().pm
        self.assertEqual(pm, 15200)
        for cm in (0, 1, 2, 7600, 14528, 14650, 14651, 15187, 15199, 15200):
            data = sum(gmp_is_data(j, cm, pm) for j in range(1, pm + 1))
            self.assertEqual(data, cm)

    def test_data_words_are_spread_evenly(self):
        pm = Geometry().pm
        cm = 14650
        places = [j for j in range(1, pm + 1) if gmp_is_data(j, cm, pm)]
        gaps = {later - earlier for earlier, later in zip(places, places[1:])}
        self.assertEqual(gaps, {1, 2})

    def test_small_example(self):
        self.assertEqual([gmp_is_data(j, 3, 8) for j in range(1, 9)],
                         [False, False, True, False, False, True, False, True])

    def test_shortened_frame(self):
        geometry = Geometry(row_words=24, multiframe=8)
        self.assertEqual(geometry.row_payload, 360)
        self.assertEqual(geometry.pm, 144)
        self.assertEqual(geometry.passes_per_frame * geometry.multiframe, geometry.pm)


class JustificationControl(unittest.TestCase):
    def test_crc_matches_polynomial_division(self):
        for data in ([0, 0], [0x39, 0x22], [0xE4, 0xE8], [0xFF, 0xFF], [0x80, 0x01]):
            self.assertEqual(crc8(data), crc8_by_division(data))
        self.assertEqual(crc8([0x00, 0x01]), 0x0D)

    def test_full_coding(self):
        jc1, jc2, jc3 = jc_encode(14650, 14700)
        self.assertEqual((jc1 << 6) | (jc2 >> 2), 14700)
        self.assertEqual(jc2 & 3, 0)
        self.assertEqual(jc_decode(jc1, jc2, jc3, 14650), (14700, False))

    def test_increment_inverts_odd_bits(self):
        jc1, jc2, jc3 = jc_encode(14650, 14651)
        self.assertEqual(jc2 & 3, 0b10)
        field = (jc1 << 6) | (jc2 >> 2)
        self.assertEqual(field ^ 14650, 0b10101010101010)
        self.assertEqual(jc_decode(jc1, jc2, jc3, 14650), (14651, False))

    def test_decrement_inverts_even_bits(self):
        jc1, jc2, jc3 = jc_encode(14650, 14649)
        self.assertEqual(jc2 & 3, 0b01)
        field = (jc1 << 6) | (jc2 >> 2)
        self.assertEqual(field ^ 14650, 0b01010101010101)
        self.assertEqual(jc_decode(jc1, jc2, jc3, 14650), (14649, False))

    def test_c1_is_most_significant(self):
        self.assertEqual(jc_bytes(1 << 13, 0, 0)[:2], (0x80, 0x00))
        self.assertEqual(jc_bytes(1, 0, 0)[:2], (0x00, 0x04))
        self.assertEqual(jc_bytes(0, 1, 0)[:2], (0x00, 0x02))

    def test_errors_keep_cm(self):
        jc1, jc2, jc3 = jc_encode(14650, 14700)
        self.assertEqual(jc_decode(jc1, jc2, jc3 ^ 1, 14650), (14650, True))
        both = jc_bytes(14650, 1, 1)
        self.assertEqual(jc_decode(*both, 14650), (14650, True))


class SlotFormula(unittest.TestCase):
    def check(self, geometry):
        seen = {}
        for row in range(4):
            for word in range(1, geometry.row_words):
                for lane in range(16):
                    slot = slot_index(geometry, row, word, lane)
                    index = payload_index(geometry, row, 16 * word + lane + 1)
                    if index is None:
                        self.assertIsNone(slot)
                        continue
                    self.assertEqual(slot, index % SLOTS)
                    seen.setdefault(lane, set()).add(slot)
        for lane, slots in seen.items():
            self.assertEqual(len(slots), 10)
            self.assertTrue(all(slot % 16 == lane % 16 or (slot - 40) % 16 == lane % 16
                                for slot in slots))

    def test_default_frame(self):
        geometry = Geometry()
        self.check(geometry)
        self.assertEqual(slot_index(geometry, 1, 1, 0), 40)
        self.assertEqual(slot_index(geometry, 2, 1, 0), 0)
        self.assertEqual(slot_index(geometry, 0, geometry.row_words - 1, 7), 39)
        self.assertEqual(slot_index(geometry, 1, geometry.row_words - 1, 7), 79)
        self.assertIsNone(slot_index(geometry, 0, geometry.row_words - 1, 8))

    def test_shortened_frame(self):
        self.check(Geometry(row_words=24, multiframe=8))


class ReplacementBytes(unittest.TestCase):
    def test_frame_alignment_kept(self):
        for action in (ODU_AIS, ODU_OCI, ODU_LCK, LOCAL_FAULT, NOS):
            self.assertEqual(bytes(replacement_byte(action, p, 0x5A) for p in range(6)), FAS)
            self.assertEqual(replacement_byte(action, 6, 0x5A), 0x5A)
            self.assertEqual({replacement_byte(action, p, 0x5A) for p in range(7, 14)}, {0})

    def test_odu_patterns(self):
        for action, pattern in ((ODU_AIS, 0xFF), (ODU_OCI, 0x66), (ODU_LCK, 0x55)):
            for row in range(4):
                for column in list(range(1 if row else 15, 17)) + [17, 100, 3824]:
                    self.assertEqual(replacement_byte(action, row * 3824 + column - 1, 9),
                                     pattern)

    def test_client_overhead(self):
        psi = 3 * 3824 + 14
        self.assertEqual(replacement_byte(LOCAL_FAULT, psi, 0), CLIENT_PAYLOAD_TYPE[LOCAL_FAULT])
        self.assertEqual(replacement_byte(NOS, psi, 0), 0x05)
        self.assertEqual(replacement_byte(NOS, psi, 2), 0x80)
        self.assertEqual(replacement_byte(LOCAL_FAULT, psi, 2), 0x80)
        self.assertEqual(replacement_byte(LOCAL_FAULT, psi, 258), 0x80)
        self.assertEqual(replacement_byte(NOS, psi, 1), 0x00)
        self.assertEqual(replacement_byte(NOS, psi + 1, 0), 0x00)
        self.assertEqual(replacement_byte(LOCAL_FAULT, 3824 + 2, 0), 0x00)
        self.assertEqual(replacement_byte(LOCAL_FAULT, 14, 0), 0x00)

    def test_client_pattern_phase(self):
        fault = bytes(replacement_byte(LOCAL_FAULT, 16 + b, 0) for b in range(16))
        self.assertEqual(fault, bytes.fromhex("4b000001000000004b00000100000000"))
        nos = bytes(replacement_byte(NOS, 2 * 3824 + 16 + b, 0) for b in range(8))
        self.assertEqual(nos, bytes.fromhex("bc55bf45bc55bf45"))
        self.assertEqual(replacement_byte(LOCAL_FAULT, 3823, 0), 0x00)
        self.assertEqual(replacement_byte(LOCAL_FAULT, 3824 + 16, 0), 0x4B)


class AverageCm(unittest.TestCase):
    # ODU0 1,244,160 kbit/s; ODU2 239/237 x 9,953,280; ODU3 239/236 x 39,813,120;
    # ODU4 239/227 x 99,532,800 kbit/s; Cm = ODUk/ODU4 x 80 x 15,296 / M
    FIGURES = {"ODU0": 14528.0, "ODU2": 14650.599, "ODU3": 15187.280}

    def test_nominal_figures(self):
        for kind, figure in self.FIGURES.items():
            self.assertAlmostEqual(float(nominal_cm(kind)), figure, places=3)
        self.assertEqual(nominal_fields(nominal_cm("ODU2")), (14650, 153))
        self.assertEqual(nominal_fields(nominal_cm("ODU3")), (15187, 72))
        self.assertEqual(nominal_fields(nominal_cm("ODU0")), (14528, 0))

    def run_multiframes(self, kind, start, count=16):
        integer, fraction = nominal_fields(nominal_cm(kind))
        cm, accumulator, sent = start, 0, []
        for _ in range(count):
            new, accumulator = next_cm(cm, integer, fraction, accumulator)
            self.assertLessEqual(abs(new - cm), 1)
            sent.append(new)
            cm = new
        return sent

    def test_average_over_16_multiframes(self):
        for kind, figure in self.FIGURES.items():
            for accumulator_start in (0, 255):
                integer, fraction = nominal_fields(nominal_cm(kind))
                cm, accumulator, total = integer, accumulator_start, 0
                for _ in range(16):
                    cm, accumulator = next_cm(cm, integer, fraction, accumulator)
                    total += cm
                self.assertLess(abs(total / 16 - figure), 0.1, kind)

    def test_odu2_alternates_between_neighbours(self):
        sent = self.run_multiframes("ODU2", 14650)
        self.assertEqual(set(sent), {14650, 14651})

    def test_steps_from_far_away(self):
        sent = self.run_multiframes("ODU0", 14520, count=10)
        self.assertEqual(sent[:8], list(range(14521, 14529)))
        self.assertEqual(sent[8:], [14528, 14528])
        sent = self.run_multiframes("ODU2", 14654, count=4)
        self.assertEqual(sent[:3], [14653, 14652, 14651])

    def test_state_word_fields(self):
        integer, fraction = nominal_fields(nominal_cm("ODU2"))
        config = ChannelConfig(enable=True, kind=0, lock=True, slots=8,
                               nominal_integer=integer, nominal_fraction=fraction)
        self.assertEqual(config.word() >> 34, 0)
        self.assertEqual(ChannelConfig.from_word(config.word()), config)
        self.assertEqual((config.word() >> 12) & 0x3FFF, 14650)
        self.assertEqual(config.word() >> 26, 153)


if __name__ == "__main__":
    unittest.main()
