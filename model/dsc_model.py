"""Cycle-based reference model of Pembroke-DSC at its ports."""

import math
from dataclasses import dataclass, field

LEVELS = 64
BINS = LEVELS * LEVELS
COUNT_MAX = 0xFFFF

PASS_PACKET = 0
PASS_ONE = 1
PASS_TWO = 2

PASS2_LATENCY = 5
READ_EDGE = 3
RESPONSE_LATENCY = 6
BUSY_CYCLES = 8
RESET_DEPTH = 2
CLEAR_CYCLES = 528

OP_READ = 0x01
OP_WRITE = 0x02
RSP_FLAG = 0x80
ERR_NONE = 0
ERR_OPCODE = 1
ERR_INDEX = 2
ERR_READ_ONLY = 3
ERR_LENGTH = 4

REG_ID = 0x00
REG_MODE = 0x01
REG_K = 0x02
REG_SEG_CTRL = 0x03
REG_MIN_COUNT = 0x04
REG_STATUS = 0x05
REG_FRAME_COUNT = 0x06
REG_DROP_COUNT = 0x07
REG_PACKET_DROPS = 0x08
REG_TURNAROUND = 0x09
REG_FULL_SCALE_COUNT = 0x0A
REG_STATE = 0x0B
REG_SEG_COUNT = 0x0C
REG_BOUNDARY = 0x10
REG_LOWER = 0x20
REG_UPPER = 0x28
REG_MEAN = 0x30
REG_SIGMA = 0x38

ID_VALUE = 0x44534301
MODE_RESET = 0x3
K_RESET = 0x30
SEG_CTRL_RESET = 0x608
MIN_COUNT_RESET = 0x10

WRITE_MASKS = {
    REG_MODE: 0x7,
    REG_K: 0xFF,
    REG_SEG_CTRL: 0xF0F,
    REG_MIN_COUNT: 0x3FFFFFFF,
}

ST_PASS1_DROPPED = 1 << 0
ST_PASS2_UNCLASSIFIED = 1 << 1
ST_PASS1_RESTART = 1 << 2
ST_PACKET_DROPPED = 1 << 3
ST_SATURATED = 1 << 4
ST_PASS1_ORPHAN = 1 << 5

MODE_FULL_SCALE_SKIP = 1 << 2
FULL_SCALE_LEVEL = LEVELS - 1

ITERATION_CLAMP = {8: 11, 4: 6}

# The turnaround length is only bounded by the specification, so stimulus must keep every
# observation that depends on its completion out of this window after the pass-1 eof. The model
# completes it at a nominal cycle inside the window.
TURNAROUND_UNSURE_FROM = 1000
TURNAROUND_UNSURE_TO = 4100
TURNAROUND_NOMINAL = 2550

# The end of the initial clear is exact for pass-1 beats but not for STATE bit 0.
CLEAR_STATE_UNSURE_BEFORE = 40

# Events and reads of one register closer than this are a race the specification leaves open.
GUARD_CYCLES = 8

# Change B sets STATUS.SATURATED no later than 8 edges after the saturating beat, which the guard
# above covers.
SATURATION_LATEST = 8

# Record bits beyond the beat: a cycle of the shift clock with scan_en high, and the scan_in level.
SHIFT_CYCLE = 0x40
SCAN_IN_HIGH = 0x80

# In shift mode every clock gate is open, so the registers behind them (configuration, the
# latest and active sets, the marginal and the segment statistics) load on every shift cycle.
# From the first shift cycle until the next reset the model follows only the rest: pass-2 beats
# that are not classified, and reads of these registers or refused requests.
SHIFT_SAFE_READS = {REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_PACKET_DROPS,
                    REG_TURNAROUND, REG_FULL_SCALE_COUNT, REG_STATE}


class TimingError(Exception):
    """Stimulus observes something whose cycle the specification does not fix."""


# CRC-16-CCITT, HDLC frame check sequence

