from model.engine import ChannelState, visit
from model.otn import FAS, SLOTS, Geometry, crc8, gmp_is_data


def fas_offsets(stream):
    offsets = []
    start = stream.find(FAS)
    while start >= 0:
        offsets.append(start)
        start = stream.find(FAS, start + 1)
    return offsets


def find_frame(stream, geometry=Geometry()):
    """Offset of the first FAS that is followed by another one frame later."""
    for offset in fas_offsets(stream):
        following = offset + geometry.frame_bytes
        if stream[following:following + 6] == FAS:
            return offset
    return None


class PortWithEngine:
    """A port and the engine's decisions for its channels, frame by frame.

    The engine visits every channel once after each frame except the last
    frame of a multiframe, which stands for a sweep that reaches each channel
    at least once per frame and never inside the NEAR_CYCLES window.
    """

    def __init__(self, port, configs):
        self.port = port
        self.configs = configs
        self.states = {index: ChannelState() for index in configs}
        self.updates = []

    def frame(self, incoming=None):
        port = self.port
        out = port.frame(incoming)
        last = (port.omfi - 1) % port.geometry.multiframe == port.geometry.multiframe - 1
        counted = incoming is None or port.omfi_known
        if counted and not last:
            for index, config in self.configs.items():
                if index not in port.tributaries:
                    continue
                update = visit(index, config, self.states[index], port.status(index))
                if update is not None:
                    accepted = port.accept(update)
                    self.updates.append((update, accepted))
        return out


class Demapper:
    """A downstream GMP demapper of one tributary, decoding JC against its own Cm."""

    def __init__(self, slots, geometry=Geometry(), cm=0):
        self.slots = sorted(slots)
        self.slot_set = set(slots)
        self.geometry = geometry
        self.cm = cm
        self.cm_next = cm
        self.data = bytearray()
        self.cm_history = []

    def frame(self, frame):
        geometry = self.geometry
        omfi = frame[3 * geometry.row_bytes + 15]
        if omfi == 0:
            self.cm = self.cm_next
            self.cm_history.append(self.cm)
        for frame_pass in range(geometry.passes_per_frame):
            word = omfi * geometry.passes_per_frame + frame_pass + 1
            if not gmp_is_data(word, self.cm, geometry.pm):
                continue
            for slot in self.slots:
                index = SLOTS * frame_pass + slot
                row, offset = divmod(index, geometry.row_payload)
                self.data.append(frame[row * geometry.row_bytes + 16 + offset])
        if omfi == self.slots[-1]:
            jc = [frame[row * geometry.row_bytes + 15] for row in range(3)]
            if crc8(jc[:2]) == jc[2]:
                increment, decrement = (jc[1] >> 1) & 1, jc[1] & 1
                if increment and not decrement:
                    self.cm_next = self.cm + 1
                elif decrement and not increment:
                    self.cm_next = self.cm - 1
                elif not increment:
                    self.cm_next = (jc[0] << 6) | (jc[1] >> 2)

    def fas_places(self):
        return fas_offsets(bytes(self.data))
