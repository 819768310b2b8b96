import math
from functools import lru_cache

import pytest

from model import code8b10b as code
from model import link
from model.config import CTRL, LOST as LOST_REGISTER, WIDTH, PacketDecoder, Registers
from model.lane import LaneReceiver
from model.receiver import Faults, check_pixels, summary
from model.resets import ResetSynchronizer
from model.scenario import CORE_PERIOD, Scenario, load_case
from model.section import (ACTIVE, DESKEW, DESKEW_DEPTH, ECO3_GAP_LIMIT, GAP_LIMIT, LOCKED, LOST, MAX_LANE_SKEW,
                           MAX_LINE_PERIOD, TRAINING, WORD_LOCK, PackedLine, Pair, Section)
from model.top import NONE, PENDING, Top


@lru_cache(maxsize=None)
def run_case(name, faults=None):
    # The cases here predate the blanking after the lead lines, so every run
    # is lengthened by that blanking.
    scenario = load_case(name)
    lead_words = link.LEAD_BLANK * scenario.data["frames"][0]["period"]
    scenario.cycles += math.ceil(lead_words * scenario.section_period[0] / CORE_PERIOD)
    return scenario.run(faults=faults)


def masks(receiver):
    return [sum(1 << s for s in range(4) if regions[s] is not None)
            for frame_start, width, regions in summary(receiver.top.output)]


def masks_of(record):
    return sum(1 << s for s in range(4) if record[2][s] is not None)


def frame_of(record):
    regions = [region for region in record[2] if region is not None]
    return regions[0][0] if regions else None


def lines_by_frame(receiver):
    result = {}
    for record in summary(receiver.top.output):
        result.setdefault(frame_of(record), []).append(record)
    return result


# 8B/10B AND LANE

def test_code_tables_are_balanced_and_invert():
    for (byte, k, rd), (value, rd_out) in code.ENCODE.items():
        ones = code.ones(value)
        assert ones in (4, 5, 6)
        if ones == 6:
            assert rd < 0 and rd_out > 0
        if ones == 4:
            assert rd > 0 and rd_out < 0
        assert code.decode(value, rd) == (byte, k, False, rd_out)


def test_known_code_points():
    assert code.encode(code.K28_5, True, -1)[0] == code.COMMA_MINUS
    assert code.encode(code.K28_5, True, 1)[0] == code.COMMA_PLUS
    assert format(code.encode(0x00, False, -1)[0], "010b")[::-1] == "1001110100"
    assert format(code.encode(code.D21_5, False, -1)[0], "010b")[::-1] == "1010101010"


def test_comma_only_in_its_own_symbols():
    stream = []
    rd = -1
    for byte in range(256):
        value, rd = code.encode(byte, False, rd)
        stream.append(value)
    bits = 0
    for index, value in enumerate(stream):
        bits |= value << (10 * index)
    for offset in range(10 * len(stream) - 10):
        assert not code.is_comma((bits >> offset) & 0x3FF)


def test_symbol_errors_are_flagged():
    assert code.decode(code.error_code(-1), -1)[2:] == (True, -1)
    assert code.decode(code.error_code(1), 1)[2:] == (True, 1)
    plus_form, _ = code.encode(0x00, False, 1)
    byte, k, error, rd = code.decode(plus_form, -1)
    assert (byte, error) == (0x00, True)


@pytest.mark.parametrize("offset", range(20))
def test_comma_alignment_at_every_bit_offset(offset):
    transmitter = link.LaneTransmitter(offset)
    receiver = LaneReceiver()
    words = [link.TRAIN] * 8 + [link.FILL, link.LINE, ((0x12, False), (0x34, False))]
    decoded = []
    for word in words + [link.FILL, link.FILL]:
        captured = transmitter.capture(word)
        if captured is not None:
            result = receiver.capture(captured)
            if result is not None:
                decoded.append(tuple((byte, k) for byte, k, error in result))
    assert receiver.locked
    expected = [link.FILL, link.LINE, ((0x12, False), (0x34, False))]
    assert any(decoded[n:n + 3] == expected for n in range(len(decoded)))


def test_word_lock_lost_after_four_bad_words():
    transmitter = link.LaneTransmitter(7)
    receiver = LaneReceiver()
    for _ in range(8):
        receiver.capture(transmitter.capture(link.TRAIN) or 0)
    assert receiver.locked
    bad = (("error", False), ("error", False))
    for count in range(3):
        receiver.capture(transmitter.capture(bad))
    assert receiver.locked
    receiver.capture(transmitter.capture(bad))
    receiver.capture(transmitter.capture(bad))
    assert not receiver.locked


# CONFIGURATION

def test_register_reset_values_and_refusals():
    registers = Registers()
    assert [registers.read(a) for a in (0, 1, 2, 3, 4, 8, 9, 10, 12)] == \
        [0x5258, 0x00F0, 0x0280, 0xE4E4, 0xE4E4, 0, 0, 0, 0]
    for address in (0x00, 0x05, 0x08, 0x09, 0x0A, 0x10, 0xFF):
        assert registers.write(address, 0x1234) == 1
    for value in (0, 56, 63, 100, 648, 0x8280):
        assert registers.write(2, value) == 1
    assert registers.read(2) == 0x0280
    assert registers.write(2, 64) == 0 and registers.write(2, 640) == 0
    assert registers.write(1, 0xFFFF) == 0 and registers.read(1) == 0x00F1
    assert registers.committed_set() == (640, 0, 0xE4E4E4E4)


def test_two_writes_before_a_freeze_leave_the_second():
    registers = Registers()
    registers.write(2, 320)
    registers.write(2, 192)
    registers.commit()
    assert registers.committed_set()[0] == 192


def test_errors_count_saturates_and_clears():
    registers = Registers()
    for _ in range(0x10005):
        registers.count_error(2)
    assert registers.read(0x0E) == 0xFFFF
    assert registers.write(0x0E, 0x5555) == 0
    assert registers.read(0x0E) == 0


def test_lost_register_clears_and_refuses():
    registers = Registers()
    assert registers.read(LOST_REGISTER) == 0
    registers.lose(1)
    registers.lose(3)
    registers.end_cycle()
    assert registers.read(LOST_REGISTER) == 0xA
    for value in (0x0010, 0x8000, 0xFFFF, 0x001A):
        assert registers.write(LOST_REGISTER, value) == 1
    assert registers.read(LOST_REGISTER) == 0xA
    assert registers.write(LOST_REGISTER, 0x0005) == 0
    assert registers.read(LOST_REGISTER) == 0xA
    assert registers.write(LOST_REGISTER, 0x0002) == 0
    assert registers.read(LOST_REGISTER) == 0x8
    registers.reset()
    assert registers.read(LOST_REGISTER) == 0


@pytest.mark.parametrize("clear_first", [False, True])
def test_lost_clear_in_the_cycle_of_a_loss(clear_first):
    registers = Registers()
    registers.lose(0)
    registers.end_cycle()
    if clear_first:
        assert registers.write(LOST_REGISTER, 0x1) == 0
        registers.lose(0)
    else:
        registers.lose(0)
        assert registers.write(LOST_REGISTER, 0x1) == 0
    assert registers.read(LOST_REGISTER) == 0x1
    registers.end_cycle()
    assert registers.write(LOST_REGISTER, 0x1) == 0
    assert registers.read(LOST_REGISTER) == 0


def test_packet_decoder_answers_each_request_once():
    decoder = PacketDecoder(Registers())
    assert decoder.word(0x7F00) == 0x5258           # header bits 14:8 are ignored
    assert decoder.word(0x8002) is None
    assert decoder.word(200) == 0
    assert decoder.word(0x0002) == 200
    assert decoder.word(0xFF02) is None
    assert decoder.word(7) == 1


# REVIEW FINDINGS

# R1
def test_rotation_per_slot():
    assert check_pixels(run_case("rotation").top.output) == []
    faulty = run_case("rotation", Faults(rotation_per_section=True))
    assert check_pixels(faulty.top.output)


# R2
def test_deskew_every_marker():
    receiver = run_case("r2_drift")
    assert sum(buffer.dropped for buffer in receiver.buffers) > 10
    assert check_pixels(receiver.top.output) == []
    assert all(mask == 0xF for mask in masks(receiver))
    # The line structure checks of ECO 3 catch the drift as losses, so they
    # are off where the wrong pixels must show.
    assert check_pixels(run_case("r2_drift", Faults(align_once=True, no_marker_checks=True)).top.output)
    caught = run_case("r2_drift", Faults(align_once=True))
    assert {reason for losses in caught.losses for _, reason in losses} == {"marker without blanking"}


