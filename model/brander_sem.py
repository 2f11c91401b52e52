import argparse
import copy
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

CHANNELS = 128
LANES = 8
SLOTS = 16
STRIPS_PER_LANE = 8
STRIPS_PER_SIDE = 32
CLUSTERS = 16
FIFO_DEPTH = 4
HISTORY = 32
WARMUP_SAMPLES = 64
HIT_DELAY = 20
CALIBRATION_DELAY = 6
LATENCY = 32
STREAM_DELAY = 4
EVENT_RAM_WORDS = 512
RECORD_WORDS = 1 + CLUSTERS

AMPLITUDE_MAX = (1 << 18) - 1
ENERGY_MAX = (1 << 20) - 1
THRESHOLD_MAX = (1 << 18) - 1
SAMPLE_MAX = (1 << 14) - 1
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1
ID_VALUE = 0x42530002

# lanes start this many sample periods before period 0, so m >= 64 there
PRE_ROLL = 128

HIGH = 0
LOW = 1
FRONT = 0
BACK = 1


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & (1 << 31) else value


def channel_number(lane, strip_in_lane, gain_range):
    return SLOTS * lane + 2 * strip_in_lane + gain_range


def lane_of_strip(side, strip):
    return 4 * side + strip // STRIPS_PER_LANE, strip % STRIPS_PER_LANE


# registers

@dataclass
class LaneRegisters:
    rise: int = 16
    flat: int = 8
    delay: int = 16
    pole_zero: list = field(default_factory=lambda: [0, 0])
    scale: list = field(default_factory=lambda: [0, 0])

    def snapshot(self):
        return copy.deepcopy(self)


class Registers:
    def __init__(self):
        self.window = 64
        self.match_a = 0
        self.match_s = 0
        self.sat_code = SAMPLE_MAX
        self.cal_bank = 0
        self.lanes = [LaneRegisters() for _ in range(LANES)]
        self.thresholds = [THRESHOLD_MAX] * CHANNELS
        self.calibration = [[None] * CHANNELS for _ in range(2)]

    def write(self, address, data):
        if address == 0x002:
            self.window = max(data & 0x3FF, 16)
        elif address == 0x003:
            self.match_a = data & 0x1FFFFFF
        elif address == 0x004:
            self.match_s = data & 0x1F
        elif address == 0x005:
            self.sat_code = data & SAMPLE_MAX
        elif address == 0x006:
            self.cal_bank = data & 1
        elif 0x100 <= address < 0x200:
            self.write_lane((address - 0x100) >> 5, address & 0x1F, data)
        elif 0x800 <= address < 0x900:
            self.calibration[(address >> 7) & 1][address & 0x7F] = data & MASK32

    def write_lane(self, lane, offset, data):
        registers = self.lanes[lane]
        if offset == 0:
            rise = min(max(data & 0x3F, 1), 32)
            registers.rise = rise
            registers.flat = min((data >> 8) & 0x1F, 32 - rise)
            registers.delay = (data >> 16) & 0x3F
        elif offset == 1:
            registers.pole_zero = [data & 0xFFF, (data >> 16) & 0xFFF]
        elif offset == 2:
            registers.scale = [data & 0x1F, (data >> 8) & 0x1F]
        elif offset >= 0x10:
            self.thresholds[SLOTS * lane + offset - 0x10] = data & THRESHOLD_MAX

    def read(self, address):
        if address == 0x000:
            return ID_VALUE
        if address == 0x002:
            return self.window
        if address == 0x003:
            return self.match_a
        if address == 0x004:
            return self.match_s
        if address == 0x005:
            return self.sat_code
        if address == 0x006:
            return self.cal_bank
        raise ValueError(f"address {address:03X} is not a configuration register of the model")

    @classmethod
    def from_writes(cls, writes):
        registers = cls()
        for address, data in writes:
            registers.write(address, data)
        return registers


# status counters

