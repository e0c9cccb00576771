import heapq
from bisect import bisect_right
from dataclasses import dataclass, field

from model.lanes import CORE_PERIOD_PS, LANE_PERIOD_PS, LANES, LaneReceiver

BUFFER_ENTRIES = 16
START_LEVEL = 6
HUNT_LIMIT = 10
WAIT_LIMIT = 14
FRAME_CYCLES = 1195

# the pointer crossing: a read is seen on the write side this many lane periods
# late (about three entries), a write on the read side this many core periods late
READ_SEEN_LATE = 3
WRITE_SEEN_LATE = 3


@dataclass
class LaneSetting:
    skew: int = 0
    ppm: float = 0.0
    phase_ps: float = 0.0

    @property
    def period(self):
        return LANE_PERIOD_PS / (1 + self.ppm * 1e-6)


@dataclass
class ElasticBuffer:
    entries: list = field(default_factory=list)
    write_times: list = field(default_factory=list)
    read_times: list = field(default_factory=list)
    overflows: int = 0
    underflows: int = 0
    peak: int = 0
    low: int = BUFFER_ENTRIES

    @property
    def read_count(self):
        return len(self.read_times)

    def write(self, time, entry, lane_period):
        seen_reads = bisect_right(self.read_times, time - READ_SEEN_LATE * lane_period)
        if len(self.entries) - seen_reads >= BUFFER_ENTRIES:
            self.overflows += 1
            return False
        self.entries.append(entry)
        self.write_times.append(time)
        self.peak = max(self.peak, len(self.entries) - seen_reads)
        return True

    def level(self, time):
        """Entries held as the read side sees them."""
        seen_writes = bisect_right(self.write_times, time - WRITE_SEEN_LATE * CORE_PERIOD_PS)
        return seen_writes - self.read_count

    def head(self):
        return self.entries[self.read_count]

    def pop(self, time):
        entry = self.head()
        self.read_times.append(time)
        return entry


class LanePath:
    """Lane receivers, elastic buffers, deskew and gearbox against core_clk.

    Events run in picoseconds from the end of core reset. The gearbox takes
    256 bits whenever it holds fewer than 128 for a valid output cycle.
    """

    def __init__(self, settings, start_level=START_LEVEL):
        self.settings = settings
        self.start_level = start_level
        self.receivers = [LaneReceiver(lane) for lane in range(LANES)]
        self.buffers = [ElasticBuffer() for _ in range(LANES)]
        self.state = "hunt"
        self.flush_to = None
        self.gearbox_bits = 0
        self.alignments = 0
        self.deskew_errors = 0
        self.give_ups = 0
        self.stream = bytearray()
        self.stream_starts = []

    def segments(self):
        """Bytes read in each aligned period."""
        ends = self.stream_starts[1:] + [len(self.stream)]
        return [bytes(self.stream[start:end]) for start, end in zip(self.stream_starts, ends)]

    def run(self, lines):
        """lines: one list of four 66-bit blocks per block period, before skew."""
        lane_length = len(lines)
        end = max(setting.phase_ps + (setting.skew + lane_length) * setting.period
                  for setting in self.settings)
        cycles = int(end / CORE_PERIOD_PS) + 1
        events = []
        for lane, setting in enumerate(self.settings):
            for number in range(lane_length):
                time = setting.phase_ps + (setting.skew + number) * setting.period
                events.append((time, 0, lane, number))
        events.extend((cycle * CORE_PERIOD_PS, 1, cycle, None) for cycle in range(cycles))
        heapq.heapify(events)
        while events:
            time, kind, index, number = heapq.heappop(events)
            if kind == 0:
                self.lane_edge(time, index, lines[number][index])
            else:
                self.core_edge(time, index)
        return self

    def lane_edge(self, time, lane, block):
        result = self.receivers[lane].receive(block)
        if result is None:
            return
        if not self.buffers[lane].write(time, result, self.settings[lane].period):
            self.restart("flush")
            self.flush_to = None

    def restart(self, state):
        self.gearbox_bits = 0
        self.state = state

    def core_edge(self, time, cycle):
        buffers = self.buffers
        if not all(receiver.locked for receiver in self.receivers):
            if self.state == "aligned":
                self.restart("hunt")
            return
        levels = [buffer.level(time) for buffer in buffers]

        if self.state == "flush":
            if self.flush_to is None:
                self.flush_to = [buffer.read_count + level
                                 for buffer, level in zip(buffers, levels)]
            for buffer, target in zip(buffers, self.flush_to):
                if buffer.read_count < target:
                    buffer.pop(time)
            if all(buffer.read_count >= target
                   for buffer, target in zip(buffers, self.flush_to)):
                self.state = "hunt"
            return

        if self.state == "hunt":
            markers = []
            for buffer, level in zip(buffers, levels):
                if level and buffer.head()[0] != "marker":
                    buffer.pop(time)
                    markers.append(False)
                else:
                    markers.append(level > 0)
            waiting = [level for level, marker in zip(levels, markers) if marker]
            if all(markers) and min(levels) >= self.start_level:
                for buffer in buffers:
                    buffer.pop(time)
                self.state = "aligned"
                self.alignments += 1
                self.stream_starts.append(len(self.stream))
            elif waiting and max(waiting) >= (WAIT_LIMIT if all(markers) else HUNT_LIMIT):
                self.give_ups += 1
                for buffer, marker in zip(buffers, markers):
                    if marker:
                        buffer.pop(time)
            return

        # aligned: common markers give no data
        if min(levels) > 0 and all(buffer.head()[0] == "marker" for buffer in buffers):
            for buffer in buffers:
                buffer.pop(time)
            levels = [buffer.level(time) for buffer in buffers]

        if (cycle % FRAME_CYCLES) % 5 == 4:
            return
        if self.gearbox_bits < 128:
            if min(levels) == 0:
                for buffer, level in zip(buffers, levels):
                    buffer.underflows += level == 0
                self.restart("hunt")
                return
            if any(buffer.head()[0] == "marker" for buffer in buffers):
                self.deskew_errors += 1
                self.restart("hunt")
                return
            for buffer, level in zip(buffers, levels):
                buffer.low = min(buffer.low, level)
                self.stream += buffer.pop(time)[1].to_bytes(8, "little")
            self.gearbox_bits += 256
        self.gearbox_bits -= 128