# R3
def test_partition_outline():
    cell_area = 380_000.0           # um2 of cells per partition, first estimate
    limit = 0.58
    assert cell_area / (1_100 * 560) > limit
    assert cell_area / (1_100 * 620) <= limit


# R4
def test_three_byte_rate():
    receiver = run_case("r4_three_byte")
    assert check_pixels(receiver.top.output) == []
    assert [line.width for line in receiver.top.output] == [640, 640]
    assert max(section.peak_pairs for section in receiver.sections) <= 16
    fast = run_case("r4_fast_lanes")
    assert max(section.peak_pairs for section in fast.sections) > 16


# R5
def test_skew_limit():
    frames = lines_by_frame(run_case("skew"))
    # frame 1: section 2 at the limit, frame 2: just past it, frame 3: section 0 past it
    assert [record[2][2] is not None for record in frames[1]] == [True] * 3
    assert all(record[2][2] is None for record in frames[2])
    assert all(record[2][s] is not None for record in frames[2] for s in (0, 1, 3))
    assert all(record[2][0] is None for record in frames[3])
    assert all(record[2][s] is not None for record in frames[3] for s in (1, 2, 3))


# D1
def test_blanking_after_lagging_section():
    receiver = run_case("skew")
    frames = lines_by_frame(receiver)
    assert [len(frames[number]) for number in range(4)] == [3] * 4
    assert all(record[2][0] is not None for number in range(3) for record in frames[number])
    assert all(record[2][1] is not None for number in range(4) for record in frames[number])
    opened = [(who, what) for cycle, who, what, margin in receiver.top.decisions if what.startswith("open")]
    assert [who for who, what in opened] == [0, 0, 0, 2]
    assert check_pixels(receiver.top.output) == []

    old_rule = run_case("skew", Faults(blanking_twice_period=True))
    refused = {who for cycle, who, what, margin in old_rule.top.decisions if what == "refused"}
    assert 0 in refused
    old_frames = lines_by_frame(old_rule)
    assert not all(record[2][0] is not None for number in (1, 2) for record in old_frames.get(number, []))


# R6
def test_all_lost():
    receiver = run_case("all_lost")
    output = receiver.top.output
    restart = [n for n, line in enumerate(output) if n and line.index == 0]
    assert len(restart) == 1
    first = output[restart[0]]
    assert first.frame_start
    gap = first.beats[0][0] - output[restart[0] - 1].beats[-1][0]
    assert gap > 1000
    assert masks(receiver)[restart[0]:] == [0x1] * 6 + [0x3] * 6 + [0x7] * 6 + [0xF] * 6
    assert check_pixels(output) == []


# R7
def test_reset_sync_in_test_mode():
    fixed = ResetSynchronizer()
    for bit in [0, 1, 0, 0, 1, 0]:
        assert fixed.edge(1, test_mode=1, scan_en=1, scan_in=bit) == 1
    before_review = ResetSynchronizer(bypass_in_test=False)
    seen = [before_review.edge(1, test_mode=1, scan_en=1, scan_in=bit) for bit in [0, 1, 0, 0, 1, 0]]
    assert 0 in seen


def test_reset_sync_release():
    synchronizer = ResetSynchronizer()
    assert synchronizer.edge(0, test_mode=0) == 0
    assert [synchronizer.edge(1, test_mode=0) for _ in range(3)] == [0, 1, 1]


# R8 and S4
def test_commit_same_frame():
    receiver = run_case("r8_window")
    assert check_pixels(receiver.top.output) == []
    widths = {}
    for record in summary(receiver.top.output):
        widths.setdefault(frame_of(record), set()).add(record[1])
    assert widths == {0: {128}, 1: {128}, 2: {64}}
    assert check_pixels(run_case("r8_window", Faults(commit_each_section=True)).top.output)


# R11
def test_crossbar_select():
    assert load_case("rotation").frames[0][0].width % 16
    assert check_pixels(run_case("rotation", Faults(select_from_rotation=True)).top.output)


# CASES

# S1 and case (a)
def test_rejoin_out_of_phase():
    receiver = run_case("rejoin")
    frames = lines_by_frame(receiver)
    assert len(frames[1]) == 220
    assert [record[2][3] is not None for record in frames[1]].index(False) == 100
    assert all(record[2][3] is None for record in frames[1][100:])
    assert all(record[2][s] is not None for record in frames[1] for s in (0, 1, 2))
    refused = [entry for entry in receiver.top.decisions if entry[2] == "refused"]
    assert [entry[1] for entry in refused] == [3]
    assert check_pixels(receiver.top.output) == []


# S1 and case (a)
def test_rejoin_leading():
    receiver = run_case("rejoin")
    frames = lines_by_frame(receiver)
    assert all(record[2] == ((2, n),) * 4 for n, record in enumerate(frames[2]))
    opened = [entry for entry in receiver.top.decisions if entry[2].startswith("open")]
    assert opened[-1][1] == 3


# S2 and case (b)
def test_unfinished_line_at_frame_end():
    # Section 0, lost in line 2 of frame 0, aligns on that frame's last line
    # and joins frame 2.
    records = summary(run_case("frame_end").top.output)
    assert [(record[0], frame_of(record), masks_of(record)) for record in records[9:16]] == [
        (False, 1, 0xC), (True, 2, 0xD), (False, 2, 0xD), (False, 2, 0xD), (False, 2, 0xD),
        (False, 2, 0xD), (True, 3, 0xF)]


# S3 and case (c)
def test_fill_drop_write_side():
    receiver = run_case("ppm")
    assert receiver.lock_falls == [0, 0, 0, 0]
    assert sum(receiver.buffers[lane].dropped for lane in range(4)) > 20
    assert check_pixels(receiver.top.output) == []
    assert masks(receiver) == [0x7] * 300 + [0xF] * 10
    without = run_case("r2_drift", Faults(no_fill_drop=True))
    assert without.lock_falls[0] > 0


# V1 and case (c)
def test_fast_lanes_drain():
    receiver = run_case("c_fast_lanes")
    assert receiver.lock_falls == [0, 0, 0, 0]
    assert receiver.losses == [[], [], [], []]
    assert all(mask == 0xF for mask in masks(receiver))
    assert check_pixels(receiver.top.output) == []
    without = run_case("c_fast_lanes", Faults(no_drain=True))
    assert all(losses and {reason for _, reason in losses} == {"deskew overflow"}
               for losses in without.losses[:2])


# V1
def test_drain_at_100_ppm():
    receiver = run_case("v1_100ppm")
    assert receiver.losses == [[], [], [], []]
    assert len(receiver.top.output) > 1100
    assert all(mask == 0xF for mask in masks(receiver))
    assert check_pixels(receiver.top.output) == []
    assert max(section.peak_fill for section in receiver.sections) < DESKEW_DEPTH
    # without the drain each slip stays in the FIFOs of the three fast sections;
    # the drain acts only in blanking, so the gain shows as two words or more
    without = run_case("v1_100ppm", Faults(no_drain=True))
    assert all(without.sections[s].peak_fill >= receiver.sections[s].peak_fill + 2 for s in range(3))


# V2
def test_early_overflow_restarts_search():
    committed = (64, link.FOUR_BYTE, 0xE4E4E4E4)
    for faults, after in ((Faults(), DESKEW), (Faults(lose_before_alignment=True), LOST)):
        section = Section(0, faults)
        section.state = DESKEW
        for cycle in range(DESKEW_DEPTH + 1):
            for lane in range(4):
                section.push(lane, link.FILL if lane == 0 or cycle else link.LINE)
            section.step_core(committed)
        assert section.state == after
        if after == LOST:
            assert section.loss_reason == "deskew overflow"
            continue
        assert section.restarts == 1
        assert section.fifos == [[], [], [], []]
        for word in (link.FILL, link.LINE):
            for lane in range(4):
                section.push(lane, word)
            section.step_core(committed)
        assert section.state == LOCKED

    locked = Section(0, Faults())
    locked.state = LOCKED
    locked.fifos = [[link.FILL] * DESKEW_DEPTH] + [[] for _ in range(3)]
    locked.push(0, link.FILL)
    assert (locked.state, locked.loss_reason) == (LOST, "deskew overflow")


# V2
def test_lane_leaving_training_mid_line():
    receiver = run_case("v2_restart")
    assert receiver.sections[0].restarts == 1
    assert [reason for _, reason in receiver.losses[0]] == ["lane reset"]
    assert masks(receiver)[6:] == [0xF] * 10
    assert check_pixels(receiver.top.output) == []
    without = run_case("v2_restart", Faults(lose_before_alignment=True))
    assert [reason for _, reason in without.losses[0]] == ["lane reset", "deskew overflow"]


