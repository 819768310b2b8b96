# Top: line numbering, joining and blanking, line buffer, readout and crossbar.

from dataclasses import dataclass, field

from model import link
from model.section import ACTIVE, LOCKED

NONE, PENDING, JOINED, DONE = "none", "pending", "joined", "done"
SLOTS = 3
REGION_WORDS = 41
BANKS = 16
BANK_WORDS = 512


@dataclass
class LineSlot:
    index: int
    frame: int                      # index of the frame's line 0
    frame_start: bool
    created: int
    status: list = field(default_factory=lambda: [NONE] * 4)
    source: list = field(default_factory=lambda: [None] * 4)
    read_started: bool = False


@dataclass
class OutputLine:
    index: int
    frame_start: bool
    width: int
    mode: int
    regions: list                   # per section: PackedLine or None when blank
    beats: list = field(default_factory=list)       # (cycle, eight pixels)


class Top:
    def __init__(self, registers, faults):
        self.registers = registers
        self.faults = faults
        self.banks = [[(0, False, False)] * BANK_WORDS for _ in range(BANKS)]
        self.bank_out = [(0, False, False)] * BANKS
        self.rotation = [[0] * SLOTS for _ in range(4)]
        self.section_rotation = [0] * 4
        self.output = []
        self.decisions = []         # (cycle, section, what, margin) for scenario checks
        self.reset()

    def reset(self):
        self.joined = [False] * 4
        self.current = [None] * 4
        self.done = [False] * 4
        self.destination = [None] * 4
        self.write_rotation = [0] * 4
        self.frame_lines = [None] * 4   # lines started since the section's own frame start
        self.was_locked = [False] * 4
        self.frames = {}            # frame index -> (width, mode)
        self.reading = None
        self.lines = {}
        self.restart_readout()

    def restart_readout(self):
        """No section is joined: drop unread lines and count from 0 again."""
        if self.reading is not None:
            self.lines = {self.reading[0]: self.lines[self.reading[0]]}
            self.resume_index = 0
        else:
            self.lines = {}
            self.resume_index = None
        self.next_index = 0
        self.read_index = 0
        self.frame = None
        self.new_times = []
        self.last_start = None

    # LINE NUMBERING

    def period(self):
        if len(self.new_times) < 2:
            return None
        return self.new_times[-1] - self.new_times[-2]

    def finished(self, section, index):
        current = self.current[section]
        return current is not None and (current > index or (current == index and self.done[section]))

    def create(self, index, cycle, frame_start):
        slot = LineSlot(index=index, frame=self.frame, frame_start=frame_start, created=cycle)
        for section in range(4):
            if self.joined[section]:
                slot.status[section] = JOINED
            elif (index - self.frame in (0, 1) and self.registers.enabled(section)
                  and self.sections[section].state in (LOCKED, ACTIVE)):
                slot.status[section] = PENDING
        self.lines[index] = slot
        self.next_index = index + 1
        self.new_times.append(cycle)

    def release(self, section, cycle, why):
        """Unjoin a section and close its open regions; False if it had none."""
        if not self.joined[section] and not any(slot.status[section] == PENDING for slot in self.lines.values()):
            return False
        self.decisions.append((cycle, section, "blank " + why, None))
        self.joined[section] = False
        self.destination[section] = None
        for slot in self.lines.values():
            if slot.status[section] in (JOINED, PENDING):
                slot.status[section] = NONE
        return True

    def blank(self, section, cycle, why):
        if self.release(section, cycle, why) and not any(self.joined):
            self.restart_readout()

    def start_index(self, section, index, cycle):
        if (self.frame is not None and index == self.frame + 2
                and not self.faults.freeze_any_active):
            self.registers.commit()
        if index >= self.next_index:
            self.create(index, cycle, frame_start=False)
            if self.frame is not None and index == self.frame + 2:
                for early in (self.frame, self.frame + 1):
                    if early in self.lines:
                        for other in range(4):
                            if self.lines[early].status[other] == PENDING:
                                self.lines[early].status[other] = NONE
        slot = self.lines[index]
        if slot.status[section] != DONE:
            slot.status[section] = JOINED
        self.current[section] = index
        self.done[section] = False
        self.last_start = cycle
        for other in range(4):
            if other != section and self.joined[other] and not self.finished(other, index - 2):
                self.blank(other, cycle, "late at %d" % index)

    def count_line(self, section, frame_start):
        """Freeze rule before review: any active section at line 2 of its own frame."""
        if not self.faults.freeze_any_active:
            return
        if frame_start:
            self.frame_lines[section] = 0
        elif self.frame_lines[section] is not None:
            self.frame_lines[section] += 1
            if self.frame_lines[section] == 2:
                self.registers.commit()

    def line_start(self, section, frame_start, cycle):
        """First pair of a section's line; returns the line index or None to drop it."""
        self.count_line(section, frame_start)
        if not frame_start:
            if not self.joined[section]:
                return None
            index = self.current[section] + 1
            self.start_index(section, index, cycle)
            return index
        return self.frame_start(section, cycle)

    def open_for(self, section):
        """The section's regions in the open lines of the frame are still open."""
        for index in (self.frame, self.frame + 1):
            slot = self.lines.get(index)
            if slot is None:
                if index == self.frame:
                    return False
                continue
            if slot.read_started or slot.status[section] not in (PENDING, JOINED):
                return False
        return True

    def frame_start(self, section, cycle):
        if not self.registers.enabled(section):
            if self.joined[section]:
                self.blank(section, cycle, "disabled")
            return None

        joined = [other for other in range(4) if self.joined[other]]
        if (self.frame is not None and all(self.current[other] <= self.frame + 1 for other in joined)
                and self.open_for(section)):
            self.decisions.append((cycle, section, "join %d" % self.frame, None))
            self.joined[section] = True
            for index in (self.frame, self.frame + 1):
                slot = self.lines.get(index)
                if slot is not None:
                    slot.status[section] = JOINED
            self.current[section] = self.frame
            self.done[section] = False
            self.last_start = cycle
            return self.frame

        period = self.period()
        quiet = False
        if period is not None and self.last_start is not None:
            if self.faults.blanking_twice_period:
                idle_limit = 2 * period
            else:
                idle_limit = period + self.frames[self.frame][0] // 2
            quiet = cycle - self.last_start > idle_limit
        if not joined or quiet:
            margin = None if not joined else cycle - self.last_start - idle_limit
            if self.faults.blank_current_only:
                for other in joined:
                    if other != section and not self.done[other]:
                        self.blank(other, cycle, "unfinished at frame open")
            else:
                # The opener joins in this same cycle, so these releases never restart
                # the readout. Lines behind the new frame are read with blank regions.
                newest = self.next_index - 1
                for other in range(4):
                    if not (self.joined[other] and self.finished(other, newest)):
                        self.release(other, cycle, "behind at frame open")
            index = self.next_index
            self.frame = index
            self.frames[index] = self.registers.committed_set()[:2]
            self.decisions.append((cycle, section, "open %d" % index, margin))
            self.joined[section] = True
            self.create(index, cycle, frame_start=True)
            self.lines[index].status[section] = JOINED
            self.current[section] = index
            self.done[section] = False
            self.last_start = cycle
            return index

        self.decisions.append((cycle, section, "refused", None))
        if self.joined[section]:
            self.blank(section, cycle, "refused")
        return None

    # WRITE SIDE

    def write_pair(self, section, index, pair):
        slot = index % SLOTS
        base = REGION_WORDS * (4 * slot + section)
        rotation = self.write_rotation[section]
        for offset, pixel in enumerate(pair.pixels):
            linear = 2 * pair.index + offset + rotation
            self.banks[linear % BANKS][base + linear // BANKS] = pixel
            if pixel[1]:
                self.registers.count_error(section)

    def write_side(self, section, cycle):
        unit = self.sections[section]
        pair = unit.offered()
        if pair is None:
            return
        if pair.index == 0:
            index = self.line_start(section, pair.line.frame, cycle)
            self.destination[section] = index
            if index is not None:
                rotation = (2 * cycle + 4 * section) % BANKS
                self.write_rotation[section] = rotation
                self.rotation[section][index % SLOTS] = rotation
                self.section_rotation[section] = rotation
                if index in self.lines:
                    self.lines[index].source[section] = pair.line
        index = self.destination[section]
        if index is None:
            unit.take()
            return
        scheduled = (2 * cycle + 4 * section) % BANKS
        if scheduled != (self.write_rotation[section] + 2 * pair.index) % BANKS:
            return
        unit.take()
        self.write_pair(section, index, pair)
        if pair.index == pair.line.width // 2 - 1:
            self.done[section] = True
            slot = self.lines.get(index)
            if slot is not None and slot.status[section] == JOINED:
                slot.status[section] = DONE

    # READOUT

    def ready(self, slot):
        return all(status in (DONE, NONE) for status in slot.status)

    def readout(self, cycle):
        if self.reading is None:
            slot = self.lines.get(self.read_index)
            if slot is None or not self.ready(slot):
                return
            slot.read_started = True
            width, mode = self.frames[slot.frame]
            regions = [slot.source[s] if slot.status[s] == DONE else None for s in range(4)]
            self.output.append(OutputLine(slot.index, slot.frame_start, width, mode, regions))
            self.reading = [slot.index, 0]
            if slot.frame_start:
                self.registers.count_frame()

        index, beat = self.reading
        line = self.output[-1]
        octets = line.width // 8
        section = beat // octets
        octet = beat % octets
        slot = index % SLOTS
        base = REGION_WORDS * (4 * slot + section)
        if self.faults.rotation_per_section:
            rotation = self.section_rotation[section]
        else:
            rotation = self.rotation[section][slot]
        for j in range(8):
            linear = 8 * octet + rotation + j
            bank = linear % BANKS
            self.bank_out[bank] = self.banks[bank][base + linear // BANKS]
        pixels = []
        for j in range(8):
            if self.faults.select_from_rotation:
                bank = (rotation + j) % BANKS
            else:
                bank = (8 * octet + rotation + j) % BANKS
            value, err, pad = self.bank_out[bank]
            if line.regions[section] is None or err or pad:
                value = 0
            pixels.append(value)
        line.beats.append((cycle, pixels))
        beat += 1
        if beat == line.width // 2:
            self.reading = None
            self.lines.pop(index, None)
            if self.resume_index is not None:
                self.read_index, self.resume_index = self.resume_index, None
            else:
                self.read_index = index + 1
        else:
            self.reading[1] = beat

    # ONE CORE CYCLE

    def step(self, cycle, sections):
        self.sections = sections

        # LOSS EVENTS
        locked = [unit.state in (LOCKED, ACTIVE) for unit in sections]
        for section in range(4):
            if self.was_locked[section] and not locked[section] and self.registers.enabled(section):
                self.registers.lose(section)
        self.was_locked = locked

        for section in range(4):
            state = sections[section].state
            if state not in (LOCKED, ACTIVE) or (self.joined[section] and state != ACTIVE):
                self.blank(section, cycle, "lost")
            if sections[section].state != ACTIVE:
                self.frame_lines[section] = None
        for section in range(4):
            self.write_side(section, cycle)
        self.readout(cycle)
        if not any(unit.state in (LOCKED, ACTIVE)
                   and (self.registers.enabled(s) or self.faults.freeze_disabled_locked)
                   for s, unit in enumerate(sections)):
            self.registers.commit()
        self.registers.joined = sum(1 << s for s in range(4) if self.joined[s])
        self.registers.status = sum(sections[s].state << (3 * s) for s in range(4))
        self.registers.end_cycle()