COUNTERS = {
    "FIFO_DROPS": 0x010,
    "DUPLICATE_HITS": 0x011,
    "WINDOWS": 0x012,
    "WINDOWS_DROPPED": 0x013,
    "SLOT_SLIPS": 0x014,
}


class StatusCounters:
    def __init__(self):
        self.values = dict.fromkeys(COUNTERS, 0)

    def read(self, address):
        for name, counter_address in COUNTERS.items():
            if counter_address == address:
                return self.values[name]
        raise ValueError(f"address {address:03X} is not a status counter")

    def edge(self, events, write_address=None):
        """One core edge. events: counts by counter name. A write that takes effect at
        this edge clears its counter, and the counter's events at the edge are lost."""
        for name, address in COUNTERS.items():
            if address == write_address:
                self.values[name] = 0
            else:
                self.values[name] = min(self.values[name] + events.get(name, 0), MASK32)


class SlotCheck:
    """Slips of sample_slot, edge by edge from the first sample taken after a core reset."""

    def __init__(self, counters=None):
        self.counters = counters if counters is not None else StatusCounters()
        self.reset()

    def reset(self):
        self.counters.values = dict.fromkeys(COUNTERS, 0)
        self.previous = None
        self.slip = False

    def edge(self, slot, write_address=None):
        # a slip is counted at the edge after the one that takes its sample
        self.counters.edge({"SLOT_SLIPS": int(self.slip)}, write_address)
        self.slip = self.previous is not None and slot != (self.previous + 1) % SLOTS
        self.previous = slot
        return self.counters.values["SLOT_SLIPS"]


def slot_slips(slots):
    """Slips in a run of slots taken at consecutive edges after a core reset."""
    return sum(slot != (previous + 1) % SLOTS for previous, slot in zip(slots, slots[1:]))


# shaping

class ChannelShaper:
    def __init__(self, x_history=None, a_history=None, p=0, s=0):
        self.x_history = list(x_history) if x_history else [0] * HISTORY
        self.a_history = list(a_history) if a_history else [0] * HISTORY
        self.samples = 0
        self.p = p
        self.s = s

    def restart(self):
        self.samples = 0

    def step(self, n, x, rise, flat, pole_zero):
        m = self.samples
        x_old = self.x_history[(n - rise) % HISTORY] if m >= rise else 0
        a = x - x_old
        a_old = self.a_history[(n - rise - flat) % HISTORY] if m >= rise + flat else 0
        b = a - a_old
        p = ((self.p if m else 0) + b) & MASK32
        s = ((self.s if m else 0) + p + pole_zero * b) & MASK32

        # the entry read above is the one replaced when rise + flat is 32
        self.x_history[n % HISTORY] = x
        self.a_history[n % HISTORY] = a
        self.p = p
        self.s = s
        self.samples = m + 1
        return signed32(s)


def round_amplitude(s, shift):
    half = 1 << (shift - 1) if shift else 0
    return min(max((s + half) >> shift, 0), AMPLITUDE_MAX)


@dataclass
class Hit:
    lane: int
    strip_in_lane: int
    gain_range: int
    amplitude: int
    trigger_sample: int
    sample: int
    fifo_edge: int

    @property
    def side(self):
        return self.lane // 4

    @property
    def strip(self):
        return STRIPS_PER_LANE * (self.lane % 4) + self.strip_in_lane

    @property
    def channel(self):
        return channel_number(self.lane, self.strip_in_lane, self.gain_range)