# case (d)
def test_leading_section_uses_new_values():
    receiver = run_case("config_frame")
    decisions = [entry for entry in receiver.top.decisions if entry[2] == "open 10"]
    assert decisions and decisions[0][1] == 0
    widths = [(frame_of(record), record[1]) for record in summary(receiver.top.output)]
    assert widths[:20] == [(0, 256)] * 5 + [(1, 256)] * 5 + [(2, 192)] * 5 + [(3, 256)] * 5
    assert all(mask == 0xF for mask in masks(receiver)[:20])
    assert check_pixels(receiver.top.output) == []


# D4
def test_refused_active_section_does_not_freeze():
    receiver = run_case("config_frame")
    widths = [(frame_of(record), record[1]) for record in summary(receiver.top.output)]
    assert widths[20:] == [(4, 256)] * 3 + [(5, 256)] * 3 + [(6, 192)] * 3
    assert masks(receiver)[20:] == [0x1] * 9
    refused = [cycle for cycle, who, what, margin in receiver.top.decisions if who == 3 and what == "refused"]
    assert len(refused) == 1 and receiver.sections[3].state == ACTIVE
    assert check_pixels(receiver.top.output) == []
    # the refused section's line 2 falls between the opener's latch and its first pair
    old_rule = run_case("config_frame", Faults(freeze_any_active=True))
    assert any(problem[3] == "width" for problem in check_pixels(old_rule.top.output))


# D4
@pytest.mark.parametrize("faults", [Faults(), Faults(freeze_disabled_locked=True)])
def test_freeze_while_enabled_sections_unlocked(faults):
    registers = Registers()
    registers.write(CTRL, 0x10)
    registers.commit()
    registers.write(WIDTH, 320)
    top = Top(registers, faults)
    sections = [Section(s, faults) for s in range(4)]
    sections[1].state = ACTIVE
    top.step(0, sections)
    assert registers.committed_set()[0] == (640 if faults.freeze_disabled_locked else 320)
    sections[0].state = LOCKED
    registers.write(WIDTH, 128)
    top.step(1, sections)
    assert registers.committed_set()[0] != 128


# D5
def test_train_words_dropped_in_long_training():
    receiver = run_case("ppm")
    rise = [cycle for cycle, section, value in receiver.lock_changes if section == 3 and value]
    assert len(rise) == 1 and rise[0] * 8.333 > 125_000
    assert [buffer.overflows for buffer in receiver.buffers] == [0] * 16
    assert receiver.losses == [[], [], [], []]
    assert all(record[2][3] is not None for record in lines_by_frame(receiver)[2])
    old_rule = run_case("ppm", Faults(no_train_drop=True))
    assert sum(old_rule.buffers[lane].overflows for lane in range(13, 16)) > 0


# DESKEW_DEPTH 24
@pytest.mark.parametrize("faults", [Faults(), Faults(deskew_16=True)])
def test_full_lane_skew_fits_deskew(faults):
    committed = (64, link.FOUR_BYTE, 0xE4E4E4E4)
    section = Section(0, faults)
    section.state = DESKEW
    for cycle in range(MAX_LANE_SKEW + 1):
        for lane in range(4):
            marker_cycle = 0 if lane == 0 else MAX_LANE_SKEW
            section.push(lane, link.LINE if cycle == marker_cycle else link.FILL)
        section.step_core(committed)
    if faults.deskew_16:
        assert section.restarts == 1 and section.state == DESKEW
    else:
        assert section.restarts == 0 and section.state == LOCKED
    # a section at the full skew and +600 ppm, with the drain
    assert load_case("ppm").lanes[1].skew == MAX_LANE_SKEW
    assert run_case("ppm").sections[0].peak_fill < DESKEW_DEPTH


# ECO 2

# Before ECO 2 neither check existed, and ECO 3's gap check alone would catch a missed LINE marker.
ECO2_FAULT = Faults(no_unseen_start_loss=True, no_marker_checks=True)
UNSEEN_REASONS = ("unseen line start", "train in active")


@lru_cache(maxsize=None)
def run_eco2(replace, faults=None):
    """Four-byte mode, WIDTH 160, three frames of six lines, default lane maps, words replaced."""
    frame = {"lines": 6, "period": 100, "width": 160, "offsets": [0, 6, 3, 9]}
    scenario = Scenario({"name": "eco2", "cycles": 3500, "seed": 5, "phases": 4, "setup": [[WIDTH, 160]],
                         "frames": [frame] * 3, "replace": [list(entry) for entry in replace]})
    return scenario.run(faults=faults)


def section_lines(receiver, section, frame):
    return [record[2][section] for record in lines_by_frame(receiver)[frame]]


def regions_in_place(receiver):
    """Every region is blank or holds its own line, never another."""
    return all(region is None or region == (frame, line)
               for frame, records in lines_by_frame(receiver).items()
               for line, record in enumerate(records) for region in record[2])


def reasons(receiver, section):
    return [reason for _, reason in receiver.losses[section]]


LINE_MARKER_ERROR = ((1, 1, 2, 0, 1, 0xF, "code_error"),)
FRAME_MARKER_ERROR = ((1, 1, 0, 0, 1, 0xF, "code_error"),)
TRAIN_OVER_LINE = ((1, 1, 2, -3, 84, 0xF, "train"),)


@pytest.mark.parametrize("replace, reason, kept, shifted", [
    (LINE_MARKER_ERROR, "unseen line start", 2, [(1, 0), (1, 1), (1, 3), (1, 4), (1, 5), None]),
    (FRAME_MARKER_ERROR, "unseen line start", 0, [(1, 1), (1, 2), (1, 3), (1, 4), (1, 5), None]),
    (TRAIN_OVER_LINE, "train in active", 2, [(1, 0), (1, 1), (1, 3), (1, 4), (1, 5), None]),
])
def test_unseen_line_start_loses_section(replace, reason, kept, shifted):
    receiver = run_eco2(replace)
    assert reasons(receiver, 1) == [reason]
    assert [reasons(receiver, s) for s in (0, 2, 3)] == [[], [], []]
    assert section_lines(receiver, 1, 1) == [(1, n) for n in range(kept)] + [None] * (6 - kept)
    assert all(mask == 0xF for mask in masks(receiver)[12:])
    assert regions_in_place(receiver)
    assert check_pixels(receiver.top.output) == []
    assert receiver.registers.read(LOST_REGISTER) == 0x2

    old_rule = run_eco2(replace, ECO2_FAULT)
    assert old_rule.losses == [[], [], [], []]
    assert section_lines(old_rule, 1, 1) == shifted
    assert not regions_in_place(old_rule)


def test_single_lane_alterations_keep_section():
    replace = (
        (1, 1, 1, 90, 1, 0x4, "data"),          # FILL to clean data in blanking
        (1, 1, 2, 20, 1, 0x2, "fill"),          # data word to FILL
        (1, 1, 4, 30, 1, 0x1, "code_error"),    # data word with a code error
        (1, 1, 4, 85, 1, 0xE, "data"),          # clean data on three lanes in blanking
        (1, 1, 5, 85, 1, 0x1, "data"),          # clean data beside TRAIN in blanking
        (1, 1, 5, 85, 1, 0x2, "train"),
    )
    receiver = run_eco2(replace)
    assert receiver.losses == [[], [], [], []]
    assert all(mask == 0xF for mask in masks(receiver))
    assert regions_in_place(receiver)
    assert check_pixels(receiver.top.output) == []
    assert receiver.registers.errors[1] > 0


def test_train_on_three_lanes_in_blanking_keeps_section():
    receiver = run_eco2(((1, 1, 2, 90, 1, 0x8, "train"), (1, 1, 3, 90, 2, 0x7, "train")))
    assert receiver.losses == [[], [], [], []]
    assert regions_in_place(receiver)


def test_missed_marker_with_an_error_in_every_beat():
    # One lane in turn carries a code error in each data word of the missed
    # line, so no lane has four in a row and no beat is clean on all lanes.
    replace = LINE_MARKER_ERROR + tuple((1, 1, 2, 1 + word, 1, 1 << (word % 4), "code_error") for word in range(80))
    receiver = run_eco2(replace)
    assert reasons(receiver, 1) == ["unseen line start"]
    assert section_lines(receiver, 1, 1) == [(1, 0), (1, 1)] + [None] * 4
    assert regions_in_place(receiver)

    old_rule = run_eco2(replace, ECO2_FAULT)
    assert old_rule.losses == [[], [], [], []]
    assert not regions_in_place(old_rule)


