# Section core path: lock controller, deskew, lane map, packer and pair FIFO.

from dataclasses import dataclass, field

from model import link
from model.lane import is_fill, is_train

TRAINING, WORD_LOCK, DESKEW, LOCKED, ACTIVE, LOST = range(6)
STATE_NAMES = ["TRAINING", "WORD_LOCK", "DESKEW", "LOCKED", "ACTIVE", "LOST"]

DESKEW_DEPTH = 24
OLD_DESKEW_DEPTH = 16
MAX_LANE_SKEW = DESKEW_DEPTH - 8
MAX_LINE_PERIOD = 12000        # words, from the source rules
DRAIN_WAIT = 7                 # cycles between two skips
DRAIN_ABOVE = 2
PREFILL_PAIRS = 4
LOST_CYCLES = 16
GAP_LIMIT = 65535             # 16-bit gap count
ECO3_GAP_LIMIT = 4095

# Losses of the line start check of ECO 2; the others are ECO 3's
UNSEEN_START_REASONS = ("unseen line start", "train in active")


@dataclass
class Pair:
    line: "PackedLine"
    index: int
    pixels: list            # two (value, err, pad)


@dataclass
class PackedLine:
    frame: bool
    width: int
    mode: int
    ident: tuple = None     # (tag, line) read from the first good pixel
    pairs_in: int = 0
    complete: bool = False
    pixels: list = field(default_factory=list)


def is_clean_data(word):
    return not any(k or error for byte, k, error in word)


def is_data(word):
    return not word[0][1]


def is_clean_blank(word):
    # Some tests push link words, which have no error flags.
    return (is_fill(word) or is_train(word)) and not any(symbol[2:] == (True,) for symbol in word)