def crc16_hdlc(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ 0x8408
            else:
                crc >>= 1
    return crc ^ 0xFFFF


assert crc16_hdlc(b"123456789") == 0x906E


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def packet_fcs(words):
    return crc16_hdlc(words_to_bytes(words))


def request_words(opcode, index, data=None):
    words = [(opcode << 24) | (index << 16)]
    if data is not None:
        words.append(data & 0xFFFFFFFF)
    words.append(packet_fcs(words))
    return words


# Configuration decoding

def max_segments_of(seg_ctrl):
    raw = seg_ctrl & 0xF
    return min(8, max(1, raw))


def max_iterations_of(seg_ctrl, sweep_width=8):
    raw = (seg_ctrl >> 8) & 0xF
    return min(ITERATION_CLAMP[sweep_width], max(1, raw))


def min_count_of(min_count):
    return max(1, min_count & 0x3FFFFFFF)


def bin_of(ref_pixel, test_pixel):
    return ((ref_pixel >> 2) << 6) | (test_pixel >> 2)


def full_scale_pair(ref_pixel, test_pixel):
    return ref_pixel >> 2 == FULL_SCALE_LEVEL or test_pixel >> 2 == FULL_SCALE_LEVEL


# Segmentation

@dataclass
class Split:
    lo: int
    hi: int
    level: int
    lmin: int = -1
    lmax: int = -1
    measured: list = field(default_factory=list)
    n_lo: int = 0
    n_hi: int = 0
    converged: bool = False
    empty_side: bool = False
    accepted: bool = False
    taken: bool = False

    @property
    def threshold(self):
        return self.measured[-1] if self.measured else None


def run_split(marginal, lo, hi, level, max_iterations, min_count):
    split = Split(lo, hi, level)
    occupied = [lvl for lvl in range(lo, hi + 1) if marginal[lvl] > 0]
    if len(occupied) < 2:
        return split
    split.lmin = occupied[0]
    split.lmax = occupied[-1]
    threshold = (split.lmin + split.lmax) // 2
    for iteration in range(1, max_iterations + 1):
        split.measured.append(threshold)
        n_lo = sum(marginal[lo:threshold + 1])
        n_hi = sum(marginal[threshold + 1:hi + 1])
        s_lo = sum(lvl * marginal[lvl] for lvl in range(lo, threshold + 1))
        s_hi = sum(lvl * marginal[lvl] for lvl in range(threshold + 1, hi + 1))
        split.n_lo = n_lo
        split.n_hi = n_hi
        if n_lo == 0 or n_hi == 0:
            split.empty_side = True
            return split
        q_lo = (4 * s_lo) // n_lo
        q_hi = (4 * s_hi) // n_hi
        assert 0 <= q_lo < 256 and 0 <= q_hi < 256
        new_threshold = (q_lo + q_hi) // 8
        new_threshold = min(hi - 1, max(lo, new_threshold))
        if new_threshold == threshold:
            split.converged = True
            break
        if iteration == max_iterations:
            break
        threshold = new_threshold
    split.accepted = split.n_lo >= min_count and split.n_hi >= min_count
    return split


def segment_levels(marginal, max_segments, max_iterations, min_count):
    """Return the segment ranges in level order and every split that was run."""
    ranges = [(0, LEVELS - 1)]
    candidates = [(0, LEVELS - 1)]
    splits = []
    for level in (1, 2, 3):
        results = [run_split(marginal, lo, hi, level, max_iterations, min_count)
                   for lo, hi in candidates]
        splits.extend(results)
        candidates = []
        for split in results:
            if not split.accepted or len(ranges) >= max_segments:
                continue
            split.taken = True
            threshold = split.threshold
            position = ranges.index((split.lo, split.hi))
            low_half = (split.lo, threshold)
            high_half = (threshold + 1, split.hi)
            ranges[position:position + 1] = [low_half, high_half]
            candidates.extend([low_half, high_half])
    return ranges, splits


# Thresholds

@dataclass
class SegmentThresholds:
    lower: int
    upper: int
    mean: int
    sigma: int


def segment_thresholds(count, sum1, sum2, k):
    if count == 0:
        return SegmentThresholds(-256, 255, 0, 0)
    mean = (16 * sum1) // count
    mean_square = (256 * sum2) // count
    variance = max(0, mean_square - mean * mean)
    sigma = math.isqrt(variance)
    assert -1024 <= mean < 1024
    assert variance < (1 << 20)
    assert sigma < (1 << 10)
    spread = k * sigma
    lower = (16 * mean - spread) // 64 - 3
    upper = -((-(16 * mean + spread)) // 64) + 3
    lower = min(255, max(-256, lower))
    upper = min(255, max(-256, upper))
    return SegmentThresholds(lower, upper, mean, sigma)


@dataclass
class ThresholdSet:
    boundaries: list
    seg_count: int
    lower: list
    upper: list
    mean: list
    sigma: list
    count: list
    sum1: list
    sum2: list
    marginal: list
    splits: list

    def segment_of(self, level):
        return sum(1 for boundary in self.boundaries if boundary <= level)


def empty_set():
    return ThresholdSet([64] * 7, 0, [-256] * 8, [255] * 8, [0] * 8, [0] * 8,
                        [0] * 8, [0] * 8, [0] * 8, [0] * LEVELS, [])


def compute_set(copy0, copy1, k, seg_ctrl, min_count, sweep_width=8):
    merged = [a + b for a, b in zip(copy0, copy1)]
    assert max(merged) < (1 << 17)
    marginal = [sum(merged[ref * LEVELS:(ref + 1) * LEVELS]) for ref in range(LEVELS)]
    assert max(marginal) < (1 << 23)
    ranges, splits = segment_levels(marginal, max_segments_of(seg_ctrl),
                                    max_iterations_of(seg_ctrl, sweep_width),
                                    min_count_of(min_count))
    boundaries = [lo for lo, _ in ranges[1:]] + [64] * (8 - len(ranges))
    result = empty_set()
    result.boundaries = boundaries
    result.seg_count = len(ranges)
    result.marginal = marginal
    result.splits = splits
    for segment, (lo, hi) in enumerate(ranges):
        count = 0
        sum1 = 0
        sum2 = 0
        for ref in range(lo, hi + 1):
            for test in range(LEVELS):
                hits = merged[ref * LEVELS + test]
                residual = test - ref
                count += hits
                sum1 += hits * residual
                sum2 += hits * residual * residual
        assert count < (1 << 30) and -(1 << 35) <= sum1 < (1 << 35) and sum2 < (1 << 41)
        thresholds = segment_thresholds(count, sum1, sum2, k & 0xFF)
        result.count[segment] = count
        result.sum1[segment] = sum1
        result.sum2[segment] = sum2
        result.lower[segment] = thresholds.lower
        result.upper[segment] = thresholds.upper
        result.mean[segment] = thresholds.mean
        result.sigma[segment] = thresholds.sigma
    return result


def classify_pair(ref, test, threshold_set):
    segment = threshold_set.segment_of(ref >> 2)
    residual = test - ref
    lower = threshold_set.lower[segment]
    upper = threshold_set.upper[segment]
    if residual < lower:
        return segment, 1, min(255, lower - residual)
    if residual > upper:
        return segment, 1, min(255, residual - upper)
    return segment, 0, 0


def histogram_of(pairs, lanes=(True, True), skip_full_scale=False):
    """Both copies after a pass of (ref0, test0, ref1, test1) beats, with saturation."""
    copies = [[0] * BINS, [0] * BINS]
    for beat in pairs:
        for lane in (0, 1):
            ref = beat[2 * lane]
            test = beat[2 * lane + 1]
            if lanes[lane] and not (skip_full_scale and full_scale_pair(ref, test)):
                index = bin_of(ref, test)
                copies[lane][index] = min(COUNT_MAX, copies[lane][index] + 1)
    return copies


def sign32(value):
    return value & 0xFFFFFFFF


# Cycle model

@dataclass
class PixelOut:
    edge: int
    sof: int
    eof: int
    ref0: int
    test0: int
    seg0: int
    flag0: int
    excess0: int
    ref1: int
    test1: int
    seg1: int
    flag1: int
    excess1: int

    def tokens(self):
        return [self.sof, self.eof, self.ref0, self.test0, self.seg0, self.flag0, self.excess0,
                self.ref1, self.test1, self.seg1, self.flag1, self.excess1]


@dataclass
class ResponseOut:
    edge: int
    sof: int
    eof: int
    kind: int
    data: int
    request_eof: int

    def tokens(self):
        return [self.sof, self.eof, self.kind, self.data]


@dataclass
class Turnaround:
    eof_edge: int
    valid: bool
    result: ThresholdSet
    complete_edge: int


COMPLETION_DEPENDENT = {"FRAME_COUNT", "TURNAROUND", "STATE", "SET"}


def guard_key(index):
    if REG_BOUNDARY <= index < REG_SIGMA + 8 or index == REG_SEG_COUNT:
        return "SET"
    return {
        REG_MODE: "MODE",
        REG_K: "K",
        REG_SEG_CTRL: "SEG_CTRL",
        REG_MIN_COUNT: "MIN_COUNT",
        REG_STATUS: "STATUS",
        REG_FRAME_COUNT: "FRAME_COUNT",
        REG_DROP_COUNT: "DROP_COUNT",
        REG_PACKET_DROPS: "PACKET_DROPS",
        REG_TURNAROUND: "TURNAROUND",
        REG_FULL_SCALE_COUNT: "FULL_SCALE_COUNT",
        REG_STATE: "STATE",
    }.get(index)


def known_index(index):
    return index <= REG_SEG_COUNT or REG_BOUNDARY <= index <= REG_BOUNDARY + 7 or \
        REG_LOWER <= index < REG_SIGMA + 8


class Model:
    """Feed one stimulus record per edge with step(); outputs collect in pixels and responses.

    full_scale_skip adds Change A (MODE bit 2 skips full-scale pairs) and saturation_flag adds
    Change B (STATUS bit 4). With both off the model is the base design. The specification only
    bounds the edge at which a saturation sets its STATUS bit, so reads near it are refused as
    races. saturation_delay instead fixes that edge, for a case that probes one implementation's
    own timing."""

    def __init__(self, sweep_width=8, guard=GUARD_CYCLES, full_scale_skip=False,
                 saturation_flag=False, saturation_delay=None):
        self.sweep_width = sweep_width
        self.guard = guard
        self.full_scale_skip = full_scale_skip
        self.saturation_flag = saturation_flag
        self.saturation_delay = saturation_delay
        assert saturation_delay is None or 0 < saturation_delay <= SATURATION_LATEST
        self.edge = -1
        self.initialized = False
        self.rst_low = {}
        self.pixels = []
        self.responses = []
        self.events = []
        self._power_on()

    # state

    def _power_on(self):
        self.clear_until = -1
        self.clear_state_unsure = None
        self.mode = MODE_RESET
        self.k = K_RESET
        self.seg_ctrl = SEG_CTRL_RESET
        self.min_count = MIN_COUNT_RESET
        self.status = 0
        self.frame_count = 0
        self.drop_count = 0
        self.packet_drops = 0
        self.turnaround_length = 0
        self.full_scale_count = 0
        self.latest = empty_set()
        self.pending = None
        self.active = None
        self.turnaround = None
        self.unsure_windows = []
        self.pass1_open = False
        self.frame_valid = True
        self.lanes = (True, True)
        self.skip_full_scale = False
        self.saturation_due = set()
        self.copies = [[0] * BINS, [0] * BINS]
        self.full_scale_pairs = 0
        self.pass2_open = False
        self.pass2_classified = False
        self.packet = None
        self.busy_until = -1
        self.scheduled = {}
        self.pixel_queue = []
        self.response_queue = []
        self.event_log = []
        self.read_log = []
        self.shifted = False

    def _reset(self, edge):
        self._power_on()
        self.initialized = True
        self.clear_until = edge + CLEAR_CYCLES
        self.clear_state_unsure = (self.clear_until - CLEAR_STATE_UNSURE_BEFORE,
                                   self.clear_until + self.guard)
        self.events.append((edge, "reset"))

    def state_register(self, edge):
        return ((edge <= self.clear_until) << 0
                | (self.turnaround is not None) << 1
                | (self.pending is not None) << 2
                | (self.active is not None) << 3
                | self.pass1_open << 4
                | (self.pass2_open and self.pass2_classified) << 5)

    # races

    def _log_event(self, edge, key):
        for read_edge, read_key, what in self.read_log:
            if read_key == key and abs(edge - read_edge) <= self.guard:
                raise TimingError(f"{key} changes at edge {edge} within {self.guard} cycles "
                                  f"of its {what} at edge {read_edge}")
        self.event_log.append((edge, key))

    def _log_read(self, edge, key, what):
        for event_edge, event_key in self.event_log:
            if event_key == key and abs(edge - event_edge) <= self.guard:
                raise TimingError(f"{what} of {key} at edge {edge} within {self.guard} cycles "
                                  f"of a change at edge {event_edge}")
        self.read_log.append((edge, key, what))

    def _prune_logs(self, edge):
        horizon = edge - 2 * self.guard - 2
        if self.event_log and self.event_log[0][0] < horizon:
            self.event_log = [item for item in self.event_log if item[0] >= horizon]
        if self.read_log and self.read_log[0][0] < horizon:
            self.read_log = [item for item in self.read_log if item[0] >= horizon]
        if self.unsure_windows and self.unsure_windows[0][1] < edge:
            self.unsure_windows = [item for item in self.unsure_windows if item[1] >= edge]

    def _check_sure(self, edge, what):
        for start, end in self.unsure_windows:
            if start <= edge <= end:
                raise TimingError(f"{what} at edge {edge} falls in the turnaround's unsure "
                                  f"window {start}..{end}")

    def _set_status(self, edge, bits):
        self.status |= bits
        self._log_event(edge, "STATUS")

    def _saturation_event(self, edge):
        self.events.append((edge, "count saturated"))
        if self.saturation_delay is None:
            self._set_status(edge, ST_SATURATED)
        else:
            self.saturation_due.add(edge + self.saturation_delay)

    def _apply_saturation(self, edge):
        """After the reads of this edge, which see STATUS as it stood before it."""
        if edge in self.saturation_due:
            self.saturation_due.discard(edge)
            self.status |= ST_SATURATED

    # stepping

    def step(self, control, data):
        self.edge += 1
        edge = self.edge
        self.rst_low[edge] = bool(control & 0x20)
        self.rst_low.pop(edge - 4, None)
        if control & SHIFT_CYCLE:
            self._check_shift(edge)

        if self.rst_low.get(edge - RESET_DEPTH, False):
            self.pixel_queue = [item for item in self.pixel_queue if item.edge < edge]
            self.response_queue = [item for item in self.response_queue if item.edge < edge]
            self._reset(edge)
        elif self.initialized:
            state_before = self.state_register(edge - 1)
            for action in self.scheduled.pop(edge, []):
                action(edge)
            ignored = any(self.rst_low.get(edge - back, False) for back in range(RESET_DEPTH + 1))
            valid = bool(control & 0x10)
            if valid and not ignored:
                self._beat(edge, (control >> 2) & 3, (control >> 1) & 1, control & 1, data)
            self._apply_saturation(edge)
            if self.state_register(edge) != state_before:
                self._log_event(edge, "STATE")
            self._prune_logs(edge)
        elif control & 0x10:
            raise ValueError(f"beat at edge {edge} before the first reset")

        while self.pixel_queue and self.pixel_queue[0].edge == edge:
            self.pixels.append(self.pixel_queue.pop(0))
        while self.response_queue and self.response_queue[0].edge == edge:
            self.responses.append(self.response_queue.pop(0))

    def _check_shift(self, edge):
        """The registers run from the shift clock as from clk, but the memories are off then, so
        a shift cycle may come only while nothing uses them."""
        if not self.initialized or any(self.rst_low.get(edge - back, False)
                                       for back in range(RESET_DEPTH + 1)):
            raise ValueError(f"shift cycle at edge {edge} in or before a reset")
        self._check_sure(edge, "shift cycle")
        if edge <= self.clear_until or self.turnaround is not None:
            raise ValueError(f"shift cycle at edge {edge} while the memories are cleared or swept")
        self.shifted = True

    def run(self, records):
        for control, data in records:
            self.step(control, data)
        return self

    def idle_after(self):
        """Edge after which no output is still in flight."""
        last = self.edge
        for item in self.pixel_queue + self.response_queue:
            last = max(last, item.edge)
        return last

    def _schedule(self, edge, action):
        self.scheduled.setdefault(edge, []).append(action)

    def _beat(self, edge, pass_code, sof, eof, data):
        if pass_code == PASS_ONE:
            self._pass1_beat(edge, sof, eof, data)
        elif pass_code == PASS_TWO:
            self._pass2_beat(edge, sof, eof, data)
        elif pass_code == PASS_PACKET:
            self._packet_beat(edge, sof, eof, data)

    # pass 1

    def _drop(self, edge, bits, why):
        self.drop_count = min(0xFFFF, self.drop_count + 1)
        self._log_event(edge, "DROP_COUNT")
        self._set_status(edge, bits)
        self.events.append((edge, why))

    def _pass1_beat(self, edge, sof, eof, data):
        self._check_sure(edge, "pass-1 beat")
        if self.shifted:
            raise ValueError(f"pass-1 beat at edge {edge} after shift cycles and before a reset")
        if edge <= self.clear_until:
            self._drop(edge, ST_PASS1_DROPPED, "drop in clear")
            return
        if self.turnaround is not None:
            self._drop(edge, ST_PASS1_DROPPED, "drop in turnaround")
            return
        if not self.pass1_open:
            if not sof:
                self._drop(edge, ST_PASS1_ORPHAN, "orphan")
                return
            self._log_read(edge, "MODE", "copy at pass-1 sof")
            self.pass1_open = True
            self.frame_valid = True
            self.lanes = (bool(self.mode & 1), bool(self.mode & 2))
            self.skip_full_scale = self.full_scale_skip and bool(self.mode & MODE_FULL_SCALE_SKIP)
            self.full_scale_pairs = 0
            self.events.append((edge, "pass1 sof"))
        elif sof:
            self.frame_valid = False
            self._set_status(edge, ST_PASS1_RESTART)
            self.events.append((edge, "restart"))

        pixels = [(data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF]
        for lane in (0, 1):
            ref = pixels[2 * lane]
            test = pixels[2 * lane + 1]
            full_scale = full_scale_pair(ref, test)
            if full_scale:
                self.full_scale_pairs += 1
            if self.lanes[lane] and not (self.skip_full_scale and full_scale):
                index = bin_of(ref, test)
                if self.copies[lane][index] == COUNT_MAX and self.saturation_flag:
                    self._saturation_event(edge)
                self.copies[lane][index] = min(COUNT_MAX, self.copies[lane][index] + 1)
        if eof:
            self._pass1_end(edge)

    def _pass1_end(self, edge):
        for key in ("K", "SEG_CTRL", "MIN_COUNT"):
            self._log_read(edge, key, "copy at pass-1 eof")
        self.pass1_open = False
        self.full_scale_count = min(0xFFFFFF, self.full_scale_pairs)
        self._log_event(edge, "FULL_SCALE_COUNT")
        result = compute_set(self.copies[0], self.copies[1], self.k, self.seg_ctrl,
                             self.min_count, self.sweep_width)
        self.copies = [[0] * BINS, [0] * BINS]
        complete_edge = edge + TURNAROUND_NOMINAL
        self.turnaround = Turnaround(edge, self.frame_valid, result, complete_edge)
        self.unsure_windows.append((edge + TURNAROUND_UNSURE_FROM, edge + TURNAROUND_UNSURE_TO))
        self._schedule(complete_edge, self._complete)
        self.events.append((edge, "pass1 eof valid" if self.frame_valid else "pass1 eof invalid"))

    def _complete(self, edge):
        turnaround = self.turnaround
        self.turnaround = None
        self.frame_count = min(0xFFFF, self.frame_count + 1)
        self.turnaround_length = (edge - turnaround.eof_edge) & 0xFFF
        if turnaround.valid:
            self.pending = turnaround.result
            self.latest = turnaround.result
        else:
            self.pending = None
        for key in ("FRAME_COUNT", "TURNAROUND", "SET"):
            self._log_event(edge, key)
        self.events.append((edge, "turnaround complete"))

    # pass 2

    def _pass2_beat(self, edge, sof, eof, data):
        if self.shifted and (self.pending is not None if sof else
                             self.pass2_open and self.pass2_classified):
            raise ValueError(f"classified pass-2 beat at edge {edge} after shift cycles and "
                             f"before a reset")
        if sof:
            self._check_sure(edge, "pass-2 sof")
            self.pass2_open = True
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
                self.pass2_classified = True
                self.events.append((edge, "pass2 sof classified"))
            else:
                self.pass2_classified = False
                self._set_status(edge, ST_PASS2_UNCLASSIFIED)
                self.events.append((edge, "pass2 sof unclassified"))
        ref0 = (data >> 24) & 0xFF
        test0 = (data >> 16) & 0xFF
        ref1 = (data >> 8) & 0xFF
        test1 = data & 0xFF
        if self.pass2_open and self.pass2_classified:
            seg0, flag0, excess0 = classify_pair(ref0, test0, self.active)
            seg1, flag1, excess1 = classify_pair(ref1, test1, self.active)
        else:
            seg0 = flag0 = excess0 = seg1 = flag1 = excess1 = 0
        if eof:
            self.pass2_open = False
            self.pass2_classified = False
        self.pixel_queue.append(PixelOut(edge + PASS2_LATENCY, sof, eof, ref0, test0, seg0, flag0,
                                         excess0, ref1, test1, seg1, flag1, excess1))

    # packets

    def _discard_packet(self, edge, why):
        self.packet_drops = min(0xFFFF, self.packet_drops + 1)
        self._log_event(edge, "PACKET_DROPS")
        self._set_status(edge, ST_PACKET_DROPPED)
        self.events.append((edge, "packet discarded: " + why))

    def _packet_beat(self, edge, sof, eof, data):
        if sof:
            if self.packet is not None:
                self._discard_packet(edge, "sof inside a packet")
            self.packet = [data]
            if eof:
                self.packet = None
                self._discard_packet(edge, "one beat")
            return
        if self.packet is None:
            if eof:
                self._discard_packet(edge, "eof without sof")
            return
        self.packet.append(data)
        if not eof:
            return
        words = self.packet
        self.packet = None
        if packet_fcs(words[:-1]) != words[-1] & 0xFFFF:
            self._discard_packet(edge, "bad FCS")
            return
        if edge <= self.busy_until:
            self._discard_packet(edge, "responder busy")
            return
        self.busy_until = edge + BUSY_CYCLES
        self._schedule(edge + READ_EDGE, lambda at, words=words, request=edge:
                       self._execute(at, words, request))
        self.events.append((edge, "packet accepted"))

    def _check_shifted(self, edge, index):
        if self.shifted:
            raise ValueError(f"request for register {index:#04x} carried out at edge {edge} "
                             f"after shift cycles and before a reset")

    def _execute(self, edge, words, request_eof):
        opcode = words[0] >> 24
        index = (words[0] >> 16) & 0xFF
        beats = len(words)
        error = ERR_NONE
        value = 0
        kind = 0
        if opcode not in (OP_READ, OP_WRITE):
            error = ERR_OPCODE
        elif (opcode == OP_READ and beats != 2) or (opcode == OP_WRITE and beats != 3):
            error = ERR_LENGTH
        elif not known_index(index):
            error = ERR_INDEX
        elif opcode == OP_WRITE and index not in WRITE_MASKS:
            error = ERR_READ_ONLY
        elif opcode == OP_WRITE:
            self._check_shifted(edge, index)
            key = guard_key(index)
            self._log_event(edge, key)
            value = words[1] & WRITE_MASKS[index]
            if index == REG_MODE:
                self.mode = value
            elif index == REG_K:
                self.k = value
            elif index == REG_SEG_CTRL:
                self.seg_ctrl = value
            else:
                self.min_count = value
            self.events.append((edge, f"write {index:#04x} = {value:#x}"))
        else:
            if index not in SHIFT_SAFE_READS:
                self._check_shifted(edge, index)
            key = guard_key(index)
            if key is not None:
                if key in COMPLETION_DEPENDENT:
                    self._check_sure(edge, f"read of {key}")
                first, last = self.clear_state_unsure
                if key == "STATE" and first <= edge <= last:
                    raise TimingError(f"read of STATE at edge {edge} near the end of the clear")
                self._log_read(edge, key, "read")
            value = self.read_register(index, edge)
            if index == REG_STATUS:
                self.status &= ~value
            if index == REG_TURNAROUND and self.frame_count > 0:
                kind = 1
        header = ((opcode | RSP_FLAG) << 24) | (index << 16) | (error << 8)
        fcs = packet_fcs([header, value])
        beats_out = [(1, 0, 0, header), (0, 0, kind, value), (0, 1, 2 if kind == 1 else 0, fcs)]
        for offset, (sof, eof, beat_kind, word) in enumerate(beats_out):
            out_edge = request_eof + RESPONSE_LATENCY + offset
            self.response_queue.append(ResponseOut(out_edge, sof, eof, beat_kind, word,
                                                   request_eof))

    def read_register(self, index, edge):
        latest = self.latest
        if index == REG_ID:
            return ID_VALUE
        if index == REG_MODE:
            return self.mode
        if index == REG_K:
            return self.k
        if index == REG_SEG_CTRL:
            return self.seg_ctrl
        if index == REG_MIN_COUNT:
            return self.min_count
        if index == REG_STATUS:
            return self.status
        if index == REG_FRAME_COUNT:
            return self.frame_count
        if index == REG_DROP_COUNT:
            return self.drop_count
        if index == REG_PACKET_DROPS:
            return self.packet_drops
        if index == REG_TURNAROUND:
            return self.turnaround_length
        if index == REG_FULL_SCALE_COUNT:
            return self.full_scale_count
        if index == REG_STATE:
            return self.state_register(edge)
        if index == REG_SEG_COUNT:
            return latest.seg_count
        if REG_BOUNDARY <= index < REG_BOUNDARY + 8:
            slot = index - REG_BOUNDARY
            return 0 if slot == 0 else latest.boundaries[slot - 1]
        if REG_LOWER <= index < REG_LOWER + 8:
            return sign32(latest.lower[index - REG_LOWER])
        if REG_UPPER <= index < REG_UPPER + 8:
            return sign32(latest.upper[index - REG_UPPER])
        if REG_MEAN <= index < REG_MEAN + 8:
            return sign32(latest.mean[index - REG_MEAN])
        if REG_SIGMA <= index < REG_SIGMA + 8:
            return latest.sigma[index - REG_SIGMA]
        raise ValueError(f"no register at index {index:#x}")


def control_byte(valid=0, pass_code=0, sof=0, eof=0, reset=0):
    return (reset << 5) | (valid << 4) | (pass_code << 2) | (sof << 1) | eof


def shift_control(control, scan_in):
    return control | SHIFT_CYCLE | (SCAN_IN_HIGH if scan_in else 0)


def pixel_word(ref0, test0, ref1, test1):
    return (ref0 << 24) | (test0 << 16) | (ref1 << 8) | test1