class BeatBench:
    """One section, one word a lane each cycle, with every lane in word lock."""

    def __init__(self, state, faults=Faults()):
        self.section = Section(0, faults)
        self.section.state = state
        self.committed = (64, link.FOUR_BYTE, 0xE4E4E4E4)

    def beat(self, *words):
        if len(words) == 1:
            words = words * 4
        self.section.step_state([True] * 4)
        for lane, word in enumerate(words):
            self.section.push(lane, tuple(symbol if len(symbol) == 3 else (*symbol, False) for symbol in word))
        self.section.step_core(self.committed)

    def line(self, marker, data_words, fill=4):
        """A line; `marker` is one word for every lane or a word per lane."""
        self.beat(*(marker if len(marker) == 4 else (marker,)))
        for n in range(data_words):
            self.beat(((n, False), (0x80 | n, False)))
        for _ in range(fill):
            self.beat(link.FILL)


def test_legal_streams_keep_section():
    train, fill = link.TRAIN, link.FILL
    bench = BeatBench(WORD_LOCK)
    # lanes leave training at different times
    for _ in range(3):
        bench.beat(train, train, fill, fill)
    for _ in range(2):
        bench.beat(train, fill, fill, fill)
    for _ in range(3):
        bench.beat(fill)
    assert bench.section.state == DESKEW
    bench.line(link.LINE, 32, fill=12)
    assert bench.section.state == LOCKED
    for _ in range(3):
        bench.beat(train)
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == ACTIVE
    # longer and shorter than the committed width
    bench.line(link.LINE, 36, fill=11)
    bench.line(link.LINE, 28, fill=19)
    bench.line(link.LINE, 32, fill=15)
    assert (bench.section.state, bench.section.loss_reason) == (ACTIVE, None)


def test_cases_never_meet_unseen_line_start():
    for name in ("config", "config_frame", "workload", "ppm", "rotation"):
        receiver = run_case(name)
        assert not any(reason in UNSEEN_REASONS for losses in receiver.losses for _, reason in losses)


# ECO 3

MARKER_FAULT = Faults(no_marker_checks=True)
FIRST_RULE = Faults(first_marker_rule=True)
ECO3_RULE = Faults(eco3_marker_rule=True)
ECO4_RULE = Faults(eco4_marker_rule=True)
STRUCTURE_REASONS = UNSEEN_REASONS + ("marker without blanking", "k symbols after marker", "blanking after marker",
                                      "line after long gap", "frame inside frame")
LINE_ON_FILL = ((code.K28_0, True), (code.D21_5, False))
FILL_WITH_ERROR = ((code.K28_5, True, True), (code.D21_5, False, False))
CODE_ERROR_ON_FILL = ((0, False, True), (code.D21_5, False, False))
DATA_WORD = ((0x11, False), (0x22, False))


def active_bench(faults=Faults(), period=48):
    """A section just past a line in ACTIVE, entered at a FRAME marker after vertical blanking.

    Lines have 32 data words, and every gap inside a frame is period - 1.
    """
    bench = BeatBench(DESKEW, faults)
    fill = period - 33
    for _ in range(3):
        bench.line(link.LINE, 32, fill=fill)
    bench.line(link.LINE, 32, fill=fill + 3 * period)
    for marker in (link.FRAME, link.LINE):
        bench.line(marker, 32, fill=fill)
    assert bench.section.state == ACTIVE
    assert bench.section.gap == bench.section.last_gap == min(period - 1, bench.section.gap_limit)
    return bench


def made_inside_data(bench):
    bench.line(link.LINE, 20, fill=0)
    bench.beat(link.LINE)


def cut_by_next_marker(bench):
    bench.line(link.LINE, 32, fill=0)
    bench.beat(link.LINE)


def made_inside_blanking(bench):
    bench.line(link.LINE, 32, fill=6)
    bench.beat(LINE_ON_FILL)
    bench.beat(link.FILL)


def fill_and_train_after_marker(bench):
    bench.beat(link.LINE)
    bench.beat(link.FILL, link.TRAIN, link.FILL, link.FILL)


def made_with_disparity_errors(bench):
    # The made marker leaves the receiver's running disparity apart from the
    # transmitter's, so the next K28.5 arrives with an error on every lane.
    bench.line(link.LINE, 32, fill=6)
    bench.beat(LINE_ON_FILL)
    bench.beat(FILL_WITH_ERROR)


def k_symbols_on_two_lanes(bench):
    bench.beat(link.LINE)
    bench.beat(link.FILL, FILL_WITH_ERROR, DATA_WORD, DATA_WORD)


def frame_after_frame(bench):
    # The second gap is twice the first, which the first version of the rule passes.
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15 + 9 * 48)
    bench.beat(link.FRAME)


def frame_arriving_as_line(bench):
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.beat(link.LINE)


def line_arriving_as_frame(bench):
    bench.beat(link.FRAME)


def line_arriving_as_frame_on_one_lane(bench):
    bench.beat(link.LINE, link.LINE, link.FRAME, link.LINE)


@pytest.mark.parametrize("fault, reason, first_reason", [
    (made_inside_data, "marker without blanking", "marker without blanking"),
    (cut_by_next_marker, "marker without blanking", "marker without blanking"),
    (made_inside_blanking, "k symbols after marker", "blanking after marker"),
    (fill_and_train_after_marker, "k symbols after marker", "blanking after marker"),
    (made_with_disparity_errors, "k symbols after marker", None),
    (frame_arriving_as_line, "line after long gap", "line after long gap"),
    (line_arriving_as_frame, "frame inside frame", "frame inside frame"),
    (line_arriving_as_frame_on_one_lane, "frame inside frame", "frame inside frame"),
    (frame_after_frame, "frame inside frame", None),
])
def test_line_structure_checks(fault, reason, first_reason):
    bench = active_bench()
    fault(bench)
    assert (bench.section.state, bench.section.loss_reason) == (LOST, reason)

    old_rule = active_bench(MARKER_FAULT)
    fault(old_rule)
    assert old_rule.section.state == ACTIVE

    first = active_bench(FIRST_RULE)
    fault(first)
    assert (first.section.state, first.section.loss_reason) == ((LOST, first_reason) if first_reason else (ACTIVE, None))

    for faults in (ECO3_RULE, ECO4_RULE):
        older = active_bench(faults)
        fault(older)
        assert (older.section.state, older.section.loss_reason) == (LOST, reason)


@pytest.mark.parametrize("faults, reason", [(Faults(), None), (ECO3_RULE, "k symbols after marker")])
def test_k_symbols_on_two_lanes_after_marker(faults, reason):
    bench = active_bench(faults)
    k_symbols_on_two_lanes(bench)
    assert bench.section.loss_reason == reason


def test_k_symbols_on_three_lanes_after_marker_keep_section():
    bench = active_bench()
    bench.beat(link.LINE)
    bench.beat(link.FILL, FILL_WITH_ERROR, DATA_WORD, link.TRAIN)
    for n in range(31):
        bench.beat(((n, False), (0x80 | n, False)))
    for _ in range(15):
        bench.beat(link.FILL)
    bench.line(link.LINE, 32, fill=15)
    assert (bench.section.state, bench.section.loss_reason) == (ACTIVE, None)


@pytest.mark.parametrize("faults, reason", [(Faults(), "k symbols after marker"), (ECO4_RULE, None)])
def test_marker_after_a_line_without_data(faults, reason):
    # The only beat between the two markers has data on one lane.
    bench = active_bench(faults)
    bench.beat(link.LINE)
    bench.beat(link.FILL, FILL_WITH_ERROR, DATA_WORD, link.TRAIN)
    bench.line(link.LINE, 32, fill=15)
    assert bench.section.loss_reason == reason


@pytest.mark.parametrize("faults, reason", [(Faults(), "k symbols after marker"), (ECO4_RULE, None)])
def test_fill_after_data_on_one_lane(faults, reason):
    bench = active_bench(faults)
    bench.beat(link.LINE)
    for _ in range(6):
        bench.beat(DATA_WORD, link.FILL, link.FILL, link.FILL)
    bench.beat(link.FILL)
    assert bench.section.loss_reason == reason


def test_data_on_two_lanes_sets_line_data():
    bench = active_bench()
    bench.beat(link.LINE)
    bench.beat(CODE_ERROR_ON_FILL, DATA_WORD, link.FILL, link.FILL)
    assert bench.section.line_data
    for _ in range(15):
        bench.beat(link.FILL)
    bench.line(link.LINE, 32, fill=15)
    assert (bench.section.state, bench.section.loss_reason) == (ACTIVE, None)


