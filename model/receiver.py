# The whole receiver, from lane words to output pixels, stepped in core cycles.

from dataclasses import dataclass, field

from model import link
from model.config import Registers
from model.lane import ElasticBuffer, LaneReceiver
from model.section import LOST, Section
from model.top import Top


@dataclass(frozen=True)
class Faults:
    """Plan faults found in review or by verification, switched back in to show
    that the tests see them."""
    rotation_per_section: bool = False   # R1
    align_once: bool = False             # R2
    select_from_rotation: bool = False   # R11
    no_fill_drop: bool = False           # case (c)
    commit_each_section: bool = False    # R8
    no_drain: bool = False               # V1
    lose_before_alignment: bool = False  # V2
    blank_current_only: bool = False     # V3
    deskew_16: bool = False              # deskew depth before the first synthesis
    blanking_twice_period: bool = False  # D1
    freeze_any_active: bool = False      # D4
    freeze_disabled_locked: bool = False # D4
    no_train_drop: bool = False          # D5
    no_unseen_start_loss: bool = False   # ECO 2
    no_marker_checks: bool = False       # ECO 3
    first_marker_rule: bool = False      # ECO 3 as first written
    eco3_marker_rule: bool = False       # ECO 4: 12-bit gaps and K symbols on two lanes
    eco4_marker_rule: bool = False       # ECO 5: K symbols checked on the first beat after a marker only


@dataclass
class LaneSetup:
    period: float           # ns
    first_edge: float       # ns, rising edge that samples source word 0
    skew: int = 0           # words behind its section's timeline
    offset: int = 0         # bit offset of the capture


@dataclass
class Events:
    rst: list = field(default_factory=list)              # (from ns, to ns)
    lane_reset: list = field(default_factory=list)       # (lane, from ns, to ns)
    clock_stop: list = field(default_factory=list)       # (lane, from ns, to ns)
    burst: list = field(default_factory=list)            # (lane, from ns, to ns)
    config: list = field(default_factory=list)           # (cycle, address, data)


def inside(spans, time):
    return any(start <= time < end for start, end in spans)


