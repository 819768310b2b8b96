# Scenario files: section programs, lane setup and events, run through the model.

import json
import random
from pathlib import Path

from model import link
from model.receiver import Events, Faults, LaneSetup, Receiver, check_pixels, summary
from model.section import MAX_LANE_SKEW, MAX_LINE_PERIOD

CORE_PERIOD = 8.333
LANE_PERIOD = {link.FOUR_BYTE: 8.333, link.THREE_BYTE: 11.111}
START_NS = 400.0
RESET_NS = 100.0


class Scenario:
    def __init__(self, data):
        self.data = data
        self.name = data["name"]
        self.mode = data.get("mode", link.FOUR_BYTE)
        self.cycles = data["cycles"]
        rng = random.Random(data.get("seed", 1))
        self.ppm = data.get("ppm", [0, 0, 0, 0])
        nominal = data.get("lane_period_ns", LANE_PERIOD[self.mode])
        self.section_period = [nominal / (1 + ppm * 1e-6) for ppm in self.ppm]

        # Lanes share a few phases: each distinct edge time costs simulation time.
        phase_count = data.get("phases", 16)
        phases = [rng.uniform(0.0, 1.0) for _ in range(phase_count)]
        self.lanes = []
        skews = data.get("lane_skew")
        fixed_offsets = {int(lane): offset for lane, offset in data.get("lane_offset", {}).items()}
        for lane in range(16):
            section = lane // 4
            period = self.section_period[section]
            phase = phases[(lane % 4 + section) % phase_count] * period
            skew = skews[lane] if skews else rng.randint(0, MAX_LANE_SKEW)
            offset = fixed_offsets.get(lane, rng.randint(0, 19))
            self.lanes.append(LaneSetup(period=period, first_edge=START_NS + phase,
                                        skew=skew, offset=offset))
        # section skew is set by frame offsets, lane skew measured from the earliest lane
        for section in range(4):
            group = self.lanes[4 * section:4 * section + 4]
            least = min(setup.skew for setup in group)
            for setup in group:
                setup.skew -= least

        self.frames = [[] for _ in range(4)]
        self.frame_starts = []
        self.section_starts = [[] for _ in range(4)]
        self.expand_frames()
        self.replacements = self.expand_replacements()
        self.events = self.expand_events()

    # PROGRAMS

    def expand_frames(self):
        data = self.data
        base = data.get("start_word", 100)
        skip = {tuple(entry) for entry in data.get("skip", [])}
        truncate = {(entry[0], entry[1]): entry[2] for entry in data.get("truncate", [])}
        for number, entry in enumerate(data["frames"]):
            period = entry["period"]
            lead = entry.get("lead", 2 if number == 0 else 0)
            if number == 0 and lead:
                base += (lead + link.LEAD_BLANK) * period
            self.frame_starts.append(base)
            offsets = entry.get("offsets", [0, 0, 0, 0])
            maps = entry.get("maps", [0xE4] * 4)
            frame_lanes = entry.get("frame_lanes", [0xF] * 4)
            comma_lanes = entry.get("comma_lanes", [0] * 4)
            for section in range(4):
                self.section_starts[section].append(base + offsets[section])
                if (number, section) in skip:
                    continue
                frame = link.Frame(start=base + offsets[section],
                                   lines=truncate.get((number, section), entry["lines"]),
                                   period=period, width=entry["width"],
                                   tag=entry.get("tag", number) & 0xF,
                                   lane_map=maps[section], lead=lead,
                                   frame_lanes=frame_lanes[section],
                                   comma_lanes=comma_lanes[section])
                self.frames[section].append(frame)
            if "gap" in entry:
                # gap: FILL words from the end of the last line's data to the next marker
                base += (entry["lines"] - 1) * period + 1 + link.data_words(self.mode, entry["width"]) \
                    + entry["gap"]
            else:
                base += (entry["lines"] + entry.get("blank", 3)) * period

        for extra in data.get("extra_frames", []):
            section = extra["section"]
            start = self.frame_starts[extra["frame"]] + extra.get("shift", 0)
            self.frames[section].append(link.Frame(
                start=start, lines=extra["lines"], period=extra["period"], width=extra["width"],
                tag=extra["tag"] & 0xF, lane_map=extra.get("map", 0xE4), lead=extra.get("lead", 0)))

        for entry in data.get("errors", []):
            section, number, line, logical, word, symbol = entry[:6]
            k_byte = entry[6] if len(entry) > 6 else None
            self.frames[section][number].errors.append((line, logical, word, symbol, k_byte))
        for entry in data.get("cuts", []):
            section, number, line, words = entry[:4]
            fill = entry[4] if len(entry) > 4 else 0
            self.frames[section][number].cuts[line] = (words, fill)

        for section in range(4):
            self.frames[section].sort(key=lambda frame: frame.start)
        self.check_source_rules()

    def check_source_rules(self):
        for section in range(4):
            group = [setup.skew for setup in self.lanes[4 * section:4 * section + 4]]
            assert max(group) - min(group) <= MAX_LANE_SKEW, "%s: lane skew over the limit" % self.name
            frames = self.frames[section]
            for number, frame in enumerate(frames):
                width = max([frame.width] + [before.width for before in frames[number - 1:number]])
                assert frame.period >= width // 2 + 16, "%s: line period too short" % self.name
                assert frame.period <= MAX_LINE_PERIOD, "%s: line period too long" % self.name
                if frame.lead:
                    last_end = frame.start - (link.LEAD_BLANK + 1) * frame.period + 1 \
                        + link.data_words(self.mode, frame.width)
                    assert frame.start - last_end >= 3 * frame.period
            for before, after in zip(frames, frames[1:]):
                last_end = (before.start + (before.lines - 1) * before.period + 1
                            + link.data_words(self.mode, before.width))
                assert after.first_word() >= before.end_word(), "%s: frames overlap" % self.name
                if after.lead == 0:
                    assert after.start - last_end >= 3 * before.period, \
                        "%s: vertical blanking too short in section %d" % (self.name, section)

    def expand_replacements(self):
        """Words sent in place of the stream's own, per section as (first word, count, lanes, kind).

        An entry names its first word by its offset from the slot of a line, whose
        marker is at offset 0 unless the line is cut.
        """
        replacements = [[] for _ in range(4)]
        for section, number, line, offset, count, lanes, kind in self.data.get("replace", []):
            assert kind in link.REPLACE_KINDS, "%s: unknown replacement %s" % (self.name, kind)
            period = self.data["frames"][number]["period"]
            first = self.section_starts[section][number] + line * period + offset
            replacements[section].append((first, count, lanes, kind))
        return replacements

    def sources(self):
        return [link.SectionSource(s, self.mode, self.frames[s], self.replacements[s]) for s in range(4)]

    # EVENTS

    def word_time(self, section, word):
        return self.lanes[4 * section].first_edge + word * self.section_period[section]

    def at_time(self, place):
        """Time of a place given as ns, as a core cycle, or as a word of a section's frame."""
        if "ns" in place:
            return place["ns"]
        if "cycle" in place:
            return (place["cycle"] + 0.5) * CORE_PERIOD
        section = place.get("section", 0)
        period = self.data["frames"][place["frame"]]["period"]
        word = (self.section_starts[section][place["frame"]] + place.get("line", 0) * period
                + place.get("word", 0))
        return self.word_time(section, word)

    def expand_events(self):
        events = Events()
        events.rst.append((0.0, RESET_NS))
        for lane in range(16):
            events.lane_reset.append((lane, 0.0, RESET_NS))
        for entry in self.data.get("events", []):
            kind = entry["kind"]
            start = self.at_time(entry["at"])
            if kind == "lane_reset":
                events.lane_reset.append((entry["lane"], start, start + entry.get("length_ns", 50.0)))
            elif kind == "rst":
                events.rst.append((start, start + entry.get("length_ns", 50.0)))
            elif kind == "clock_stop":
                end = self.at_time(entry["until"])
                for lane in range(4 * entry["section"], 4 * entry["section"] + 4):
                    events.clock_stop.append((lane, start, end))
            elif kind == "burst":
                period = self.section_period[entry["lane"] // 4]
                events.burst.append((entry["lane"], start, start + entry["words"] * period))
            elif kind == "config":
                cycle = int(start / CORE_PERIOD)
                events.config.append((cycle, entry["address"], entry["data"]))
            else:
                raise ValueError("unknown event " + kind)
        for number, (address, data) in enumerate(self.data.get("setup", [])):
            events.config.append((int(RESET_NS / CORE_PERIOD) + 8 + 4 * number, address, data))
        events.config.sort()
        return events

    # RUNS

    def receiver(self, faults=None, section_delay=(0, 0, 0, 0)):
        return Receiver(self.sources(), self.lanes, CORE_PERIOD, faults, self.events, section_delay)

    def run(self, faults=None, section_delay=(0, 0, 0, 0)):
        receiver = self.receiver(faults, section_delay)
        receiver.run(self.cycles)
        return receiver


def load(path):
    with open(path) as handle:
        return Scenario(json.load(handle))


def cases_folder():
    return Path(__file__).resolve().parent.parent / "tests" / "cases"


def load_case(name):
    return load(cases_folder() / (name + ".json"))