class StripTrigger:
    """Both channels of one strip. SHAPE and POLE_ZERO values are taken at each restart."""

    def __init__(self, shaping=None):
        self.channels = [ChannelShaper(), ChannelShaper()]
        self.shaping = (shaping or LaneRegisters()).snapshot()
        self.idle = True
        self.flat_top_sample = 0
        self.trigger_sample = 0
        self.saturated = False
        self.previous_below = [False, False]
        self.previous_blocked = True

    def restart(self, shaping):
        """A restart drops a pending flat-top sample."""
        for shaper in self.channels:
            shaper.restart()
        self.shaping = shaping.snapshot()
        self.idle = True

    def step(self, n, samples, scales, thresholds, sat_code):
        """scales, thresholds: of each channel's sample, sat_code: of the high-gain sample.
        Returns (gain range, amplitude, trigger sample) when the flat top is sampled."""
        shaping = self.shaping
        blocked = min(shaper.samples for shaper in self.channels) < WARMUP_SAMPLES
        accumulators = []
        rises = False
        for gain_range, shaper in enumerate(self.channels):
            s = shaper.step(n, samples[gain_range], shaping.rise, shaping.flat, shaping.pole_zero[gain_range])
            v = s >> scales[gain_range]
            threshold = thresholds[gain_range]
            if v >= threshold and self.previous_below[gain_range] and not (blocked or self.previous_blocked):
                rises = True
            self.previous_below[gain_range] = v < threshold
            accumulators.append(s)
        self.previous_blocked = blocked

        if self.idle and rises:
            self.idle = False
            self.trigger_sample = n
            self.flat_top_sample = n + shaping.delay
            self.saturated = False
        if self.idle:
            return None

        if samples[HIGH] >= sat_code:
            self.saturated = True
        if n < self.flat_top_sample:
            return None
        self.idle = True
        gain_range = LOW if self.saturated else HIGH
        amplitude = round_amplitude(accumulators[gain_range], scales[gain_range])
        return gain_range, amplitude, self.trigger_sample


class RegisterTimeline:
    """Register writes made during traffic, each at the core edge that performs it, with edges
    counted like the samples (lane i, slot s, period n at edge 16 n + s). A SHAPE or POLE_ZERO
    write marks every strip of its lane for a restart at its next high-gain sample taken at the
    write's edge or later. Any other write applies to the samples taken from its edge on."""

    def __init__(self, registers, writes):
        self.registers = copy.deepcopy(registers) if writes else registers
        self.writes = deque(sorted(writes, key=lambda write: write[0]))
        self.restarts = [[False] * STRIPS_PER_LANE for _ in range(LANES)]

    def run_to(self, edge):
        while self.writes and self.writes[0][0] <= edge:
            _, address, data = self.writes.popleft()
            self.registers.write(address, data)
            if 0x100 <= address < 0x200 and address & 0x1F in (0, 1):
                self.restarts[(address - 0x100) >> 5] = [True] * STRIPS_PER_LANE
        return self.registers

    def restart_due(self, lane, strip_in_lane):
        due = self.restarts[lane][strip_in_lane]
        self.restarts[lane][strip_in_lane] = False
        return due


def shape_lanes(registers, stimulus, last_period, writes=()):
    """writes: (edge, address, data) of lane registers and SAT_CODE made during traffic"""
    timeline = RegisterTimeline(registers, writes)
    strips = [[StripTrigger(registers.lanes[lane]) for _ in range(STRIPS_PER_LANE)] for lane in range(LANES)]
    hits = []
    for n in range(-PRE_ROLL, last_period + 1):
        for strip_in_lane in range(STRIPS_PER_LANE):
            high_edge = SLOTS * n + 2 * strip_in_lane

            # values at the high-gain sample, then at the low-gain sample an edge later
            current = timeline.run_to(high_edge)
            settings = []
            for lane in range(LANES):
                high = channel_number(lane, strip_in_lane, HIGH)
                if timeline.restart_due(lane, strip_in_lane):
                    strips[lane][strip_in_lane].restart(current.lanes[lane])
                settings.append((current.lanes[lane].scale[HIGH], current.thresholds[high], current.sat_code))
            current = timeline.run_to(high_edge + 1)

            for lane in range(LANES):
                high = channel_number(lane, strip_in_lane, HIGH)
                scale_high, threshold_high, sat_code = settings[lane]
                scales = (scale_high, current.lanes[lane].scale[LOW])
                thresholds = (threshold_high, current.thresholds[high + 1])
                samples = (stimulus.value(high, n), stimulus.value(high + 1, n))
                result = strips[lane][strip_in_lane].step(n, samples, scales, thresholds, sat_code)
                if result is None:
                    continue
                gain_range, amplitude, trigger_sample = result
                if n < 0:
                    raise ValueError(f"lane {lane} strip {strip_in_lane} triggered before period 0")
                hits.append(Hit(lane, strip_in_lane, gain_range, amplitude, trigger_sample, n,
                                high_edge + 1 + HIT_DELAY))
    hits.sort(key=lambda hit: (hit.fifo_edge, hit.lane))
    return hits


