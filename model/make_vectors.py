"""Generates the bench's vector files in tb/vectors from the cases in tests/cases."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import code8b10b as code  # noqa: E402
from model import link  # noqa: E402
from model.config import LOST  # noqa: E402
from model.receiver import region_ident, summary  # noqa: E402
from model.scenario import CORE_PERIOD, load  # noqa: E402

MAGIC = 0x52585442
HEADER_WORDS = 32
LANE_WORDS = 4
FRAME_WORDS = 13
EVENT_WORDS = 6
LINE_WORDS = 2
ZERO_WORDS = 4
NO_CUT = 0xFFFF
K_SYMBOL = 0x100

EVENT_LANE_RESET = 1
EVENT_RST = 2
EVENT_CLOCK_STOP = 3
EVENT_BURST = 4
EVENT_CONFIG = 5
EVENT_ERROR = 6
EVENT_REPLACE = 7

LOST_CHECKED = 1 << 31

DELAY_VARIANTS = [(4, 0, 0, 0), (0, 4, 0, 0), (0, 0, 4, 0), (0, 0, 0, 4)]


def ps(time_ns):
    return int(round(time_ns * 1000.0))


def encoder_table():
    """Entry {rd, k, byte}: bit 11 valid, bit 10 running disparity after, bits 9:0 code."""
    words = []
    for rd in (-1, 1):
        for k in (False, True):
            for byte in range(256):
                entry = code.ENCODE.get((byte, k, rd))
                if entry is None:
                    words.append(0)
                else:
                    value, rd_out = entry
                    words.append((1 << 11) | ((1 if rd_out > 0 else 0) << 10) | value)
    return words


def zero_ranges(output):
    """Pixels of written regions that must read zero (err or pad), as runs."""
    ranges = set()
    for line in output:
        for section, region in enumerate(line.regions):
            if region is None:
                continue
            flagged = [n for n, (value, err, pad) in enumerate(region.pixels) if err or pad]
            start = None
            for n in flagged + [None]:
                if start is not None and (n is None or n != last + 1):
                    ranges.add((section, region_tag_line(region, line.mode), start, last))
                    start = None
                if n is not None:
                    if start is None:
                        start = n
                    last = n
    return sorted(ranges)


def region_tag_line(region, mode):
    tag, line = region_ident(region, mode)
    return (tag << 8) | line


def build(scenario, exact, output, lock_changes=()):
    data = scenario.data
    lanes = []
    for setup in scenario.lanes:
        lanes += [int(round(setup.period * 1e6)), ps(setup.first_edge), setup.skew, setup.offset]

    frames = []
    errors = []
    for section in range(4):
        for number, frame in enumerate(scenario.frames[section]):
            cut_line, cut_words, cut_fill = NO_CUT, 0, 0
            if frame.cuts:
                (cut_line, (cut_words, cut_fill)), = frame.cuts.items()
            frames += [section, frame.start, frame.lines, frame.period, frame.width, frame.tag,
                       frame.lane_map, frame.lead, cut_line, cut_words, frame.frame_lanes,
                       frame.comma_lanes, cut_fill]
            for line, logical, word, symbol, k_byte in frame.errors:
                k_field = 0 if k_byte is None else K_SYMBOL | k_byte
                errors += [EVENT_ERROR, section, number, line, logical,
                           (k_field << 20) | (word << 1) | symbol]

    events = []
    skip = {(0.0, 100.0)}
    for start, end in scenario.events.rst:
        if (start, end) not in skip:
            events += [EVENT_RST, 0, ps(start), ps(end), 0, 0]
    for lane, start, end in scenario.events.lane_reset:
        if (start, end) not in skip:
            events += [EVENT_LANE_RESET, lane, ps(start), ps(end), 0, 0]
    for lane, start, end in scenario.events.clock_stop:
        events += [EVENT_CLOCK_STOP, lane, ps(start), ps(end), 0, 0]
    for lane, start, end in scenario.events.burst:
        events += [EVENT_BURST, lane, ps(start), ps(end), 0, 0]
    setup_count = len(data.get("setup", []))
    for number, (cycle, address, value) in enumerate(scenario.events.config):
        if number < setup_count and cycle < 40:
            continue
        events += [EVENT_CONFIG, 0, ps((cycle + 0.5) * CORE_PERIOD), address, value, 0]
    events += errors
    for section, replacements in enumerate(scenario.replacements):
        for first, count, mask, kind in replacements:
            events += [EVENT_REPLACE, section, first, count, mask | (link.REPLACE_KINDS[kind] << 8), 0]

    expect = []
    zeros = []
    if exact:
        for frame_start, width, regions in summary(output):
            mask = sum(1 << s for s in range(4) if regions[s] is not None)
            idents = {region for region in regions if region is not None}
            assert len(idents) <= 1, "regions of one line from different source lines"
            tag, line = idents.pop() if idents else (0, 0)
            expect += [(int(frame_start) << 31) | (mask << 24) | width, (tag << 8) | line]
        for section, tag_line, first, last in zero_ranges(output):
            zeros += [section, tag_line, first, last]

    setup = []
    for address, value in data.get("setup", []):
        setup += [address, value]

    locks = []
    if exact:
        for cycle, section, value in lock_changes:
            locks += [(section << 1) | int(value), cycle]

    header = [0] * HEADER_WORDS
    sizes = [len(lanes), len(frames), len(events), len(expect), len(zeros), len(setup), len(locks)]
    offset = HEADER_WORDS
    offsets = []
    for size in sizes:
        offsets.append(offset)
        offset += size
    header[0] = MAGIC
    header[1] = offset
    header[2] = scenario.mode
    header[3] = scenario.cycles
    header[4] = int(exact)
    header[5], header[6] = offsets[1], len(frames) // FRAME_WORDS
    header[7], header[8] = offsets[2], len(events) // EVENT_WORDS
    header[9], header[10] = offsets[3], len(expect) // LINE_WORDS
    header[11], header[12] = offsets[4], len(zeros) // ZERO_WORDS
    header[13], header[14] = offsets[5], len(setup) // 2
    header[15] = offsets[0]
    header[25], header[26] = offsets[6], len(locks) // 2
    return header + lanes + frames + events + expect + zeros + setup + locks


def write_hex(path, words, title):
    with open(path, "w") as handle:
        handle.write("// %s\n" % title)
        for word in words:
            handle.write("%08x\n" % (word & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names (default: every bench case)")
    parser.add_argument("--no-variants", action="store_true",
                        help="skip the check against shifted section latencies")
    arguments = parser.parse_args()

    folder = ROOT / "tests" / "cases"
    target = ROOT / "tb" / "vectors"
    target.mkdir(exist_ok=True)
    write_hex(target / "code8b10b.hex", encoder_table(), "8b/10b encoder, index {rd, k, byte}")

    names = arguments.cases or sorted(path.stem for path in folder.glob("*.json"))
    failed = False
    for name in names:
        scenario = load(folder / (name + ".json"))
        if not scenario.data.get("bench"):
            continue
        exact = scenario.data.get("exact", True)
        receiver = scenario.run()
        output = receiver.top.output
        if exact and not arguments.no_variants:
            reference = summary(output)
            for delay in DELAY_VARIANTS:
                if summary(scenario.run(section_delay=delay).top.output) != reference:
                    print("%s: outcome changes with section delays %s" % (name, delay))
                    failed = True
        words = build(scenario, exact, output, receiver.lock_changes)
        if exact:
            words[16:20] = receiver.registers.errors
            words[20] = receiver.registers.joined
            words[21:25] = receiver.lock_falls
            if scenario.data.get("check_lost"):
                words[27] = LOST_CHECKED | receiver.registers.read(LOST)
        write_hex(target / (name + ".hex"), words, "case " + name)
        print("%-14s %6d words, %4d lines" % (name, len(words), len(output)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
