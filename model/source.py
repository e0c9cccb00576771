import random
from dataclasses import dataclass, field

from model.otn import (FAS, HO_PAYLOAD_TYPE, JC_PLACE, LO_COLUMNS, LO_FRAME_BYTES,
                       PM_STAT_POSITION, PM_TCM_POSITION, SLOTS, Geometry, gmp_is_data,
                       jc_encode)

AVOID = (0xF6, 0x28)


class LoSource:
    """An LO ODUk frame stream with FAS, MFAS, STAT and a counting payload."""

    def __init__(self, position=0, mfas=0, stat=1, payload_type=0x03, pm_tcm=None):
        self.position = position
        self.mfas = mfas
        self.stat = stat
        # unless given, the PM & TCM byte differs from STAT in each of bits 2 to 0
        self.pm_tcm = stat ^ 0x07 if pm_tcm is None else pm_tcm
        self.payload_type = payload_type
        self.count = 0

    def byte_at(self, position):
        row, column = divmod(position, LO_COLUMNS)
        column += 1
        if row == 0 and column <= 6:
            return FAS[column - 1]
        if row == 0 and column == 7:
            return self.mfas
        if position == PM_STAT_POSITION:
            return self.stat
        if position == PM_TCM_POSITION:
            return self.pm_tcm
        if column <= 16:
            if row == 3 and column == 15 and self.mfas == 0:
                return self.payload_type
            return 0x00
        return (self.count + 3 * row) & 0xFF

    def take(self, count):
        out = bytearray()
        for _ in range(count):
            out.append(self.byte_at(self.position))
            if self.position % LO_COLUMNS >= 16:
                self.count += 1
            self.position += 1
            if self.position == LO_FRAME_BYTES:
                self.position = 0
                self.mfas = (self.mfas + 1) & 0xFF
        return bytes(out)


@dataclass
class TributaryPlan:
    index: int
    slots: list
    cm: list                      # Cm per multiframe, counted from the stream's first
    source: LoSource = field(default_factory=LoSource)
    jc_extra: tuple = (0x11, 0x22, 0x33)

    def __post_init__(self):
        self.slots = sorted(self.slots)

    @property
    def jc_slot(self):
        return self.slots[-1]


class HoSender:
    """Builds HO ODU4 frames carrying GMP-mapped LO tributaries."""

    def __init__(self, tributaries, geometry=Geometry(), mfas=0, omfi=0, seed=1):
        self.geometry = geometry
        self.tributaries = tributaries
        self.mfas = mfas
        self.omfi = omfi
        self.multiframe = 0
        self.random = random.Random(seed)
        self.msi = [0] * SLOTS
        for plan in tributaries:
            for slot in plan.slots:
                if self.msi[slot]:
                    raise ValueError(f"slot {slot} used twice")
                self.msi[slot] = 0x80 | plan.index

    def filler(self):
        while True:
            value = self.random.randrange(256)
            if value not in AVOID:
                return value

    def frame(self):
        geometry = self.geometry
        frame = bytearray(self.filler() for _ in range(geometry.frame_bytes))

        def put(row, column, value):
            frame[row * geometry.row_bytes + column - 1] = value

        for column in range(1, 7):
            put(0, column, FAS[column - 1])
        put(0, 7, self.mfas)
        put(3, 16, self.omfi)
        psi = 0
        if self.mfas == 0:
            psi = HO_PAYLOAD_TYPE
        elif 2 <= self.mfas < 2 + SLOTS:
            psi = self.msi[self.mfas - 2]
        put(3, 15, psi)
        for row in range(3):
            put(row, 15, 0)
            put(row, 16, 0)

        payload = bytearray(4 * geometry.row_payload)
        for index in range(len(payload)):
            payload[index] = self.filler()
        for plan in self.tributaries:
            self.map_tributary(plan, payload, put)
        for index, value in enumerate(payload):
            row, offset = divmod(index, geometry.row_payload)
            frame[row * geometry.row_bytes + 16 + offset] = value

        self.mfas = (self.mfas + 1) & 0xFF
        self.omfi += 1
        if self.omfi == geometry.multiframe:
            self.omfi = 0
            self.multiframe += 1
        return bytes(frame)

    def map_tributary(self, plan, payload, put):
        geometry = self.geometry
        cm = plan.cm[self.multiframe]
        for slot in plan.slots:
            for offset in range(slot, len(payload), SLOTS):
                payload[offset] = 0
        for frame_pass in range(geometry.passes_per_frame):
            word = self.omfi * geometry.passes_per_frame + frame_pass + 1
            if not gmp_is_data(word, cm, geometry.pm):
                continue
            data = plan.source.take(len(plan.slots))
            for value, slot in zip(data, plan.slots):
                payload[SLOTS * frame_pass + slot] = value
        if plan.jc_slot == self.omfi:
            jc = jc_encode(cm, plan.cm[self.multiframe + 1])
            values = {1: jc[0], 2: jc[1], 3: jc[2],
                      4: plan.jc_extra[0], 5: plan.jc_extra[1], 6: plan.jc_extra[2]}
            for number, (row, column) in JC_PLACE.items():
                put(row, column, values[number])

    def stream(self, frames, start_offset=0):
        """Frames as one byte stream, beginning start_offset bytes into the first."""
        data = b"".join(self.frame() for _ in range(frames))
        return data[start_offset:]