def test_line_data_follows_every_state():
    bench = BeatBench(DESKEW)
    bench.line(link.LINE, 32, fill=15)
    assert bench.section.state == LOCKED and bench.section.line_data
    bench.beat(link.LINE)
    assert not bench.section.line_data
    bench.beat(link.FILL)
    assert (bench.section.state, bench.section.loss_reason) == (LOCKED, None)


def test_one_k_symbol_after_marker_keeps_section():
    bench = active_bench()
    bench.beat(link.LINE)
    bench.beat(FILL_WITH_ERROR, DATA_WORD, DATA_WORD, CODE_ERROR_ON_FILL)
    for n in range(31):
        bench.beat(((n, False), (0x80 | n, False)))
    for _ in range(15):
        bench.beat(link.FILL)
    bench.line(link.LINE, 32, fill=15)
    assert (bench.section.state, bench.section.loss_reason) == (ACTIVE, None)


@pytest.mark.parametrize("faults, lost", [(Faults(), False), (FIRST_RULE, True)])
def test_long_period_after_frame_start(faults, lost):
    # From a line period of 48 to one of 400 at a frame start: the first LINE
    # after FRAME has a gap of more than twice the FRAME marker's.
    bench = active_bench(faults)
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=367)
    assert bench.section.gap == 399 > 2 * bench.section.last_gap
    for _ in range(3):
        bench.line(link.LINE, 32, fill=367)
    assert bench.section.loss_reason == ("line after long gap" if lost else None)


@pytest.mark.parametrize("marker, fill, lost", [
    (link.LINE, 61, False),
    (link.LINE, 62, True),
    (link.FRAME, 61, True),
    (link.FRAME, 62, False),
])
def test_gap_against_twice_the_last_gap(marker, fill, lost):
    bench = active_bench()
    bench.line(link.LINE, 32, fill=fill)
    bench.beat(marker)
    assert bench.section.last_gap == 32 + fill
    assert (bench.section.state == LOST) == lost


@pytest.mark.parametrize("faults, reason", [(Faults(), "line after long gap"), (ECO3_RULE, None)])
def test_frame_as_line_at_long_period(faults, reason):
    # At a line period of 2,100 beats twice the last gap exceeds the 12-bit
    # count, which saturates at 4,095 over vertical blanking.
    bench = active_bench(faults, period=2100)
    bench.line(link.LINE, 32, fill=2067 + 3 * 2100)
    assert bench.section.gap == min(2099 + 3 * 2100, bench.section.gap_limit)
    bench.beat(link.LINE)
    assert bench.section.loss_reason == reason


@pytest.mark.parametrize("marker, reason", [(link.FRAME, None), (link.LINE, "line after long gap")])
def test_saturated_gap(marker, reason):
    # Vertical blanking longer than the 16-bit count passes a FRAME marker,
    # and never a LINE marker after a LINE beat.
    bench = active_bench()
    bench.line(link.LINE, 32, fill=GAP_LIMIT)
    assert bench.section.gap == GAP_LIMIT
    bench.beat(marker)
    assert bench.section.last_gap == GAP_LIMIT
    assert bench.section.loss_reason == reason


def test_gap_limits():
    assert (Section(0, Faults()).gap_limit, GAP_LIMIT) == (GAP_LIMIT, 2 ** 16 - 1)
    assert 2 * (MAX_LINE_PERIOD - 1) < GAP_LIMIT
    for faults in (ECO3_RULE, FIRST_RULE):
        assert Section(0, faults).gap_limit == ECO3_GAP_LIMIT == 2 ** 12 - 1


def test_marker_checks_wait_for_active():
    bench = BeatBench(DESKEW)
    bench.line(link.LINE, 32, fill=0)
    bench.line(link.LINE, 20, fill=0)
    bench.beat(link.LINE)
    bench.beat(link.FILL)
    bench.line(link.LINE, 32, fill=15)
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    assert (bench.section.state, bench.section.loss_reason) == (LOCKED, None)
    bench.beat(link.FRAME)
    assert bench.section.state == ACTIVE


def locked_bench(faults=Faults()):
    """A section aligned on a line with 32 data words and a period of 48."""
    bench = BeatBench(DESKEW, faults)
    bench.line(link.LINE, 32, fill=15)
    assert bench.section.state == LOCKED
    return bench


@pytest.mark.parametrize("faults, started", [(Faults(), False), (FIRST_RULE, True), (MARKER_FAULT, True)])
def test_locked_frame_start_after_alignment_marker(faults, started):
    # A FRAME beat right after the alignment marker can follow a gap counted
    # from before the search, so it never starts a frame.
    bench = locked_bench(faults)
    bench.line(link.FRAME, 32, fill=15 + 3 * 48)
    assert (bench.section.state == ACTIVE) == started
    bench.line(link.LINE, 32, fill=15)
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == ACTIVE
    assert bench.section.line.frame


@pytest.mark.parametrize("faults, started", [(Faults(), False), (FIRST_RULE, True)])
def test_locked_false_frame_start_on_one_lane(faults, started):
    bench = locked_bench(faults)
    bench.line(link.LINE, 32, fill=15)
    bench.line(link.LINE, 32, fill=15)
    bench.line((link.LINE, link.FRAME, link.LINE, link.LINE), 32, fill=15)
    assert (bench.section.state == ACTIVE) == started
    if started:
        return
    assert bench.section.latched is None and bench.section.line is None
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == ACTIVE


