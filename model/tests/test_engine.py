import unittest
from dataclasses import replace

from model.engine import ChannelConfig, ChannelState, desired_action, visit
from model.otn import (LOCAL_FAULT, LO_FRAME_BYTES, NONE, NOS, ODU_AIS, ODU_LCK, ODU_OCI,
                       TYPE_ETHERNET, TYPE_FIBRE_CHANNEL, TYPE_ODU, Geometry)
from model.port import Port, Status
from model.source import HoSender, LoSource, TributaryPlan
from model.system import Demapper, PortWithEngine

ODU2 = ChannelConfig(enable=True, kind=TYPE_ODU, slots=8, nominal_integer=14650,
                     nominal_fraction=153)
HEALTHY = Status(fail=False, stat=1, cm_in=14651, cm_in_next=14651, next_seen=True,
                 cm_out=14651, position=9000, mfas=17, action=NONE, dropped=False,
                 mf_count=5)


class Integration(unittest.TestCase):
    def test_three_fails_in_a_row(self):
        state = ChannelState()
        for fail in (True, True, False, True, True):
            visit(1, ODU2, state, replace(HEALTHY, fail=fail, next_seen=False))
        self.assertFalse(state.failed)
        visit(1, ODU2, state, replace(HEALTHY, fail=True, next_seen=False))
        self.assertTrue(state.failed)

    def test_eight_clean_visits(self):
        state = ChannelState(failed=True)
        for count in range(7):
            visit(1, ODU2, state, replace(HEALTHY, next_seen=False))
        self.assertTrue(state.failed)
        visit(1, ODU2, state, replace(HEALTHY, next_seen=False))
        self.assertFalse(state.failed)

    def test_priority(self):
        failed = ChannelState(failed=True)
        self.assertEqual(desired_action(replace(ODU2, lock=True, open=True), failed), ODU_LCK)
        self.assertEqual(desired_action(replace(ODU2, open=True), failed), ODU_OCI)
        self.assertEqual(desired_action(ODU2, failed), ODU_AIS)
        self.assertEqual(desired_action(replace(ODU2, kind=TYPE_ETHERNET), failed), LOCAL_FAULT)
        self.assertEqual(desired_action(replace(ODU2, kind=TYPE_FIBRE_CHANNEL), failed), NOS)
        self.assertEqual(desired_action(ODU2, ChannelState()), NONE)
        self.assertEqual(desired_action(replace(ODU2, enable=False, lock=True), failed), NONE)


