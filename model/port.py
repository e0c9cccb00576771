from dataclasses import dataclass

from model.otn import (FAS, HO_PAYLOAD_TYPE, JC_PLACE, LO_FRAME_BYTES, MF_COUNT_MODULUS,
                       NONE, ODU_AIS, PM_STAT_POSITION, SLOTS, Geometry, gmp_is_data,
                       jc_decode, jc_encode, replacement_byte, slot_index)

JC_AT = {place: number for number, place in JC_PLACE.items()}
IN_FRAME_AFTER = 2
OUT_OF_FRAME_AFTER = 5


@dataclass
class Update:
    tributary: int
    action: int
    landing: int
    cm: int
    position: int
    mfas: int
    jc_through: bool = False


@dataclass
class Status:
    fail: bool
    stat: int
    cm_in: int
    cm_in_next: int
    next_seen: bool
    cm_out: int
    position: int
    mfas: int
    action: int
    dropped: bool
    mf_count: int
    near: bool = False


class Tributary:
    def __init__(self, index, slots):
        self.index = index
        self.slots = sorted(slots)
        self.jc_slot = self.slots[-1]

        # incoming
        self.cm_in = 0
        self.cm_in_next = 0
        self.next_seen = False
        self.jc_alarm = False
        self.jc_received = {}
        self.in_position = 0
        self.in_mfas = 0
        self.in_frame = False
        self.fas_good = 0
        self.fas_missing = 0
        self.fas_match = True
        self.window = bytearray(6)
        self.stat = 0

        # output
        self.action = NONE
        self.cm_out = 0
        self.cm_out_next = 0
        self.jc_through = False
        self.out_position = 0
        self.out_mfas = 0
        self.latched_position = 0
        self.latched_mfas = 0
        self.pending = None
        self.dropped = False
        self.phase_alarm = False

    @property
    def slot_count(self):
        return len(self.slots)

    def receive_data(self, value):
        position = self.in_position
        if position < 6 and value != FAS[position]:
            self.fas_match = False
        if position == 5:
            if self.fas_match:
                self.fas_good = min(self.fas_good + 1, IN_FRAME_AFTER)
                self.fas_missing = 0
                if self.fas_good >= IN_FRAME_AFTER:
                    self.in_frame = True
            else:
                self.fas_good = 0
                self.fas_missing = min(self.fas_missing + 1, OUT_OF_FRAME_AFTER)
                if self.fas_missing >= OUT_OF_FRAME_AFTER:
                    self.in_frame = False
            self.fas_match = True
        elif position == 6:
            self.in_mfas = value
        elif position == PM_STAT_POSITION:
            self.stat = value & 7

        self.window = self.window[1:] + bytes([value])
        if not self.in_frame and position != 5 and self.window == FAS:
            position = 5
            self.fas_good = 1
            self.fas_missing = 0
            self.fas_match = True

        position += 1
        if position == LO_FRAME_BYTES:
            position = 0
            self.in_mfas = (self.in_mfas + 1) & 0xFF
        self.in_position = position

    def insert_data(self):
        value = replacement_byte(self.action if self.action != NONE else ODU_AIS,
                                 self.out_position, self.out_mfas)
        self.out_position += 1
        if self.out_position == LO_FRAME_BYTES:
            self.out_position = 0
            self.out_mfas = (self.out_mfas + 1) & 0xFF
        return value

    def inserted_jc(self):
        jc1, jc2, jc3 = jc_encode(self.cm_out, self.cm_out_next)
        return {1: jc1, 2: jc2, 3: jc3, 4: 0, 5: 0, 6: 0}