def test_locked_false_frame_start_on_last_line():
    # The refused FRAME beat is still the last marker beat, so the frame start
    # after vertical blanking comes right after a FRAME beat, and the section
    # joins the frame after it.
    bench = locked_bench()
    bench.line(link.LINE, 32, fill=15)
    bench.line((link.LINE, link.FRAME, link.LINE, link.LINE), 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == LOCKED
    bench.line(link.LINE, 32, fill=15)
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == ACTIVE


def test_locked_frame_start_without_blanking():
    bench = locked_bench()
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line(link.LINE, 20, fill=0)
    bench.beat(link.FRAME)
    assert bench.section.state == LOCKED


def test_alignment_flag_cleared_by_loss():
    bench = locked_bench()
    bench.line(link.LINE, 32, fill=15)
    assert bench.section.since_alignment
    bench.section.lose("lane reset")
    bench.section.state = DESKEW
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    assert bench.section.state == LOCKED and not bench.section.since_alignment
    bench.line(link.FRAME, 32, fill=15)
    assert bench.section.state == LOCKED


def test_legal_blanking_keeps_section():
    bench = active_bench()
    # FILL words with an error on one lane in turn, the last before a marker included
    bench.line(link.LINE, 32, fill=0)
    for n in range(15):
        words = [link.FILL] * 4
        words[n % 4] = FILL_WITH_ERROR
        bench.beat(*words)
    bench.line(link.LINE, 32, fill=15)
    # vertical blanking longer than the gap count, then FRAME on one to three lanes
    bench.line(link.LINE, 32, fill=GAP_LIMIT + 200)
    bench.line((link.FRAME, link.LINE, link.LINE, link.LINE), 32, fill=15)
    assert bench.section.line.frame
    bench.line(link.LINE, 32, fill=15 + 3 * 48)
    bench.line((link.FRAME, link.FRAME, link.FRAME, link.LINE), 32, fill=15)
    bench.line(link.LINE, 32, fill=15)
    assert (bench.section.state, bench.section.loss_reason) == (ACTIVE, None)


def frames_by_flag(receiver):
    """Output lines as records, split where pix_frame is set."""
    frames = []
    for record in summary(receiver.top.output):
        if record[0] or not frames:
            frames.append([])
        frames[-1].append(record[2])
    return frames


def sources_in_place(receiver, lines):
    """No output frame holds more lines than sent, and every region is blank or holds its own line."""
    for regions in frames_by_flag(receiver):
        tags = {region[0] for line in regions for region in line if region is not None}
        if len(regions) > lines or len(tags) > 1:
            return False
        if any(region is not None and region[1] != number
               for number, line in enumerate(regions) for region in line):
            return False
    return True


@lru_cache(maxsize=None)
def run_eco3(shape, replace, faults=None):
    """Four frames with default lane maps; shape is (mode, width, period, lines, blank, offsets)."""
    mode, width, period, lines, blank, offsets = shape
    frame = {"lines": lines, "period": period, "width": width, "offsets": list(offsets), "blank": blank}
    setup = ([[CTRL, 0xF1]] if mode == link.THREE_BYTE else []) + [[WIDTH, width]]
    words = (2 + link.LEAD_BLANK + 4 * (lines + blank)) * period
    cycles = words * 4 // 3 if mode == link.THREE_BYTE else words
    scenario = Scenario({"name": "eco3", "mode": mode, "cycles": cycles + 300, "seed": 7, "phases": 4,
                         "setup": setup, "frames": [frame] * 4,
                         "replace": [list(entry) for entry in (replace if isinstance(replace[0], tuple) else (replace,))]})
    return scenario.run(faults=faults)


MADE_FOUR_BYTE = (link.FOUR_BYTE, 64, 66, 6, 3, (0, 5, 2, 7))
MADE_THREE_BYTE = (link.THREE_BYTE, 88, 76, 6, 3, (0, 5, 2, 7))
FRAME_AS_LINE = (link.FOUR_BYTE, 112, 96, 5, 4, (0, 5, 2, 7))
FRAME_AS_LINE_NARROW = (link.FOUR_BYTE, 72, 64, 5, 4, (24, 0, 20, 28))


@pytest.mark.parametrize("shape, replace, reason", [
    (MADE_FOUR_BYTE, (1, 1, 3, 32, 1, 0xF, "k28_0"), "marker without blanking"),
    (MADE_THREE_BYTE, (3, 1, 3, 33, 1, 0xF, "k28_0"), "marker without blanking"),
    (FRAME_AS_LINE, (0, 2, 0, 0, 1, 0xF, "k28_0"), "line after long gap"),
    (FRAME_AS_LINE_NARROW, (1, 2, 0, 0, 1, 0xF, "k28_0"), "line after long gap"),
])
def test_made_or_changed_marker_loses_section(shape, replace, reason):
    section, lines = replace[0], shape[3]
    receiver = run_eco3(shape, replace)
    assert [reasons(receiver, s) for s in range(4)] == [[reason] if s == section else [] for s in range(4)]
    assert receiver.registers.read(LOST_REGISTER) == 1 << section
    assert sources_in_place(receiver, lines)
    assert check_pixels(receiver.top.output) == []
    assert all(line[section] is not None for line in frames_by_flag(receiver)[-1])

    old_rule = run_eco3(shape, replace, MARKER_FAULT)
    assert old_rule.losses == [[], [], [], []]
    assert not sources_in_place(old_rule, lines)


def test_made_marker_shifts_lines_before_eco3():
    frame = frames_by_flag(run_eco3(MADE_FOUR_BYTE, (1, 1, 3, 32, 1, 0xF, "k28_0"), MARKER_FAULT))[1]
    assert len(frame) == 7
    assert (frame[4][1], frame[5][1]) == (None, (1, 4))


# A LINE made in blanking by flipping bits f, g and h of a FILL word's K28.5
# on every lane, 42 beats after line 1's marker. The first version of the
# rule misses it: the next beat's K28.5 has a disparity error on every lane,
# and the gaps around it stay below twice the last gap.
MADE_IN_BLANKING = (link.FOUR_BYTE, 64, 100, 5, 3, (0, 5, 2, 7))
FLIPPED_FILL = (2, 1, 1, 42, 1, 0xF, "flip_fgh")


def fill_with_replacement(kind):
    """The words received from FILL with one word replaced, from the replaced one on."""
    transmitter = link.LaneTransmitter()
    receiver = LaneReceiver()
    receiver.locked = True
    received = []
    for word in (link.FILL, link.replace_word(link.FILL, kind), link.FILL, link.FILL, link.FILL):
        received.append(receiver.capture(transmitter.capture(word) or 0))
    # one word in the transmitter and one in the receiver's window
    return received[3:]


def test_flipped_fill_arrives_as_line():
    received = fill_with_replacement("flip_fgh")
    assert [symbols[0] for symbols in received] == [(code.K28_0, True, False), (code.K28_5, True, True)]


@pytest.mark.parametrize("faults, reason", [(Faults(), "k symbols after marker"), (FIRST_RULE, None),
                                            (MARKER_FAULT, None)])
def test_marker_made_in_blanking(faults, reason):
    receiver = run_eco3(MADE_IN_BLANKING, FLIPPED_FILL, faults)
    if reason:
        assert [reasons(receiver, s) for s in range(4)] == [[], [], [reason], []]
        assert receiver.registers.read(LOST_REGISTER) == 0x4
        assert sources_in_place(receiver, 5)
        assert check_pixels(receiver.top.output) == []
        assert all(line[2] is not None for line in frames_by_flag(receiver)[2])
        return
    assert receiver.losses == [[], [], [], []]
    assert not sources_in_place(receiver, 5)


@pytest.mark.parametrize("faults, refused", [(Faults(), 0), (FIRST_RULE, 1)])
def test_locked_section_ignores_frame_on_one_lane(faults, refused):
    # Section 1 is lost at a marker made in line 1's last data word, aligns on
    # line 2, and line 4's marker arrives as FRAME on one lane.
    replace = ((1, 1, 1, 32, 1, 0xF, "k28_0"), (1, 1, 4, 0, 1, 0x2, "k28_2"))
    receiver = run_eco3(MADE_FOUR_BYTE, replace, faults)
    assert reasons(receiver, 1) == ["marker without blanking"]
    decisions = [what for cycle, who, what, margin in receiver.top.decisions if who == 1]
    assert decisions.count("refused") == refused
    assert sources_in_place(receiver, 6)
    assert all(line[1] is not None for line in frames_by_flag(receiver)[2])


@pytest.mark.parametrize("faults, lost", [(Faults(), False), (FIRST_RULE, True)])
def test_line_period_raised_at_frame_start(faults, lost):
    short = {"lines": 4, "period": 48, "width": 64, "offsets": [0, 5, 2, 7]}
    long = {"lines": 3, "period": 400, "width": 128, "offsets": [0, 5, 2, 7]}
    events = [{"kind": "config", "at": {"frame": 1, "line": 0, "word": 20}, "address": WIDTH, "data": 128}]
    scenario = Scenario({"name": "period", "cycles": 4000, "seed": 9, "phases": 4, "setup": [[WIDTH, 64]],
                         "frames": [short, short, long], "events": events})
    receiver = scenario.run(faults=faults)
    if lost:
        assert all(reasons(receiver, s) == ["line after long gap"] for s in range(4))
        return
    assert receiver.losses == [[], [], [], []]
    assert masks(receiver) == [0xF] * 11
    assert [line.width for line in receiver.top.output[8:]] == [128] * 3
    assert check_pixels(receiver.top.output) == []


def test_cases_keep_line_structure():
    for name in ("config_frame", "workload", "ppm", "rotation", "skew", "three_byte", "rejoin"):
        receiver = run_case(name)
        assert not any(reason in STRUCTURE_REASONS for losses in receiver.losses for _, reason in losses)


# ECO 4

@lru_cache(maxsize=None)
def run_eco4(frames, errors=(), replace=(), faults=None):
    """Three-byte mode, section 1 reaching the block 36 to 56 words ahead of the others.

    Each frame is (width, period, lines); WIDTH follows the first frame only.
    """
    offsets = [34, 0, 40, 52]
    entries = [{"lines": lines, "period": period, "width": width, "offsets": offsets}
               for width, period, lines in frames]
    words = sum((lines + 3) * period for width, period, lines in frames) + (2 + link.LEAD_BLANK) * frames[0][1]
    scenario = Scenario({"name": "eco4", "mode": link.THREE_BYTE, "cycles": words * 4 // 3 + 400, "seed": 14,
                         "phases": 4, "setup": [[CTRL, 0xF1], [WIDTH, frames[0][0]]], "frames": entries,
                         "errors": [list(entry) for entry in errors],
                         "replace": [list(entry) for entry in replace]})
    return scenario.run(faults=faults)


def assert_error_pixels_of_section_3(receiver, line, pixels):
    """No section is lost, and only these pixels of section 3's region in an output line are errors."""
    assert receiver.losses == [[], [], [], []]
    assert masks(receiver) == [0xF] * 15
    assert receiver.registers.errors == [0, 0, 0, len(pixels)]
    zeros = [n for n, (value, err, pad) in enumerate(receiver.top.output[line].regions[3].pixels) if err]
    assert zeros == pixels
    assert check_pixels(receiver.top.output) == []


# The first data word after section 3's line 4 marker carries K28.4 on
# logical lane 1 and K28.1 on lane 3, both valid codes without a symbol error.
K_AFTER_MARKER_FRAMES = ((112, 93, 5),) * 3
K_AFTER_MARKER = ((3, 1, 4, 1, 0, 0, code.K28_4), (3, 1, 4, 3, 0, 0, code.K28_1))


@pytest.mark.parametrize("faults, lost", [(Faults(), False), (ECO3_RULE, True)])
def test_k_symbols_on_two_lanes_in_first_data_word(faults, lost):
    receiver = run_eco4(K_AFTER_MARKER_FRAMES, errors=K_AFTER_MARKER, faults=faults)
    if lost:
        assert [reasons(receiver, s) for s in range(4)] == [[], [], [], ["k symbols after marker"]]
        return
    assert_error_pixels_of_section_3(receiver, 9, [1, 3])


# Frame 1 runs at H = 2,851 with three lines, and section 1's FRAME marker of
# frame 2 arrives as LINE on all four lanes: a gap of 4H - 1 after a last gap
# of H - 1, which the 12-bit count saturates at 4,095.
LONG_PERIOD_FRAMES = ((120, 76, 3), (120, 2851, 3), (120, 76, 3), (120, 76, 3))
FRAME_AS_LINE_LONG = ((1, 2, 0, 0, 1, 0xF, "k28_0"),)


@pytest.mark.parametrize("faults, lost", [(Faults(), True), (ECO3_RULE, False)])
def test_frame_as_line_after_long_line_period(faults, lost):
    receiver = run_eco4(LONG_PERIOD_FRAMES, replace=FRAME_AS_LINE_LONG, faults=faults)
    frames = frames_by_flag(receiver)
    if not lost:
        assert receiver.losses == [[], [], [], []]
        assert not sources_in_place(receiver, 3)
        assert frames[1][3] == (None, (2, 0), None, None)
        return
    assert [reasons(receiver, s) for s in range(4)] == [[], ["line after long gap"], [], []]
    assert receiver.registers.read(LOST_REGISTER) == 0x2
    assert sources_in_place(receiver, 3)
    assert [len(frame) for frame in frames] == [3] * 4
    assert [line[1] for line in frames[2]] == [None] * 3
    assert all(None not in line for line in frames[3])
    assert check_pixels(receiver.top.output) == []


# A LINE made in blanking on all four lanes, 42 beats after section 2's
# line 1 marker, followed by a FILL word with a code error on one lane. The
# error clears one lane's K flag, so the K check of ECO 4 passes the beat,
# the gaps stay within the factor of two, and the frame gets an extra line.
MADE_BESIDE_CODE_ERROR = ((2, 1, 1, 42, 1, 0xF, "k28_0"), (2, 1, 1, 43, 1, 0x1, "code_error"))


@pytest.mark.parametrize("faults, lost", [(Faults(), True), (ECO3_RULE, True), (ECO4_RULE, False)])
def test_made_marker_in_blanking_beside_a_code_error(faults, lost):
    receiver = run_eco3(MADE_IN_BLANKING, MADE_BESIDE_CODE_ERROR, faults)
    if not lost:
        assert receiver.losses == [[], [], [], []]
        assert not sources_in_place(receiver, 5)
        return
    assert [reasons(receiver, s) for s in range(4)] == [[], [], ["k symbols after marker"], []]
    assert sources_in_place(receiver, 5)
    assert check_pixels(receiver.top.output) == []


# ECO 5

@lru_cache(maxsize=None)
def run_eco5(mode, replace, faults=None):
    """Three frames with default lane maps, words replaced in frame 0.

    Four-byte mode runs W = 176 at H = 163 with five lines and four periods of
    vertical blanking, three-byte mode W = 112 at H = 130 with six lines and
    three periods.
    """
    if mode == link.FOUR_BYTE:
        frame = {"lines": 5, "period": 163, "width": 176, "blank": 4, "offsets": [0, 5, 2, 7]}
        setup, seed = [[WIDTH, 176]], 17
    else:
        frame = {"lines": 6, "period": 130, "width": 112, "blank": 3, "offsets": [0, 7, 3, 12]}
        setup, seed = [[CTRL, 0xF1], [WIDTH, 112]], 18
    words = (2 + link.LEAD_BLANK + 3 * (frame["lines"] + frame["blank"])) * frame["period"] + 300
    cycles = words * 4 // 3 if mode == link.THREE_BYTE else words
    scenario = Scenario({"name": "eco5", "mode": mode, "cycles": cycles, "seed": seed, "phases": 4,
                         "setup": setup, "frames": [frame] * 3, "replace": [list(entry) for entry in replace]})
    return scenario.run(faults=faults)


def made_line(section, line, word, kind):
    """A LINE made on all four lanes at a word of a line's FILL, and symbol 0 of the next word replaced on lane 0."""
    return ((section, 0, line, word, 1, 0xF, "k28_0"), (section, 0, line, word + 1, 1, 0x1, kind))


ONE_LANE_KINDS = ("code_error", "data_symbol")


def test_data_symbol_replaces_symbol_zero_alone():
    assert fill_with_replacement("data_symbol") == [((0x5A, False, False), (code.D21_5, False, False)),
                                                    ((code.K28_5, True, False), (code.D21_5, False, False))]


@pytest.mark.parametrize("kind", ONE_LANE_KINDS)
@pytest.mark.parametrize("faults, lost", [(Faults(), True), (ECO4_RULE, False)])
def test_made_line_in_the_last_line(kind, faults, lost):
    # Word 96 of section 0's line 4, the frame's last, is FILL.
    receiver = run_eco5(link.FOUR_BYTE, made_line(0, 4, 96, kind), faults)
    frames = frames_by_flag(receiver)
    if not lost:
        assert receiver.losses == [[], [], [], []]
        assert [len(frame) for frame in frames] == [6, 5, 5]
        made = receiver.top.output[5].regions
        assert made[1:] == [None] * 3
        assert all(err for value, err, pad in made[0].pixels)
        return
    assert [reasons(receiver, s) for s in range(4)] == [["k symbols after marker"], [], [], []]
    assert receiver.registers.read(LOST_REGISTER) == 0x1
    assert [len(frame) for frame in frames] == [5, 5, 5]
    assert sources_in_place(receiver, 5)
    assert [line[0] for line in frames[1]] == [None] * 5
    assert all(None not in line for line in frames[0] + frames[2])
    assert check_pixels(receiver.top.output) == []


@pytest.mark.parametrize("kind", ONE_LANE_KINDS)
@pytest.mark.parametrize("faults, lost", [(Faults(), True), (ECO4_RULE, False)])
def test_made_line_inside_a_frame(kind, faults, lost):
    # Word 89 of section 3's line 3 is FILL. ECO 4 writes the made line as
    # line 4 and loses the section at its line 5 marker, 129 beats after a
    # gap of 40.
    receiver = run_eco5(link.THREE_BYTE, made_line(3, 3, 89, kind), faults)
    frames = frames_by_flag(receiver)
    assert [len(frame) for frame in frames] == [6, 6, 6]
    if not lost:
        assert reasons(receiver, 3) == ["line after long gap"]
        made = receiver.top.output[4].regions[3]
        assert all(err or pad for value, err, pad in made.pixels)
        assert frames[0][5][3] == (0, 4)
        assert not sources_in_place(receiver, 6)
        return
    assert [reasons(receiver, s) for s in range(4)] == [[], [], [], ["k symbols after marker"]]
    assert receiver.registers.read(LOST_REGISTER) == 0x8
    assert [line.regions[3] for line in receiver.top.output[4:6]] == [None, None]
    assert sources_in_place(receiver, 6)
    assert all(None not in line for line in frames[1] + frames[2])
    assert check_pixels(receiver.top.output) == []


# The first data word after section 3's line 2 marker has K symbols on the
# given logical lanes, and the second has K28.3, K28.6, K23.7 and K27.7 on
# all four. Data on lanes 0 and 2 alone counts as the line's data and keeps
# the section. Data on lane 0 alone does not, and the second word loses it.
FIRST_WORD_K = {1: code.K28_4, 2: code.K28_4, 3: code.K28_1}
ALL_LANES_K = (0x7C, 0xDC, 0xF7, 0xFB)


@pytest.mark.parametrize("k_lanes, lost", [((1, 3), False), ((1, 2, 3), True)])
def test_k_symbols_on_every_lane_after_data_on_two_lanes(k_lanes, lost):
    errors = tuple((3, 1, 2, lane, 0, 0, FIRST_WORD_K[lane]) for lane in k_lanes) \
        + tuple((3, 1, 2, lane, 1, 0, k_byte) for lane, k_byte in enumerate(ALL_LANES_K))
    receiver = run_eco4(K_AFTER_MARKER_FRAMES, errors=errors)
    if lost:
        assert [reasons(receiver, s) for s in range(4)] == [[], [], [], ["k symbols after marker"]]
        return
    assert_error_pixels_of_section_3(receiver, 7, [0, 1, 2, 3])


# OTHER BEHAVIOUR

def test_errored_pixels_read_zero_and_are_counted():
    receiver = run_case("config")
    assert receiver.registers.errors == [2, 3, 0, 2]
    assert check_pixels(receiver.top.output) == []


def test_cut_lines_lose_their_sections():
    # A line cut short by its next marker breaks the line period rule, and
    # since ECO 3 the marker loses the section. It rejoins at a later frame.
    receiver = run_case("config")
    assert [reasons(receiver, s) for s in range(4)] == [["marker without blanking"]] * 3 + [[]]
    assert receiver.lock_falls == [1, 1, 1, 0]
    assert not any(pad for line in receiver.top.output for region in line.regions if region is not None
                   for _, _, pad in region.pixels)
    assert masks(receiver)[-4:] == [0xF] * 4
    assert all(section.state == ACTIVE for section in receiver.sections)


def test_cut_line_ending_in_fill_is_padded():
    # Two FILL words before the early marker satisfy every line structure
    # check, so section 0 is kept. They are packed as error pixels, and the
    # packer pads the last pixel of each lane.
    scenario = load_case("config")
    scenario.data["cuts"][0] = [0, 1, 1, 60, 2]
    receiver = Scenario(scenario.data).run()
    assert reasons(receiver, 0) == []
    cut = [line.regions[0] for line in receiver.top.output if line.regions[0] is not None
           and any(pad for _, _, pad in line.regions[0].pixels)]
    assert len(cut) == 1
    flags = [(err, pad) for _, err, pad in cut[0].pixels]
    assert flags[120:] == [(True, False)] * 4 + [(False, True)] * 4
    assert all(value == 0 for value, _, pad in cut[0].pixels if pad)
    assert check_pixels(receiver.top.output) == []


def test_disabled_section_never_joins():
    frames = lines_by_frame(run_case("config"))
    assert all(record[2][2] is None for frame in (4, 5) for record in frames[frame])
    assert all(record[2][2] is not None for record in frames[6])


def test_lost_bits_of_the_cases():
    assert run_case("all_lost").registers.read(LOST_REGISTER) == 0xF
    assert run_case("rejoin").registers.read(LOST_REGISTER) == 0x8
    assert run_case("config").registers.read(LOST_REGISTER) == 0x7


def test_workload_keeps_every_section():
    receiver = run_case("workload")
    assert masks(receiver) == [0xF] * 18
    assert check_pixels(receiver.top.output) == []
    for line in receiver.top.output:
        cycles = [cycle for cycle, pixels in line.beats]
        assert cycles[-1] - cycles[0] + 1 == len(cycles) == 320
    assert all(section.state == ACTIVE for section in receiver.sections)


# LINE SLOTS

class SlotBench:
    """The top alone, fed whole lines by sections whose state the test sets."""

    def __init__(self, faults=Faults()):
        registers = Registers()
        registers.write(WIDTH, 64)
        registers.commit()
        self.top = Top(registers, faults)
        self.sections = [Section(s, faults) for s in range(4)]
        self.cycle = 0

    def set(self, section, state):
        self.sections[section].state = state

    def offer(self, section, line, frame=False):
        packed = PackedLine(frame=frame, width=64, mode=link.FOUR_BYTE, complete=True)
        for index in range(32):
            pixels = [(link.source_pixel(0, line, section, 2 * index + n), False, False) for n in (0, 1)]
            packed.pixels.extend(pixels)
            self.sections[section].pairs.append(Pair(packed, index, pixels))

    def run_to(self, cycle):
        while self.cycle < cycle:
            self.top.step(self.cycle, self.sections)
            self.cycle += 1

    def read(self):
        return [(line.index, sum(1 << s for s in range(4) if line.regions[s] is not None))
                for line in self.top.output]

    def first_beat(self, index):
        return next(line.beats[0][0] for line in self.top.output if line.index == index)

    def decided(self, section):
        return [(cycle, what) for cycle, who, what, margin in self.top.decisions if who == section]


def test_locked_after_line_f_cannot_join_f():
    bench = SlotBench()
    bench.set(0, ACTIVE)
    bench.set(1, DESKEW)
    bench.offer(0, 0, frame=True)
    bench.run_to(10)
    bench.set(1, ACTIVE)
    bench.offer(1, 0, frame=True)
    bench.run_to(48)
    bench.offer(0, 1)
    bench.run_to(96)
    bench.offer(0, 2)
    bench.run_to(200)
    assert bench.decided(1) == [(10, "refused")]
    assert bench.read() == [(0, 0x1), (1, 0x1), (2, 0x1)]
    assert bench.first_beat(0) < 48
    assert check_pixels(bench.top.output) == []


def test_lost_candidate_blanked_at_once():
    bench = SlotBench()
    bench.set(0, ACTIVE)
    bench.set(1, LOCKED)
    bench.offer(0, 0, frame=True)
    bench.run_to(1)
    assert bench.top.lines[0].status[1] == PENDING
    bench.run_to(10)
    bench.set(1, LOST)
    bench.run_to(20)
    bench.set(1, ACTIVE)
    bench.offer(1, 0, frame=True)
    bench.run_to(48)
    bench.offer(0, 1)
    bench.run_to(96)
    bench.offer(0, 2)
    bench.run_to(200)
    assert bench.decided(1) == [(10, "blank lost"), (20, "refused")]
    assert bench.first_beat(0) < 48
    assert bench.read() == [(0, 0x1), (1, 0x1), (2, 0x1)]
    assert check_pixels(bench.top.output) == []


def test_late_rule_blanks_unstarted_line():
    bench = SlotBench()
    bench.set(0, ACTIVE)
    bench.set(1, ACTIVE)
    bench.offer(0, 0, frame=True)
    bench.run_to(5)
    bench.offer(1, 0, frame=True)
    for line in (1, 2, 3):
        bench.run_to(48 * line)
        bench.offer(0, line)
    bench.run_to(300)
    assert bench.decided(1) == [(5, "join 0"), (144, "blank late at 3")]
    assert bench.read() == [(0, 0x3), (1, 0x1), (2, 0x1), (3, 0x1)]
    assert bench.first_beat(1) >= 144
    assert check_pixels(bench.top.output) == []


def test_candidates_pending_in_two_lines():
    bench = SlotBench()
    bench.set(0, ACTIVE)
    bench.set(1, LOCKED)
    for line in (0, 1, 2):
        bench.run_to(48 * line)
        bench.offer(0, line, frame=line == 0)
    bench.run_to(97)
    assert [bench.top.lines[index].status[1] for index in (1, 2)] == [NONE, NONE]
    bench.run_to(250)
    assert bench.first_beat(0) >= 96
    assert bench.read() == [(0, 0x1), (1, 0x1), (2, 0x1)]


# V3
@pytest.mark.parametrize("faults", [Faults(), Faults(blank_current_only=True)])
def test_frame_open_blanks_older_line(faults):
    bench = SlotBench(faults)
    bench.set(0, ACTIVE)
    bench.set(1, ACTIVE)
    bench.offer(0, 0, frame=True)
    bench.run_to(5)
    bench.offer(1, 0, frame=True)
    bench.run_to(48)
    bench.offer(0, 1)
    bench.run_to(53)
    bench.offer(1, 1)
    bench.run_to(96)
    bench.offer(0, 2)
    bench.run_to(250)
    bench.offer(0, 0, frame=True)
    bench.run_to(260)
    bench.offer(1, 0, frame=True)
    bench.run_to(500)
    if faults.blank_current_only:
        assert bench.read() == [(0, 0x3), (1, 0x3)]
        return
    assert bench.decided(1)[1:] == [(250, "blank behind at frame open"), (260, "join 3")]
    assert bench.read() == [(0, 0x3), (1, 0x3), (2, 0x1), (3, 0x3)]
    assert check_pixels(bench.top.output) == []


def test_lost_only_from_enabled_lock():
    bench = SlotBench()
    registers = bench.top.registers
    registers.write(CTRL, 0x00B0)
    registers.commit()
    for section, state in enumerate((ACTIVE, LOCKED, ACTIVE, DESKEW)):
        bench.set(section, state)
    bench.run_to(5)
    for section in range(4):
        bench.set(section, LOST)
    bench.run_to(10)
    assert registers.read(LOST_REGISTER) == 0x3

    # the bits stay set through training and the rejoin
    for section in range(4):
        bench.set(section, TRAINING)
    bench.run_to(20)
    for section in range(4):
        bench.set(section, ACTIVE)
    bench.run_to(30)
    assert registers.read(LOST_REGISTER) == 0x3
    assert registers.write(LOST_REGISTER, 0x0002) == 0
    assert registers.read(LOST_REGISTER) == 0x1