class Receiver:
    def __init__(self, sources, lanes, core_period=8.333, faults=None, events=None,
                 section_delay=(0, 0, 0, 0)):
        self.sources = sources
        self.lanes = lanes
        self.core_period = core_period
        self.faults = faults or Faults()
        self.events = events or Events()
        self.registers = Registers()
        self.top = Top(self.registers, self.faults)
        self.sections = [Section(s, self.faults, section_delay[s]) for s in range(4)]
        self.transmitters = [link.LaneTransmitter(lane.offset) for lane in lanes]
        self.receivers = [LaneReceiver() for _ in lanes]
        self.buffers = [ElasticBuffer(lane.period / core_period, not self.faults.no_fill_drop,
                                      not self.faults.no_train_drop)
                        for lane in lanes]
        self.next_word = [self.first_word(lane) for lane in lanes]
        self.was_locked = [False] * 4
        self.lock_falls = [0] * 4
        self.lock_changes = []      # (cycle, section, sec_lock)
        self.losses = [[] for _ in range(4)]
        self.responses = []
        self.reset_spans = [list(self.events.rst) for _ in range(16)]
        self.stop_spans = [[] for _ in range(16)]
        self.burst_spans = [[] for _ in range(16)]
        for lane, start, end in self.events.lane_reset:
            self.reset_spans[lane].append((start, end))
        for lane, start, end in self.events.clock_stop:
            self.stop_spans[lane].append((start, end))
        for lane, start, end in self.events.burst:
            self.burst_spans[lane].append((start, end))

    def first_word(self, lane):
        """Lowest word index whose edge lies at or after time 0."""
        index = 0
        while lane.first_edge + (index - 1) * lane.period >= 0:
            index -= 1
        return index

    def edge_time(self, lane, index):
        setup = self.lanes[lane]
        return setup.first_edge + index * setup.period

    def cycle_time(self, cycle):
        return (cycle + 0.5) * self.core_period

    # LANE SIDE

    def lane_word(self, lane, index, time):
        section = lane // 4
        physical = lane % 4
        setup = self.lanes[lane]
        if inside(self.burst_spans[lane], time):
            return (("error", False), ("error", False))
        if not self.sections[section].sec_lock or inside(self.events.rst, time):
            return link.TRAIN
        word_index = index - setup.skew
        source = self.sources[section]
        frame = source.frame_at(word_index)
        lane_map = frame.lane_map if frame is not None else 0xE4
        logical = physical
        for candidate in range(4):
            if (lane_map >> (2 * candidate)) & 3 == physical:
                logical = candidate
                break
        return source.word(word_index, logical)

    def step_lane(self, lane, cycle):
        now = self.cycle_time(cycle)
        while self.edge_time(lane, self.next_word[lane]) <= now:
            index = self.next_word[lane]
            time = self.edge_time(lane, index)
            self.next_word[lane] += 1
            captured = self.transmitters[lane].capture(self.lane_word(lane, index + 1, time))
            if inside(self.reset_spans[lane], time):
                self.receivers[lane].reset()
                self.buffers[lane].reset()
                continue
            if inside(self.stop_spans[lane], time) or captured is None:
                continue
            decoded = self.receivers[lane].capture(captured)
            if decoded is not None and self.receivers[lane].locked:
                self.buffers[lane].write(time / self.core_period, decoded)

    # CORE SIDE

    def step(self, cycle):
        now = self.cycle_time(cycle)
        if inside(self.events.rst, now):
            self.registers.reset()
            self.top.reset()
            for section in self.sections:
                section.reset()
            for lane in range(16):
                self.step_lane(lane, cycle)
            return

        for address_cycle, address, data in self.events.config:
            if address_cycle == cycle:
                self.responses.append((cycle, address, self.registers.write(address, data)))

        for lane in range(16):
            self.step_lane(lane, cycle)

        if self.faults.commit_each_section:
            self.registers.commit()
        committed = self.registers.committed_set()
        for index, section in enumerate(self.sections):
            lanes = range(4 * index, 4 * index + 4)
            was = section.state
            if any(inside(self.reset_spans[lane], now) for lane in lanes):
                section.lose("lane reset")
            if any(self.buffers[lane].overflow for lane in lanes):
                section.lose("buffer overflow")
                for lane in lanes:
                    self.buffers[lane].overflow = False
            section.step_state([self.receivers[lane].locked for lane in lanes])
            draining = section.draining()
            for lane in lanes:
                word = None if draining else self.buffers[lane].read_word(cycle)
                if word is not None:
                    section.push(lane % 4, word)
            section.step_core(committed)
            if section.state == LOST and was != LOST:
                self.losses[index].append((cycle, section.loss_reason))
            if self.was_locked[index] and not section.sec_lock:
                self.lock_falls[index] += 1
            if self.was_locked[index] != section.sec_lock:
                self.lock_changes.append((cycle, index, section.sec_lock))
            self.was_locked[index] = section.sec_lock

        self.top.step(cycle, self.sections)

    def run(self, cycles):
        for cycle in range(cycles):
            self.step(cycle)
        return self.top.output


# CHECKS ON THE OUTPUT

def region_ident(line, mode):
    """(tag, line) of a packed line, from its first whole pixel."""
    for value, err, pad in line.pixels:
        if err or pad:
            continue
        if mode == link.FOUR_BYTE:
            ident = value & 0xFFFFFF
        else:
            ident = (((value >> 22) & 0xFF) << 16) | (((value >> 12) & 0xFF) << 8) | ((value >> 2) & 0xFF)
        return ident >> 20, (ident >> 12) & 0xFF
    return None


def check_pixels(output):
    """Compare every output pixel with the line its region came from."""
    problems = []
    for line in output:
        octets = line.width // 8
        for beat_index, (cycle, pixels) in enumerate(line.beats):
            section = beat_index // octets
            region = line.regions[section]
            for slot, value in enumerate(pixels):
                position = 8 * (beat_index % octets) + slot
                if region is None:
                    expected = 0
                elif region.width != line.width or len(region.pixels) != line.width:
                    problems.append((line.index, section, position, "width", region.width))
                    continue
                else:
                    ident = region_ident(region, line.mode)
                    source_value, err, pad = region.pixels[position]
                    if err or pad or ident is None:
                        expected = 0
                    else:
                        expected = link.output_pixel(line.mode, ident[0], ident[1], section, position)
                if value != expected:
                    problems.append((line.index, section, position, expected, value))
    return problems


def summary(output):
    """One record per output line: frame flag, width, and per region (tag, line) or None."""
    records = []
    for line in output:
        regions = [region_ident(region, line.mode) if region is not None else None
                   for region in line.regions]
        records.append((line.frame_start, line.width, tuple(regions)))
    return records