# hit fifos and arbiter

@dataclass
class Drop:
    edge: int
    hit: Hit
    reason: str
    granted_same_lane: bool = False


def arbitrate(hits):
    """Returns the granted hits as (grant edge, hit) and the hits dropped at full fifos."""
    writes = {}
    for hit in hits:
        writes.setdefault(hit.fifo_edge, []).append(hit)
    edges = sorted(writes)
    fifos = [deque() for _ in range(LANES)]
    last_lane = LANES - 1
    grants = []
    drops = []
    peak = [0] * LANES
    index = 0
    edge = edges[0] if edges else 0
    while index < len(edges) or any(fifos):
        if not any(fifos) and edge < edges[index]:
            edge = edges[index]

        # occupancy just before the edge decides both the drop and the grant
        accepted = []
        rejected = []
        if index < len(edges) and edges[index] == edge:
            for hit in writes[edge]:
                (rejected if len(fifos[hit.lane]) >= FIFO_DEPTH else accepted).append(hit)
            index += 1

        granted_lane = None
        for offset in range(1, LANES + 1):
            lane = (last_lane + offset) % LANES
            if fifos[lane]:
                granted_lane = lane
                grants.append((edge, fifos[lane].popleft()))
                last_lane = lane
                break

        for hit in rejected:
            drops.append(Drop(edge, hit, "fifo", hit.lane == granted_lane))
        for hit in accepted:
            fifos[hit.lane].append(hit)
            peak[hit.lane] = max(peak[hit.lane], len(fifos[hit.lane]))
        edge += 1
    return grants, drops, peak


# calibration

def calibrate(word, amplitude):
    gain = word >> 16
    offset = word & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    energy = (gain * amplitude + 8192) // 16384 + offset
    return min(max(energy, 0), ENERGY_MAX)


@dataclass
class Arrival:
    edge: int
    hit: Hit
    energy: int


def calibrate_hits(registers, grants):
    arrivals = []
    for grant_edge, hit in grants:
        word = registers.calibration[registers.cal_bank][hit.channel]
        if word is None:
            raise ValueError(f"calibration word of channel {hit.channel} was never written")
        arrivals.append(Arrival(grant_edge + CALIBRATION_DELAY, hit, calibrate(word, hit.amplitude)))
    return arrivals


# windows

@dataclass
class Window:
    open_edge: int
    close_edge: int
    tables: list = field(default_factory=lambda: [{}, {}])
    arrivals: list = field(default_factory=list)

    @property
    def time_stamp(self):
        return self.open_edge & MASK48


def collect_windows(arrivals, window_length):
    windows = []
    duplicates = []
    current = None
    for arrival in sorted(arrivals, key=lambda item: item.edge):
        if current is not None and arrival.edge >= current.close_edge:
            current = None
        if current is None:
            current = Window(arrival.edge, arrival.edge + window_length)
            windows.append(current)
        table = current.tables[arrival.hit.side]
        if arrival.hit.strip in table:
            duplicates.append(Drop(arrival.edge, arrival.hit, "duplicate"))
            continue
        table[arrival.hit.strip] = arrival.energy
        current.arrivals.append(arrival)
    return windows, duplicates


# clusters and pairs

@dataclass(frozen=True)
class Cluster:
    total: int
    lowest: int
    fraction: int