class Port:
    """One port at the stream level: frames in, frames out."""

    def __init__(self, msi, geometry=Geometry()):
        self.geometry = geometry
        self.msi = list(msi)
        slots = {}
        for slot, value in enumerate(self.msi):
            if value & 0x80:
                slots.setdefault(value & 0x7F, []).append(slot)
        self.tributaries = {index: Tributary(index, found) for index, found in slots.items()}
        self.owner = [self.tributaries[value & 0x7F] if value & 0x80 else None
                      for value in self.msi]
        self.mf_count = 0
        self.mfas = 0
        self.omfi = 0
        self.omfi_known = False
        self.in_frame = False

    # engine side

    def accept(self, update):
        tributary = self.tributaries.get(update.tributary)
        if tributary is None:
            return False
        if update.landing == (self.mf_count + 1) % MF_COUNT_MODULUS:
            tributary.pending = update
            tributary.dropped = False
            return True
        tributary.dropped = True
        return False

    def status(self, index, near=False):
        tributary = self.tributaries[index]
        return Status(
            fail=not self.in_frame or not tributary.in_frame,
            stat=tributary.stat,
            cm_in=tributary.cm_in,
            cm_in_next=tributary.cm_in_next,
            next_seen=tributary.next_seen,
            cm_out=tributary.cm_out,
            position=tributary.latched_position,
            mfas=tributary.latched_mfas,
            action=tributary.action,
            dropped=tributary.dropped,
            mf_count=self.mf_count,
            near=near,
        )

    # multiframe boundary

    def boundary(self):
        self.mf_count = (self.mf_count + 1) % MF_COUNT_MODULUS
        for tributary in self.tributaries.values():
            tributary.cm_in = tributary.cm_in_next
            tributary.next_seen = False
            if tributary.jc_through:
                tributary.action = NONE
                tributary.jc_through = False
                tributary.out_position = tributary.in_position
                tributary.out_mfas = tributary.in_mfas
            if tributary.action == NONE and self.in_frame:
                tributary.cm_out = tributary.cm_in
            else:
                tributary.cm_out = tributary.cm_out_next

            update = tributary.pending
            if update is not None and update.landing == self.mf_count:
                tributary.pending = None
                if tributary.action == NONE and self.in_frame:
                    running = (tributary.in_position, tributary.in_mfas)
                else:
                    running = (tributary.out_position, tributary.out_mfas)
                if running != (update.position, update.mfas):
                    tributary.phase_alarm = True
                tributary.action = update.action
                tributary.out_position = update.position
                tributary.out_mfas = update.mfas
                tributary.cm_out_next = update.cm
                tributary.jc_through = update.jc_through
            else:
                tributary.cm_out_next = tributary.cm_out

            if tributary.action == NONE and self.in_frame:
                tributary.latched_position = tributary.in_position
                tributary.latched_mfas = tributary.in_mfas
            else:
                tributary.latched_position = tributary.out_position
                tributary.latched_mfas = tributary.out_mfas

    # one HO frame

    def frame(self, incoming=None):
        """Output frame for one input frame, or for a lost frame when incoming is None."""
        geometry = self.geometry
        lost = incoming is None
        if lost:
            self.in_frame = False
        else:
            if not self.in_frame:
                self.in_frame = True
                self.omfi_known = False
            self.mfas = incoming[6]
        # the first frame after the frame is found runs on the flywheel's OMFI
        counted = lost or self.omfi_known
        if counted and self.omfi == 0:
            self.boundary()

        out = bytearray(geometry.frame_bytes)
        jc_owner = None
        if self.omfi < SLOTS and self.owner[self.omfi] is not None:
            if self.owner[self.omfi].jc_slot == self.omfi:
                jc_owner = self.owner[self.omfi]
        received_omfi = None

        for row in range(4):
            base = row * geometry.row_bytes
            for column in range(1, 17):
                offset = base + column - 1
                if lost:
                    out[offset] = self.lost_overhead(row, column, jc_owner)
                    continue
                value = incoming[offset]
                out[offset] = value
                if row == 3 and column == 16:
                    received_omfi = value
                number = JC_AT.get((row, column))
                if number is not None and jc_owner is not None:
                    out[offset] = self.jc_byte(jc_owner, number, value, decode=counted)
            for column in range(17, geometry.row_bytes + 1):
                offset = base + column - 1
                payload = column - 17
                slot = slot_index(geometry, row, (column - 1) // 16, (column - 1) % 16)
                if slot is None:
                    out[offset] = 0 if lost else incoming[offset]
                    continue
                tributary = self.owner[slot]
                value = 0 if lost else incoming[offset]
                if tributary is None:
                    out[offset] = value
                    continue
                index = row * geometry.row_payload + payload
                word = self.omfi * geometry.passes_per_frame + index // SLOTS + 1
                if not lost and gmp_is_data(word, tributary.cm_in, geometry.pm):
                    tributary.receive_data(value)
                if tributary.action == NONE and not lost:
                    out[offset] = value
                elif gmp_is_data(word, tributary.cm_out, geometry.pm):
                    out[offset] = tributary.insert_data()
                else:
                    out[offset] = 0

        for tributary in self.tributaries.values():
            if tributary.action == NONE and not lost:
                tributary.out_position = tributary.in_position
                tributary.out_mfas = tributary.in_mfas
        self.mfas = (self.mfas + 1) & 0xFF
        if received_omfi is not None:
            self.omfi = received_omfi
            self.omfi_known = True
        self.omfi = (self.omfi + 1) % geometry.multiframe
        return bytes(out)

    def jc_byte(self, tributary, number, value, decode=True):
        tributary.jc_received[number] = value
        if decode and number == 3:
            received = tributary.jc_received
            announced, alarm = jc_decode(received.get(1, 0), received.get(2, 0), value,
                                         tributary.cm_in)
            tributary.jc_alarm |= alarm
            tributary.next_seen = not alarm
            if not alarm:
                tributary.cm_in_next = announced
                if tributary.action == NONE:
                    tributary.cm_out_next = announced
        if tributary.action == NONE or tributary.jc_through:
            return value
        return tributary.inserted_jc()[number]

    def lost_overhead(self, row, column, jc_owner):
        if row == 0 and column <= 6:
            return FAS[column - 1]
        if row == 0 and column == 7:
            return self.mfas
        if row == 3 and column == 16:
            return self.omfi
        if row == 3 and column == 15:
            if self.mfas == 0:
                return HO_PAYLOAD_TYPE
            if 2 <= self.mfas < 2 + SLOTS:
                return self.msi[self.mfas - 2]
            return 0
        number = JC_AT.get((row, column))
        if number is not None and jc_owner is not None:
            return jc_owner.inserted_jc()[number]
        return 0


def output_valid(cycle, geometry=Geometry()):
    """tx_valid of a cycle counted from the end of core reset."""
    return (cycle % geometry.frame_cycles) % 5 != 4


def words(frame):
    return [frame[offset:offset + 16] for offset in range(0, len(frame), 16)]