class Updates(unittest.TestCase):
    def test_entering_honours_the_announced_cm(self):
        state = ChannelState()
        update = visit(1, replace(ODU2, lock=True), state, HEALTHY)
        self.assertEqual((update.action, update.landing), (ODU_LCK, 6))
        self.assertEqual(update.cm, 14650)
        self.assertEqual(update.position, (9000 + 8 * 14651) % LO_FRAME_BYTES)
        self.assertEqual(update.mfas, 17 + (9000 + 8 * 14651) // LO_FRAME_BYTES)
        self.assertEqual((update.position, update.mfas), (3840, 25))

    def test_entering_waits_for_the_incoming_announcement(self):
        state = ChannelState()
        self.assertIsNone(visit(1, replace(ODU2, lock=True), state,
                                replace(HEALTHY, next_seen=False)))

    def test_no_update_near_a_boundary(self):
        state = ChannelState()
        self.assertIsNone(visit(1, replace(ODU2, lock=True), state, replace(HEALTHY, near=True)))
        self.assertIsNotNone(visit(1, replace(ODU2, lock=True), state, HEALTHY))

    def test_one_update_per_multiframe_and_resend_after_drop(self):
        state = ChannelState()
        config = replace(ODU2, lock=True)
        self.assertIsNotNone(visit(1, config, state, HEALTHY))
        self.assertIsNone(visit(1, config, state, HEALTHY))
        self.assertIsNone(visit(1, config, state, replace(HEALTHY, dropped=True)))
        late = replace(HEALTHY, mf_count=6, dropped=True)
        resent = visit(1, config, state, late)
        self.assertEqual((resent.action, resent.landing), (ODU_LCK, 7))
        self.assertLessEqual(abs(resent.cm - late.cm_in_next), 1)

    def test_stepping_waits_for_the_incoming_announcement(self):
        state = ChannelState()
        inserting = replace(HEALTHY, action=ODU_LCK, cm_out=14652, next_seen=False)
        config = replace(ODU2, lock=True)
        self.assertIsNone(visit(1, config, state, inserting))
        update = visit(1, config, state, replace(inserting, next_seen=True))
        self.assertEqual((update.cm, update.jc_through), (14651, False))

    def test_stale_record_is_cleared(self):
        state = ChannelState()
        config = replace(ODU2, lock=True)
        visit(1, config, state, HEALTHY)
        visit(1, config, state, replace(HEALTHY, mf_count=7, action=ODU_LCK, next_seen=False))
        self.assertIsNone(state.sent)
        # sixteen multiframes on, the count matches the old landing again
        wrapped = replace(HEALTHY, mf_count=6, action=ODU_LCK, cm_out=14653)
        self.assertEqual(visit(1, config, state, wrapped).cm, 14652)

    def test_switch_back_announces_the_incoming_cm(self):
        state = ChannelState()
        inserting = replace(HEALTHY, action=ODU_LCK, cm_out=14650, cm_in=14653,
                            cm_in_next=14653)
        update = visit(1, ODU2, state, inserting)
        self.assertEqual((update.action, update.cm, update.jc_through), (ODU_LCK, 14653, False))

        later = replace(inserting, mf_count=6, cm_out=14650)
        update = visit(1, ODU2, state, later)
        self.assertTrue(update.jc_through)
        self.assertEqual(update.cm, 14653)

    def test_switch_back_on_an_alternating_cm(self):
        state = ChannelState()
        inserting = replace(HEALTHY, action=ODU_AIS, cm_out=14650, cm_in=14651,
                            cm_in_next=14652)
        update = visit(1, ODU2, state, inserting)
        self.assertEqual((update.cm, update.jc_through), (14651, False))
        following = replace(inserting, mf_count=6, cm_in=14652, cm_in_next=14651)
        update = visit(1, ODU2, state, following)
        self.assertTrue(update.jc_through)

    def test_nothing_sent_while_the_jc_is_passed(self):
        state = ChannelState()
        equal = replace(HEALTHY, action=ODU_LCK, cm_out=14650, cm_in=14651, cm_in_next=14650)
        self.assertTrue(visit(1, ODU2, state, equal).jc_through)
        passing = replace(equal, mf_count=6)
        self.assertIsNone(visit(1, ODU2, state, passing))
        self.assertIsNone(visit(1, replace(ODU2, lock=True), state, passing))
        back = replace(HEALTHY, mf_count=7)
        self.assertEqual(visit(1, replace(ODU2, lock=True), state, back).landing, 8)

    def test_reserved_type_fails_as_odu(self):
        failed = ChannelState(failed=True)
        self.assertEqual(desired_action(replace(ODU2, kind=3), failed), ODU_AIS)


class ClosedLoop:
    """LCK entered on a healthy tributary, held, and released (ROW_WORDS 24, MULTIFRAME 8)."""

    GEOMETRY = Geometry(row_words=24, multiframe=8)
    SLOTS = [0, 1, 2, 3, 4, 5, 6]
    LOCK_FROM = 18
    LOCK_TO = 36
    MULTIFRAMES = 44
    NOMINAL = 140 + 153 / 256
    INCOMING = (141, 142)

    @classmethod
    def setUpClass(cls):
        geometry = cls.GEOMETRY
        incoming = list(cls.INCOMING) * (cls.MULTIFRAMES // 2 + 2)
        # the first LO FAS arrives early in multiframe 1, once the port knows Cm
        plan = TributaryPlan(4, cls.SLOTS, incoming,
                             LoSource(position=LO_FRAME_BYTES - 800, mfas=40))
        sender = HoSender([plan], geometry, mfas=0, omfi=4, seed=7)
        port = Port(sender.msi, geometry)
        config = ChannelConfig(enable=False, slots=len(cls.SLOTS), nominal_integer=140,
                               nominal_fraction=153)
        system = PortWithEngine(port, {4: config})
        downstream = Demapper(cls.SLOTS, geometry, cm=incoming[0])
        cls.record = []
        while sender.multiframe < cls.MULTIFRAMES:
            config.lock = cls.LOCK_FROM <= sender.multiframe < cls.LOCK_TO
            config.enable = config.enable or config.lock
            frame = sender.frame()
            out = system.frame(frame)
            downstream.frame(out)
            tributary = port.tributaries[4]
            if out[3 * geometry.row_bytes + 15] == 0:
                cls.record.append(dict(action=tributary.action, cm_out=tributary.cm_out,
                                       seen=downstream.cm, cm_in=tributary.cm_in,
                                       alarm=tributary.phase_alarm, same=out == frame,
                                       demapped=len(downstream.data), lock=config.lock))
            cls.last_same = out == frame
        cls.downstream = downstream
        cls.updates = system.updates
        cls.actions = [entry["action"] for entry in cls.record]

    def test_traffic_then_lock_then_traffic(self):
        actions = self.actions
        first = actions.index(ODU_LCK)
        back = actions.index(NONE, first)
        self.assertTrue(set(actions[:first]) == {NONE})
        self.assertTrue(set(actions[first:back]) == {ODU_LCK})
        self.assertTrue(set(actions[back:]) == {NONE})
        self.assertTrue(all(entry["same"] for entry in self.record[1:first]))
        self.assertTrue(self.last_same)

    def test_downstream_cm_matches_the_data_every_multiframe(self):
        for entry in self.record:
            self.assertEqual(entry["seen"], entry["cm_out"])
            self.assertFalse(entry["alarm"])

    def test_entry_and_release_are_hitless(self):
        first = self.actions.index(ODU_LCK)
        fas = self.downstream.fas_places()
        entry = self.record[first]["demapped"]
        self.assertTrue(any(place < entry for place in fas))
        self.assertTrue(any(place > entry for place in fas))
        self.assertEqual({later - earlier for earlier, later in zip(fas, fas[1:])},
                         {LO_FRAME_BYTES})

    def test_inserted_cm_steps_and_averages_to_nominal(self):
        stepped = [(earlier["cm_out"], later["cm_out"])
                   for earlier, later in zip(self.record, self.record[1:])
                   if earlier["lock"] and later["action"] == ODU_LCK]
        self.assertGreater(len(stepped), 16)
        self.assertTrue(all(abs(b - a) <= 1 for a, b in stepped))
        inserted = [entry["cm_out"] for entry in self.record if entry["action"] == ODU_LCK]
        window = inserted[-17:-1]
        self.assertLess(abs(sum(window) / 16 - self.NOMINAL), 0.1)

    def test_jc_passed_once_with_equal_cm(self):
        throughs = [update for update, accepted in self.updates if update.jc_through]
        self.assertEqual(len(throughs), 1)
        back = self.actions.index(NONE, self.actions.index(ODU_LCK))
        last_inserted = self.record[back - 1]
        self.assertEqual(last_inserted["cm_out"], last_inserted["cm_in"])


class ClosedLoopNear(ClosedLoop, unittest.TestCase):
    INCOMING = (141, 142)


class ClosedLoopFar(ClosedLoop, unittest.TestCase):
    """The incoming Cm lies three above the inserted one, so switch back jumps."""

    INCOMING = (143, 144)

    def test_switch_back_uses_the_full_coding(self):
        released = [update for update, accepted in self.updates
                    if accepted and update.action == ODU_LCK]
        through = next(index for index, update in enumerate(released) if update.jc_through)
        jump = released[through - 1]
        self.assertIn(jump.cm, self.INCOMING)
        self.assertGreater(abs(jump.cm - released[through - 2].cm), 1)


if __name__ == "__main__":
    unittest.main()