class Section:
    def __init__(self, index, faults, latency=0):
        self.index = index
        self.faults = faults
        self.latency = latency      # extra cycles from deskew to packer
        self.depth = OLD_DESKEW_DEPTH if faults.deskew_16 else DESKEW_DEPTH
        twelve_bits = faults.eco3_marker_rule or faults.first_marker_rule
        self.gap_limit = ECO3_GAP_LIMIT if twelve_bits else GAP_LIMIT
        self.k_lanes_lost = 2 if faults.eco3_marker_rule else 4
        self.k_until_data = not (faults.eco3_marker_rule or faults.eco4_marker_rule or faults.first_marker_rule)
        self.reset()

    def reset(self):
        self.state = TRAINING
        self.lost_timer = 0
        self.delivered = [False] * 4
        self.fifos = [[] for _ in range(4)]
        self.aligning = True
        self.restart = False
        self.restarts = 0
        self.peak_fill = 0
        self.drain_wait = 0
        self.pipe = []
        self.line = None
        self.pairs = []
        self.latched = None
        self.peak_pairs = 0
        self.loss_reason = None
        self.after_blank = False        # FILL or TRAIN on every lane since the last marker beat
        self.any_blank = False          # FILL or TRAIN on one lane at least since then
        self.after_marker = False
        self.line_data = False          # a beat with data on two lanes has left since the last marker beat
        self.last_frame = False         # the last marker beat had FRAME on a lane
        self.since_alignment = False    # a marker beat has left since the alignment
        self.gap = 0                    # beats since the last marker beat
        self.last_gap = 0               # the last marker beat's gap

    @property
    def sec_lock(self):
        return self.state in (WORD_LOCK, DESKEW, LOCKED, ACTIVE)

    def lose(self, reason):
        if self.state in (TRAINING, LOST):
            return
        self.state = LOST
        self.loss_reason = reason
        self.lost_timer = LOST_CYCLES
        self.restart = False
        self.pipe = []
        self.fifos = [[] for _ in range(4)]
        self.aligning = True
        self.line = None
        self.pairs = []

    # LOCK CONTROLLER

    def step_state(self, lane_locked):
        if self.state == LOST:
            self.lost_timer -= 1
            if self.lost_timer <= 0:
                self.state = TRAINING
                self.delivered = [False] * 4
            return
        if self.state not in (TRAINING, LOST) and not all(lane_locked):
            self.lose("word lock")
            return
        if self.state == TRAINING and all(lane_locked):
            self.state = WORD_LOCK
            self.delivered = [False] * 4
        elif self.state == WORD_LOCK and all(self.delivered):
            self.state = DESKEW

    # DESKEW

    def draining(self):
        """Every FIFO holds spare words behind a FILL or TRAIN head, so the elastic buffer reads skip this cycle.

        Called once a core cycle. After a skip the next one waits DRAIN_WAIT cycles.
        """
        if self.faults.no_drain:
            return False
        if self.drain_wait:
            self.drain_wait -= 1
            return False
        blanking = all(fifo and (is_fill(fifo[0]) or is_train(fifo[0])) for fifo in self.fifos)
        if blanking and all(len(fifo) > DRAIN_ABOVE for fifo in self.fifos):
            self.drain_wait = DRAIN_WAIT
            return True
        return False

    def push(self, lane, word):
        if self.state == LOST:
            return
        if self.state == WORD_LOCK and not is_train(word):
            self.delivered[lane] = True
        if len(self.fifos[lane]) >= self.depth:
            if self.state in (WORD_LOCK, DESKEW) and not self.faults.lose_before_alignment:
                self.restart = True
            else:
                self.lose("deskew overflow")
            return
        self.fifos[lane].append(word)
        self.peak_fill = max(self.peak_fill, len(self.fifos[lane]))

    def restart_search(self):
        # Flush at the end of the cycle. The words that the other lanes pushed in the
        # overflow cycle then go as well, and all four lanes search from the same point.
        self.restart = False
        self.restarts += 1
        self.fifos = [[] for _ in range(4)]
        self.aligning = True

    def deskew(self):
        """One cycle of deskew; returns (kind, physical words) or None."""
        heads = [fifo[0] if fifo else None for fifo in self.fifos]
        markers = [head is not None and link.is_marker(head) for head in heads]
        if any(markers) and not self.faults.align_once:
            self.aligning = True
        if self.aligning:
            if all(markers):
                for fifo in self.fifos:
                    fifo.pop(0)
                self.aligning = False
                return self.marker_kind(heads), heads
            for lane, fifo in enumerate(self.fifos):
                if fifo and not markers[lane]:
                    fifo.pop(0)
            return None
        if all(head is not None for head in heads):
            for fifo in self.fifos:
                fifo.pop(0)
            if any(markers):
                return self.marker_kind(heads), heads
            return "data", heads
        return None

    # LINE STRUCTURE CHECKS

    def line_structure(self, kind, words):
        """Reasons why a beat out of the deskew breaks the line structure.

        The flags and gaps follow every beat in every state; the caller acts on the
        reasons only in ACTIVE.
        """
        first_rule = self.faults.first_marker_rule
        if kind != "data":
            reasons = []
            if not self.any_blank:
                reasons.append("marker without blanking")
            if first_rule:
                if kind == "line" and self.gap >= 2 * self.last_gap:
                    reasons.append("line after long gap")
                if kind == "frame" and self.gap < 2 * self.last_gap and self.gap < self.gap_limit:
                    reasons.append("frame inside frame")
            else:
                if kind == "line" and not self.last_frame and self.gap >= 2 * self.last_gap:
                    reasons.append("line after long gap")
                if kind == "frame" and (self.last_frame
                                        or (self.gap < 2 * self.last_gap and self.gap < self.gap_limit)):
                    reasons.append("frame inside frame")
            if self.k_until_data and not self.line_data and not any(is_data(word) for word in words):
                reasons.append("k symbols after marker")
            self.after_blank = False
            self.any_blank = False
            self.after_marker = True
            self.line_data = False
            self.last_frame = kind == "frame"
            self.last_gap, self.gap = self.gap, 0
            return reasons

        blank = [is_clean_blank(word) for word in words]
        reasons = []
        if all(blank) and all(is_train(word) for word in words):
            reasons.append("train in active")
        if self.after_blank and all(is_data(word) for word in words) and any(is_clean_data(word) for word in words):
            reasons.append("unseen line start")
        data_lanes = sum(1 for word in words if is_data(word))
        if self.k_until_data:
            if not self.line_data and data_lanes == 0:
                reasons.append("k symbols after marker")
        elif self.after_marker:
            if first_rule and all(blank):
                reasons.append("blanking after marker")
            if not first_rule and 4 - data_lanes >= self.k_lanes_lost:
                reasons.append("k symbols after marker")
        self.after_blank = self.after_blank or all(blank)
        self.any_blank = self.any_blank or any(blank)
        self.after_marker = False
        self.line_data = self.line_data or data_lanes >= 2
        self.gap = min(self.gap + 1, self.gap_limit)
        return reasons

    def may_start_frame(self, kind, reasons):
        """Whether a FRAME beat can start a frame in LOCKED; follows every marker beat."""
        if kind == "data":
            return False
        allowed = self.since_alignment and not any(
            reason in ("marker without blanking", "frame inside frame") for reason in reasons)
        self.since_alignment = self.state in (LOCKED, ACTIVE)
        if self.faults.no_marker_checks or self.faults.first_marker_rule:
            return True
        return allowed

    def structure_loss(self, reasons):
        """The first reason that the faults leave switched on, or None."""
        for reason in reasons:
            if reason in UNSEEN_START_REASONS:
                if not self.faults.no_unseen_start_loss:
                    return reason
            elif not self.faults.no_marker_checks:
                return reason
        return None

    def marker_kind(self, heads):
        if any(head is not None and link.is_frame_marker(head) for head in heads):
            return "frame"
        return "line"

    # PACKER

    def start_line(self, frame, committed):
        if frame:
            width, mode, maps = committed
            self.latched = (width, mode, (maps >> (8 * self.index)) & 0xFF)
        width, mode, lane_map = self.latched
        self.line = PackedLine(frame=frame, width=width, mode=mode)
        self.line_map = lane_map
        self.words_in = 0
        self.bytes = [[] for _ in range(4)]
        self.pixel_done = [False] * width

    def finish_pixels(self, pad):
        """Complete pixels whose bytes are all in; with `pad`, pad the rest."""
        line = self.line
        per_pixel = 4 if line.mode == link.FOUR_BYTE else 3
        while line.pairs_in < line.width // 2:
            pair = []
            for position in (2 * line.pairs_in, 2 * line.pairs_in + 1):
                logical = position % 4
                start = (position // 4) * per_pixel
                stream = self.bytes[logical]
                if start + per_pixel <= len(stream):
                    chunk = stream[start:start + per_pixel]
                    value = link.pixel_from_bytes(line.mode, [entry[0] for entry in chunk])
                    err = any(entry[1] for entry in chunk)
                    pair.append((value, err, False))
                elif pad:
                    pair.append((0, False, True))
                else:
                    return
            self.pairs.append(Pair(line, line.pairs_in, pair))
            line.pixels.extend(pair)
            line.pairs_in += 1
        line.complete = True

    def pack(self, kind, words, may_start, committed):
        if kind in ("line", "frame"):
            if self.line is not None and not self.line.complete:
                self.finish_pixels(pad=True)
            self.line = None
            if self.state == DESKEW:
                self.state = LOCKED
                return
            if self.state == LOCKED and kind == "frame" and may_start:
                self.state = ACTIVE
            if self.state == ACTIVE:
                self.start_line(kind == "frame", committed)
            return
        if self.line is None or self.line.complete:
            return
        needed = link.data_words(self.line.mode, self.line.width)
        if self.words_in >= needed:
            return
        for logical in range(4):
            physical = (self.line_map >> (2 * logical)) & 3
            for byte, k, error in words[physical]:
                self.bytes[logical].append((byte, error or k))
        self.words_in += 1
        self.finish_pixels(pad=False)

    # PAIR FIFO TOWARDS THE TOP

    def step_core(self, committed):
        if self.restart:
            self.restart_search()
            result = None
        else:
            result = self.deskew()
        if self.state not in (LOCKED, ACTIVE):
            self.since_alignment = False
        if result is not None:
            kind, words = result
            reasons = self.line_structure(kind, words)
            result = (kind, words, self.may_start_frame(kind, reasons))
            reason = self.structure_loss(reasons)
            if reason and self.state == ACTIVE:
                self.lose(reason)
                result = None
        if self.latency:
            self.pipe.append(result)
            result = self.pipe.pop(0) if len(self.pipe) > self.latency else None
        if result is not None:
            self.pack(*result, committed)
        self.peak_pairs = max(self.peak_pairs, len(self.pairs))

    def offered(self):
        if self.state != ACTIVE or not self.pairs:
            return None
        head = self.pairs[0]
        if head.index == 0:
            waiting = sum(1 for pair in self.pairs if pair.line is head.line)
            if waiting < PREFILL_PAIRS and not head.line.complete:
                return None
        return head

    def take(self):
        return self.pairs.pop(0)
