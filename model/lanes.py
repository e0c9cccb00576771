LANES = 4
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10
IDLE_TYPE = 0x1E
MARKER_TYPE = 0x4B

LOCK_HEADERS = 64
UNLOCK_WINDOW = 64
UNLOCK_INVALID = 16

# core_clk 977.1 ps against lane_clk 2346.4 ps: data block periods per block period
CORE_PERIOD_PS = 977.1
LANE_PERIOD_PS = 2346.4


def scramble(payload, state):
    """x^58 + x^39 + 1 on one 64-bit payload, bit 0 first: (scrambled, state)."""
    history = state
    first = (payload ^ (history >> 19) ^ history) & ((1 << 39) - 1)
    history |= first << 58
    second = ((payload >> 39) ^ (history >> 58) ^ (history >> 39)) & ((1 << 25) - 1)
    scrambled = first | (second << 39)
    return scrambled, ((scrambled << 58 | state) >> 64) & MASK58


def descramble(scrambled, state):
    history = (scrambled << 58) | state
    payload = (scrambled ^ (history >> 19) ^ history) & MASK64
    return payload, (history >> 64) & MASK58


def scramble_bitwise(payload, state):
    """Bit-serial reference for scramble()."""
    line = [(state >> i) & 1 for i in range(58)]
    out = 0
    for i in range(64):
        bit = ((payload >> i) & 1) ^ line[-39] ^ line[-58]
        line.append(bit)
        out |= bit << i
    new_state = sum(bit << i for i, bit in enumerate(line[-58:]))
    return out, new_state


def payload_from_bytes(data):
    return int.from_bytes(bytes(data), "little")


def idle_payload():
    return IDLE_TYPE


def marker_payload(lane):
    return MARKER_TYPE | (lane << 8)


class LaneSender:
    """Builds the four scrambled lanes that carry one HO byte stream.

    Blocks are aligned across lanes; the testbench applies the skew.
    """

    def __init__(self, am_period=4096, lead_idles=72, seeds=None,
                 data_fraction=None):
        self.am_period = am_period
        self.lead_idles = lead_idles
        self.states = list(seeds or [MASK58 ^ (0x1234567 * (lane + 1)) for lane in range(LANES)])
        if data_fraction is None:
            data_fraction = 0.4 * LANE_PERIOD_PS / CORE_PERIOD_PS
        self.data_fraction = data_fraction

    def periods(self, stream):
        """Yield one list of four unscrambled (sync, payload) blocks per block period."""
        if len(stream) % 32:
            raise ValueError("stream must fill whole stripes")
        stripes = [stream[i:i + 32] for i in range(0, len(stream), 32)]
        period = 0
        sent = 0
        while sent < len(stripes):
            since_lead = period - self.lead_idles
            if since_lead < 0:
                yield [(SYNC_CONTROL, idle_payload())] * LANES
            elif since_lead % self.am_period == 0:
                yield [(SYNC_CONTROL, marker_payload(lane)) for lane in range(LANES)]
            elif sent < int(since_lead * self.data_fraction):
                stripe = stripes[sent]
                sent += 1
                yield [(SYNC_DATA, payload_from_bytes(stripe[8 * lane:8 * lane + 8]))
                       for lane in range(LANES)]
            else:
                yield [(SYNC_CONTROL, idle_payload())] * LANES
            period += 1

    def blocks(self, stream):
        """Yield one list of four scrambled 66-bit blocks per block period."""
        for period in self.periods(stream):
            line = []
            for lane, (sync, payload) in enumerate(period):
                scrambled, self.states[lane] = scramble(payload, self.states[lane])
                line.append((sync << 64) | scrambled)
            yield line


class LaneReceiver:
    """Block lock, descrambling and classification of one lane."""

    def __init__(self, lane):
        self.lane = lane
        self.state = 0
        self.valid_run = 0
        self.window_blocks = 0
        self.window_invalid = 0
        self.locked = False
        self.errored = 0

    def receive(self, block):
        """Return ('data', payload), ('marker', None) or None for one block."""
        sync = (block >> 64) & 3
        scrambled = block & MASK64
        payload, self.state = descramble(scrambled, self.state)
        valid = sync in (SYNC_DATA, SYNC_CONTROL)
        if not self.locked:
            self.valid_run = self.valid_run + 1 if valid else 0
            if self.valid_run >= LOCK_HEADERS:
                self.locked = True
                self.window_blocks = 0
                self.window_invalid = 0
            return None

        # windows of 64 blocks back to back from lock
        self.window_blocks += 1
        self.window_invalid += not valid
        if self.window_invalid >= UNLOCK_INVALID:
            self.locked = False
            self.valid_run = 0
            return None
        if self.window_blocks == UNLOCK_WINDOW:
            self.window_blocks = 0
            self.window_invalid = 0
        if not valid:
            return None
        if sync == SYNC_DATA:
            return "data", payload
        kind = payload & 0xFF
        if kind == IDLE_TYPE:
            return None
        if kind == MARKER_TYPE and (payload >> 8) & 0xFF == self.lane and payload >> 16 == 0:
            return "marker", None
        self.errored += 1
        return None


def deskew(lane_entries):
    """Byte stream read from four lanes' buffered entries after the first common marker.

    lane_entries[lane] is the list of ('data', payload) and ('marker', None)
    written to that lane's elastic buffer. Raises on a deskew error.
    """
    heads = []
    for entries in lane_entries:
        position = next((i for i, entry in enumerate(entries) if entry[0] == "marker"), None)
        if position is None:
            return b""
        heads.append(position + 1)
    stream = bytearray()
    while all(head < len(entries) for head, entries in zip(heads, lane_entries)):
        kinds = [lane_entries[lane][heads[lane]][0] for lane in range(LANES)]
        if all(kind == "marker" for kind in kinds):
            heads = [head + 1 for head in heads]
            continue
        if any(kind == "marker" for kind in kinds):
            raise ValueError("deskew error: marker not at all four heads")
        for lane in range(LANES):
            stream += lane_entries[lane][heads[lane]][1].to_bytes(8, "little")
        heads = [head + 1 for head in heads]
    return bytes(stream)


def receive_lanes(lines):
    """Descramble, delete idles and deskew lanes given as per-period lists of blocks."""
    receivers = [LaneReceiver(lane) for lane in range(LANES)]
    entries = [[] for _ in range(LANES)]
    for line in lines:
        for lane in range(LANES):
            result = receivers[lane].receive(line[lane])
            if result is not None:
                entries[lane].append(result)
    return deskew(entries), receivers