def cluster_fraction(upper, total, strips):
    if strips < 2 or total == 0:
        return 0
    return min(64 * upper // total, 63)


def build_clusters(table):
    clusters = []
    run = []
    for strip in range(STRIPS_PER_SIDE + 1):
        if strip in table:
            run.append(strip)
            continue
        if run:
            total = sum(table[member] for member in run)
            clusters.append(Cluster(total, run[0], cluster_fraction(table[run[-1]], total, len(run))))
            run = []
    return clusters


def sort_clusters(clusters):
    ranked = sorted(clusters, key=lambda cluster: (-cluster.total, cluster.lowest))
    return ranked[:CLUSTERS], len(ranked) > CLUSTERS


def compatible(front_energy, back_energy, match_a, match_s):
    bound = match_a + max(front_energy >> match_s, back_energy >> match_s)
    return abs(front_energy - back_energy) <= bound


def assign_pairs(fronts, backs, match_a, match_s):
    used = set()
    pairs = []
    for front in fronts:
        for index, back in enumerate(backs):
            if index not in used and compatible(front.total, back.total, match_a, match_s):
                used.add(index)
                pairs.append((front, back))
                break
    return pairs


# record words

def header_word(pair_count, front_overflow, back_overflow, hits_lost, window_dropped, time_stamp):
    return ((1 << 63) | (pair_count << 58) | (int(front_overflow) << 57) | (int(back_overflow) << 56)
            | (int(hits_lost) << 55) | (int(window_dropped) << 54) | (time_stamp & MASK48))


def pair_word(front, back):
    saturated = front.total > ENERGY_MAX or back.total > ENERGY_MAX
    return ((int(saturated) << 62) | (min(front.total, ENERGY_MAX) << 42)
            | (min(back.total, ENERGY_MAX) << 22) | (front.lowest << 17) | (back.lowest << 12)
            | (front.fraction << 6) | back.fraction)


# event buffer

# edges from the close to the writer's use of a memory, and from a read to the word's transfer
PAIR_WRITE_DELAY = 14
HEADER_WRITE_DELAY = 30
READ_TO_TRANSFER = 3


@dataclass
class BufferedRecord:
    memory: int
    words: int
    commit_edge: int
    transfers: list = field(default_factory=list)


class EventBuffer:
    """Two alternating memories drained in window order, edge by edge, with event_ready always high.

    The reader reads the header of the record in turn, or takes the one that it read ahead from the
    other memory, then the pair words, one a cycle except where the writer uses the memory. A header
    that was not read ahead gives the reader the pair count two edges later. Every word leaves three
    edges after its read, and counts as free from the read.
    """

    def __init__(self):
        self.turn = 0
        self.queues = [deque(), deque()]
        self.writes = [set(), set()]
        self.commits = {}
        self.committed = [0, 0]
        self.read = [0, 0]
        self.least_free = EVENT_RAM_WORDS
        self.edge = 0

        # reader
        self.read_turn = 0
        self.current = None
        self.remaining = 0
        self.count_edge = None
        self.ahead = [None, None]

    def offer(self, close_edge, words, slots):
        """words: header and pairs. slots: front position of each pair, which sets its write edge."""
        self.run_to(close_edge)
        memory = self.turn
        free = EVENT_RAM_WORDS - (self.committed[memory] - self.read[memory])
        self.least_free = min(self.least_free, free)
        if free < RECORD_WORDS:
            return None
        record = BufferedRecord(memory, words, close_edge + LATENCY)
        self.writes[memory].update(close_edge + PAIR_WRITE_DELAY + slot for slot in slots)
        self.writes[memory].add(close_edge + HEADER_WRITE_DELAY)
        self.commits.setdefault(record.commit_edge, []).append(record)
        self.queues[memory].append(record)
        self.turn ^= 1
        return record

    def drain(self):
        while self.current or any(self.queues):
            self.run_to(self.edge + 1)

    def run_to(self, last_edge):
        while self.edge < last_edge:
            self.edge += 1
            self.step(self.edge)

    def committed_head(self, memory, edge):
        queue = self.queues[memory]
        if queue and queue[0].commit_edge < edge:
            return queue[0]
        return None

    def send(self, edge):
        self.current.transfers.append(edge + READ_TO_TRANSFER)

    def step(self, edge):
        turn = self.read_turn
        other = turn ^ 1

        # record in turn
        if self.current is None:
            ahead = self.ahead[turn]
            head = self.committed_head(turn, edge)
            if ahead is not None and edge - ahead > 2:
                self.ahead[turn] = None
                self.start_record(edge, count_edge=None)
            elif ahead is None and head and edge not in self.writes[turn]:
                self.read[turn] += 1
                self.start_record(edge, count_edge=edge + 2)
        elif self.count_edge is not None:
            if edge == self.count_edge:
                self.count_edge = None
                self.finish_if_done()
        elif edge not in self.writes[turn]:
            self.read[turn] += 1
            self.send(edge)
            self.remaining -= 1
            self.finish_if_done()

        # header of the other memory's next record
        head = self.committed_head(other, edge)
        if self.ahead[other] is None and head and edge not in self.writes[other]:
            self.read[other] += 1
            self.ahead[other] = edge

        for record in self.commits.pop(edge, []):
            self.committed[record.memory] += record.words

    def start_record(self, edge, count_edge):
        self.current = self.queues[self.read_turn].popleft()
        self.send(edge)
        self.count_edge = count_edge
        self.remaining = self.current.words - 1
        if count_edge is None:
            self.finish_if_done()

    def finish_if_done(self):
        if self.remaining == 0:
            self.current = None
            self.read_turn ^= 1


@dataclass
class Record:
    window: Window
    words: list
    commit_edge: int
    header_edge: int
    last_edge: int
    pairs: list

    @property
    def idle(self):
        return self.header_edge == self.commit_edge + STREAM_DELAY


@dataclass
class Result:
    hits: list
    grants: list
    arrivals: list
    windows: list
    records: list
    fifo_drops: list
    duplicates: list
    fifo_peak: list
    dropped: list
    least_free: int

    @property
    def words(self):
        return [word for record in self.records for word in record.words]

    @property
    def dropped_windows(self):
        return len(self.dropped)

    def counter_events(self):
        """(edge, counter) for each event, at the edge at which its counter counts it."""
        events = [(drop.edge, "FIFO_DROPS") for drop in self.fifo_drops]
        events += [(drop.edge + 1, "DUPLICATE_HITS") for drop in self.duplicates]
        events += [(record.window.close_edge + 2, "WINDOWS") for record in self.records]
        events += [(window.close_edge + 2, "WINDOWS_DROPPED") for window in self.dropped]
        return sorted(events)

    def counters(self):
        return {
            "FIFO_DROPS": len(self.fifo_drops),
            "DUPLICATE_HITS": len(self.duplicates),
            "WINDOWS": len(self.records),
            "WINDOWS_DROPPED": self.dropped_windows,
            # the stimulus takes every slot in order
            "SLOT_SLIPS": 0,
        }


def build_records(registers, windows, drops):
    drop_edges = sorted(drop.edge for drop in drops)
    buffer = EventBuffer()
    accepted = []
    previous_close = None
    dropped_since = False
    dropped = []
    for window in windows:
        clusters = [build_clusters(table) for table in window.tables]
        (fronts, front_overflow), (backs, back_overflow) = map(sort_clusters, clusters)
        pairs = assign_pairs(fronts, backs, registers.match_a, registers.match_s)
        hits_lost = any((previous_close is None or edge > previous_close) and edge <= window.close_edge
                        for edge in drop_edges)
        words = [header_word(len(pairs), front_overflow, back_overflow, hits_lost, dropped_since,
                             window.time_stamp)]
        words += [pair_word(front, back) for front, back in pairs]
        slots = [fronts.index(front) for front, _ in pairs]
        buffered = buffer.offer(window.close_edge, len(words), slots)
        if buffered is None:
            dropped_since = True
            dropped.append(window)
            continue
        accepted.append((window, words, pairs, buffered))
        previous_close = window.close_edge
        dropped_since = False
    buffer.drain()
    records = [Record(window, words, buffered.commit_edge, buffered.transfers[0], buffered.transfers[-1], pairs)
               for window, words, pairs, buffered in accepted]
    return records, dropped, buffer.least_free


def simulate(registers, stimulus, extra_periods=2 * HISTORY, writes=()):
    """writes: lane register and SAT_CODE writes made during traffic (shape_lanes)"""
    hits = shape_lanes(registers, stimulus, stimulus.run_length + extra_periods, writes)
    grants, fifo_drops, fifo_peak = arbitrate(hits)
    arrivals = calibrate_hits(registers, grants)
    windows, duplicates = collect_windows(arrivals, registers.window)
    records, dropped, least_free = build_records(registers, windows, fifo_drops + duplicates)
    return Result(hits, grants, arrivals, windows, records, fifo_drops, duplicates, fifo_peak,
                  dropped, least_free)


# vector files

class Stimulus:
    def __init__(self, run_length, changes):
        """changes: (period, channel, value) sorted by period, starting with every channel at 0."""
        self.run_length = run_length
        self.changes = changes
        self.traces = [[] for _ in range(CHANNELS)]
        current = [None] * CHANNELS
        for period, channel, value in changes:
            trace = self.traces[channel]
            while len(trace) < period:
                trace.append(current[channel])
            if len(trace) == period:
                trace.append(value)
            else:
                trace[period] = value
            current[channel] = value
        for channel, trace in enumerate(self.traces):
            if not trace:
                raise ValueError(f"channel {channel} has no value at period 0")
            while len(trace) <= run_length:
                trace.append(current[channel])

    def value(self, channel, period):
        trace = self.traces[channel]
        return trace[min(max(period, 0), len(trace) - 1)]

    @classmethod
    def from_traces(cls, traces):
        run_length = len(traces[0]) - 1
        changes = [(0, channel, trace[0]) for channel, trace in enumerate(traces)]
        for period in range(1, run_length + 1):
            for channel, trace in enumerate(traces):
                if trace[period] != trace[period - 1] or (period == run_length and channel == CHANNELS - 1):
                    changes.append((period, channel, trace[period]))
        return cls(run_length, changes)


def read_hex(path, digits):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        value = int(line, 16)
        if value == (1 << 4 * digits) - 1:
            return values
        values.append(value)
    raise ValueError(f"{path} has no terminator line")


def read_registers(path):
    return [(value >> 32, value & MASK32) for value in read_hex(path, 11)]


def read_stimulus(path):
    changes = [(value >> 24, (value >> 16) & 0x7F, value & SAMPLE_MAX) for value in read_hex(path, 11)]
    period, channel, _ = changes[-1]
    if channel != CHANNELS - 1:
        raise ValueError("stimulus does not end with channel 7F at the run length")
    return Stimulus(period, changes)


def read_expected(path):
    return read_hex(path, 16)


def run_case(folder):
    folder = Path(folder)
    registers = Registers.from_writes(read_registers(folder / "registers.hex"))
    return simulate(registers, read_stimulus(folder / "stimulus.hex"))


def main():
    parser = argparse.ArgumentParser(description="Reference model of the strip energy merger.")
    parser.add_argument("case", help="folder with registers.hex and stimulus.hex")
    parser.add_argument("--check", action="store_true", help="compare with expected.hex")
    arguments = parser.parse_args()

    result = run_case(arguments.case)
    for record in result.records:
        window = record.window
        print(f"close {window.close_edge} stamp {window.time_stamp} commit {record.commit_edge}"
              f" header {record.header_edge}{'' if record.idle else ' busy'}")
        for word in record.words:
            print(f"  {word:016X}")
    print(" ".join(f"{name} {value}" for name, value in result.counters().items()))

    if arguments.check:
        expected = read_expected(Path(arguments.case) / "expected.hex")
        if expected != result.words:
            print("MISMATCH with expected.hex")
            return 1
        print(f"expected.hex matches, {len(expected)} words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
