#!/usr/bin/env python3
"""Write the testbench cases of Pembroke-DSC into tests/cases."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc_model as dm  # noqa: E402
import search_turnaround  # noqa: E402
from dsc_model import (REG_BOUNDARY, REG_DROP_COUNT, REG_FRAME_COUNT,  # noqa: E402
                       REG_FULL_SCALE_COUNT, REG_ID, REG_K, REG_LOWER, REG_MEAN, REG_MIN_COUNT,
                       REG_MODE, REG_PACKET_DROPS, REG_SEG_COUNT, REG_SEG_CTRL, REG_SIGMA,
                       REG_STATE, REG_STATUS, REG_TURNAROUND, REG_UPPER, control_byte,
                       pixel_word, request_words)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTLED = dm.TURNAROUND_UNSURE_TO + 1

# Shift cycles that carry one scan_in level through the longest scan chain (under 900 flops).
CHAIN_FLUSH = 2048


class Case:
    """Stimulus builder that runs the model record by record."""

    def __init__(self, name, seed, sweep_width, noisy_idle=False):
        self.name = name
        self.rng = random.Random(seed)
        self.noise = random.Random(seed + 1000)
        self.noisy_idle = noisy_idle
        self.records = []
        self.model = dm.Model(sweep_width)
        self.sweep_width = sweep_width
        self.last_reset_release = None
        self.read_quiet = 0
        self.scan_level = None

    @property
    def edge(self):
        return len(self.records)

    def put(self, control, data=0):
        if self.scan_level is not None:
            control = dm.shift_control(control, self.scan_level)
        self.records.append((control, data))
        self.model.step(control, data)

    def shift_mode(self, scan_in):
        """Records from here on are cycles of the shift clock, with scan_in at this level."""
        self.scan_level = scan_in

    def functional_mode(self):
        self.scan_level = None

    def idle(self, cycles=1):
        for _ in range(cycles):
            if self.noisy_idle:
                self.put(self.noise.randrange(16), self.noise.getrandbits(32))
            else:
                self.put(0, 0)

    def until(self, edge):
        assert edge >= self.edge, (self.name, edge, self.edge)
        self.idle(edge - self.edge)

    def reset(self, cycles=4, settle=True):
        """Hold rst_n low, then by default wait out the two edges whose beats are ignored."""
        assert cycles >= 4 and self.scan_level is None
        for _ in range(cycles):
            self.put(control_byte(reset=1), self.noise.getrandbits(32) if self.noisy_idle else 0)
        self.last_reset_release = self.edge
        if settle:
            self.idle(dm.RESET_DEPTH)

    @property
    def clear_done(self):
        """First edge at which a pass-1 beat is accepted after the last reset."""
        return self.last_reset_release + dm.CLEAR_CYCLES + 2

    # beats

    def beat(self, pass_code, data, sof=0, eof=0):
        self.put(control_byte(1, pass_code, sof, eof), data)

    def quiet(self):
        """Wait until a beat can no longer race the last register read."""
        self.until(max(self.edge, self.read_quiet))

    def pass1(self, beats, sof=True, eof=True, gaps=None):
        if sof:
            self.quiet()
        last = len(beats) - 1
        for position, pixels in enumerate(beats):
            if gaps and position:
                self.idle(gaps(position))
            self.beat(dm.PASS_ONE, pixel_word(*pixels), int(sof and position == 0),
                      int(eof and position == last))
        return self.edge - 1

    def pass2(self, beats, sof=True, eof=True):
        if sof:
            self.quiet()
        last = len(beats) - 1
        for position, pixels in enumerate(beats):
            self.beat(dm.PASS_TWO, pixel_word(*pixels), int(sof and position == 0),
                      int(eof and position == last))
        return self.edge - 1

    def packet(self, words, gap=0, sof=True, eof=True):
        last = len(words) - 1
        for position, word in enumerate(words):
            if position and gap:
                self.idle(gap)
            self.beat(dm.PASS_PACKET, word, int(sof and position == 0),
                      int(eof and position == last))
        return self.edge - 1

    def wait_responder(self):
        self.until(max(self.edge, self.model.busy_until))

    def read(self, index):
        self.wait_responder()
        eof_edge = self.packet(request_words(dm.OP_READ, index))
        self.read_quiet = eof_edge + dm.READ_EDGE + dm.GUARD_CYCLES + 1
        return eof_edge

    def write(self, index, value):
        self.wait_responder()
        eof_edge = self.packet(request_words(dm.OP_WRITE, index, value))
        self.read_quiet = eof_edge + dm.READ_EDGE + dm.GUARD_CYCLES + 1
        return eof_edge

    def read_set(self):
        self.read(REG_SEG_COUNT)
        for slot in range(1, 8):
            self.read(REG_BOUNDARY + slot)
        for base in (REG_LOWER, REG_UPPER, REG_MEAN, REG_SIGMA):
            for segment in range(8):
                self.read(base + segment)

    def read_counters(self):
        for index in (REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_PACKET_DROPS,
                      REG_TURNAROUND, REG_FULL_SCALE_COUNT, REG_STATE):
            self.read(index)

    def settle(self, eof_edge):
        self.until(max(self.edge, eof_edge + SETTLED))

    def frame(self, beats, probes=(), read_back=True):
        """Pass 1, wait for the turnaround, then pass 2 as a replay and the set read back."""
        self.until(max(self.edge, self.clear_done))
        eof_edge = self.pass1(beats)
        self.settle(eof_edge)
        self.idle(4)
        self.pass2(list(beats) + list(probes))
        self.idle(12)
        if read_back:
            self.read_set()
            self.read_counters()
        return eof_edge

    # output

    def finish(self):
        self.idle(12)
        self.until(self.model.idle_after() + 4)
        assert not self.model.pixel_queue and not self.model.response_queue
        self.check_lost_beats()

    def check_lost_beats(self):
        """The rule for pass-2 beats lost to a reset, as the case README states it."""
        low = [bool(control & 0x20) for control, _ in self.records]
        first_reset = low.index(True)
        expected = []
        for edge, (control, _) in enumerate(self.records):
            if edge < first_reset or not control & 0x10 or (control >> 2) & 3 != dm.PASS_TWO:
                continue
            window = low[max(0, edge - 2):edge + 4]
            if not any(window):
                expected.append(edge + dm.PASS2_LATENCY)
        assert expected == [item.edge for item in self.model.pixels], self.name

    def check_turnarounds_read(self):
        """Every completed turnaround is read back before the next one completes or a reset, so
        that the testbench reports the longest of the case."""
        timeline = [(edge, what) for edge, what in self.model.events
                    if what in ("reset", "turnaround complete")]
        timeline += [(item.request_eof + dm.READ_EDGE, "turnaround read")
                     for item in self.model.responses if item.kind == 1]
        unread = None
        for edge, what in sorted(timeline):
            if what == "turnaround read":
                unread = None
                continue
            assert unread is None, f"{self.name}: turnaround completed at edge {unread} not read"
            if what == "turnaround complete":
                unread = edge
        assert unread is None, f"{self.name}: turnaround completed at edge {unread} not read"

    def write_files(self, directory):
        stim = [f"{len(self.records):x}"]
        stim += [f"{control:x} {data:x}" for control, data in self.records]
        pixels = [f"{len(self.model.pixels):x}"]
        pixels += [" ".join(f"{token:x}" for token in item.tokens()) for item in self.model.pixels]
        responses = [f"{len(self.model.responses):x}"]
        responses += [" ".join(f"{token:x}" for token in item.tokens())
                      for item in self.model.responses]
        for suffix, lines in (("stim", stim), ("pixels", pixels), ("responses", responses)):
            with open(os.path.join(directory, f"{self.name}.{suffix}.hex"), "w") as handle:
                handle.write("\n".join(lines) + "\n")


# pixel data

def pixel_of(level, rng):
    return 4 * level + rng.randrange(4)


def clip(value):
    return max(0, min(255, int(round(value))))


def beats_of_pairs(pairs):
    if len(pairs) % 2:
        pairs = pairs + [pairs[-1]]
    return [pairs[i] + pairs[i + 1] for i in range(0, len(pairs), 2)]


def pairs_of_levels(level_pairs, rng):
    return [(pixel_of(ref, rng), pixel_of(test, rng)) for ref, test in level_pairs]


def darkfield_image(rng, width=128, height=128, defects=24):
    ref = []
    test = []
    for y in range(height):
        for x in range(width):
            if (x % 32) in range(18, 28) and (y % 32) in range(18, 28):
                value = rng.gauss(160, 6)
            elif y % 16 in (6, 7, 8):
                value = rng.gauss(80, 4)
            else:
                value = rng.gauss(8, 1.5)
            if rng.random() < 0.002:
                value = rng.uniform(250, 256)
            reference = clip(value)
            ref.append(reference)
            test.append(clip(reference + rng.gauss(0, 1.0 + 0.03 * reference)))
    for _ in range(defects):
        position = rng.randrange(width * height)
        test[position] = clip(test[position] + rng.choice([-1, 1]) * rng.uniform(30, 90))
    pairs = list(zip(ref, test))
    return beats_of_pairs(pairs)


def expect_set(beats, k=dm.K_RESET, seg_ctrl=dm.SEG_CTRL_RESET, min_count=dm.MIN_COUNT_RESET,
               lanes=(True, True), sweep_width=8):
    copies = dm.histogram_of(beats, lanes)
    return copies, dm.compute_set(copies[0], copies[1], k, seg_ctrl, min_count, sweep_width)


def visible(threshold_set):
    """What the registers of a set show."""
    return (tuple(threshold_set.boundaries), threshold_set.seg_count,
            tuple(threshold_set.lower), tuple(threshold_set.upper),
            tuple(threshold_set.mean), tuple(threshold_set.sigma))


def check_latest(case, threshold_set):
    assert visible(case.model.latest) == visible(threshold_set), case.name


# cases

def case_workload(seed, width):
    case = Case("workload", seed, width)
    case.reset()
    beats = darkfield_image(case.rng)
    assert len(beats) == 8192
    case.until(case.clear_done + 20)
    eof_edge = case.pass1(beats)
    case.idle(12)
    case.read(REG_STATE)
    case.settle(eof_edge)
    case.read_set()
    case.read_counters()
    case.idle(16)
    case.pass2(beats)
    case.idle(12)
    case.read(REG_STATE)
    case.read(REG_FRAME_COUNT)
    case.finish()
    _, threshold_set = expect_set(beats)
    check_latest(case, threshold_set)
    assert threshold_set.seg_count >= 4, threshold_set.seg_count
    assert case.model.full_scale_count > 0
    return case


def hazard_frame(rng):
    """Beats with same-bin and same-word hits at distances 1 to 3 on every bank of both lanes."""
    watched = set()
    lanes = [[], []]
    filler_refs = [58, 59, 60, 61]

    def filler(bank, lane):
        other = (bank + 2) % 4
        ref = filler_refs[(len(lanes[lane]) + lane) % 4]
        return (ref, 8 * rng.randrange(8) + 2 * other + rng.randrange(2))

    for lane in (0, 1):
        sequence = lanes[lane]
        for bank in range(4):
            for distance in (1, 2, 3):
                for kind in ("same", "other", "triple"):
                    ref = rng.choice([3, 4, 5, 20, 21, 22, 36, 37, 38])
                    residual = rng.choice([-3, -2, 2, 3, 12, 16, 24])
                    base = max(0, min(63, ref + residual))
                    test = (base & ~7) | (2 * bank) | rng.randrange(2)
                    first = (ref, test)
                    second = (ref, test if kind == "same" else test ^ 1)
                    watched.add((lane, first))
                    watched.add((lane, second))
                    sequence.append(first)
                    for _ in range(distance - 1):
                        sequence.append(filler(bank, lane))
                    sequence.append(first if kind == "triple" else second)
                    if kind == "triple":
                        for _ in range(distance - 1):
                            sequence.append(filler(bank, lane))
                        sequence.append(second)
                    for _ in range(3):
                        sequence.append(filler(bank, lane))
    length = max(len(lanes[0]), len(lanes[1]))
    for lane in (0, 1):
        while len(lanes[lane]) < length:
            lanes[lane].append(filler(lane, lane))

    # both lanes on one bin in the same cycles
    shared = []
    for _ in range(40):
        ref = rng.choice([4, 21, 37])
        test = ref + rng.choice([-2, 2, 9, 15])
        shared.append((ref, test))
        watched.add((0, (ref, test)))
        watched.add((1, (ref, test)))
    levels = list(zip(lanes[0], lanes[1])) + [(pair, pair) for pair in shared]
    beats = []
    for lane0, lane1 in levels:
        beats.append((pixel_of(lane0[0], rng), pixel_of(lane0[1], rng),
                      pixel_of(lane1[0], rng), pixel_of(lane1[1], rng)))
    return beats, watched


def assert_sensitive(beats, watched, name, **settings):
    copies, threshold_set = expect_set(beats, **settings)
    reference = visible(threshold_set)
    for lane, (ref, test) in sorted(watched):
        index = ref * 64 + test
        for delta in (-1, 1):
            changed = [copies[0][:], copies[1][:]]
            changed[lane][index] += delta
            if changed[lane][index] < 0:
                continue
            other = dm.compute_set(changed[0], changed[1], dm.K_RESET, dm.SEG_CTRL_RESET,
                                   settings.get("min_count", dm.MIN_COUNT_RESET))
            assert visible(other) != reference, (name, lane, ref, test, delta)


def case_hazards(seed, width):
    case = Case("hazards", seed, width)
    rng = case.rng
    case.reset()

    # frame 1: hazard patterns, ending on a run of one bin
    last_bin = (50, 57)
    for _ in range(20):
        beats, watched = hazard_frame(rng)
        tail = [(pixel_of(50, rng), pixel_of(57, rng), pixel_of(50, rng), pixel_of(57, rng))
                for _ in range(60)]
        frame1 = beats + tail
        try:
            assert_sensitive(frame1, watched, "hazards frame 1", min_count=1)
            break
        except AssertionError:
            continue
    assert_sensitive(frame1, watched, "hazards frame 1", min_count=1)
    case.write(REG_MIN_COUNT, 1)
    case.frame(frame1)
    check_latest(case, expect_set(frame1, min_count=1)[1])

    # frame 2 opens on the bin that closed frame 1
    first = (pixel_of(last_bin[0], rng), pixel_of(last_bin[1], rng),
             pixel_of(last_bin[0], rng), pixel_of(last_bin[1], rng))
    body = [(pixel_of(r, rng), pixel_of(r + d, rng), pixel_of(r, rng), pixel_of(r + d, rng))
            for r, d in [(10, 3)] * 30 + [(12, -4)] * 20 + [(11, 1)] * 25 + [(50, -5)] * 10]
    frame2 = [first] + body
    assert_sensitive(frame2, {(0, last_bin), (1, last_bin)}, "hazards frame 2", min_count=1)
    case.frame(frame2)
    check_latest(case, expect_set(frame2, min_count=1)[1])

    # frame 3 is cut by a reset just after hitting one bin, frame 4 opens on that bin
    hit = (30, 40)
    frame3 = [(pixel_of(hit[0], rng), pixel_of(hit[1], rng), pixel_of(hit[0], rng),
               pixel_of(hit[1], rng)) for _ in range(50)]
    case.until(case.edge + 20)
    case.pass1(frame3, eof=False)
    case.reset()
    case.write(REG_MIN_COUNT, 1)
    frame4 = [frame3[0]] + [(pixel_of(r, rng), pixel_of(r + d, rng), pixel_of(r, rng),
                             pixel_of(r + d, rng))
                            for r, d in [(8, 2)] * 20 + [(9, -3)] * 20 + [(30, 5)] * 10]
    assert_sensitive(frame4, {(0, hit), (1, hit)}, "hazards frame 4", min_count=1)
    case.frame(frame4)
    check_latest(case, expect_set(frame4, min_count=1)[1])
    case.finish()
    return case


def case_saturation(seed, width):
    case = Case("saturation", seed, width)
    rng = case.rng
    case.reset()
    hits = 66000
    split = 30000
    beats = []
    for position in range(hits):
        lane0 = (pixel_of(10, rng), pixel_of(10, rng))
        lane1 = (40, 200) if position < split else (pixel_of(10, rng), pixel_of(10, rng))
        beats.append(lane0 + lane1)
    copies, threshold_set = expect_set(beats)
    assert copies[0][10 * 64 + 10] == dm.COUNT_MAX
    assert copies[0][10 * 64 + 10] + copies[1][10 * 64 + 10] > dm.COUNT_MAX

    # the read-back set must tell saturation apart from wrapping and from no limit
    unlimited = [[0] * dm.BINS, [0] * dm.BINS]
    for beat in beats:
        unlimited[0][dm.bin_of(beat[0], beat[1])] += 1
        unlimited[1][dm.bin_of(beat[2], beat[3])] += 1
    merged = [a + b for a, b in zip(copies[0], copies[1])]
    wrapped = [value & 0xFFFF for value in merged]
    for label, first, second in (("unlimited", unlimited[0], unlimited[1]),
                                 ("wrapped merge", wrapped, [0] * dm.BINS)):
        other = dm.compute_set(first, second, dm.K_RESET, dm.SEG_CTRL_RESET, dm.MIN_COUNT_RESET)
        assert visible(other) != visible(threshold_set), label

    probes = [(pixel_of(10, rng), pixel_of(10, rng) + offset, 40, 40 + offset)
              for offset in (-120, -80, -60, 40, 80, 120, 160, 200, 215)]
    probes = [(a, max(0, min(255, b)), c, max(0, min(255, d))) for a, b, c, d in probes]
    probes += [(255, 0, 0, 255), (200, 20, 10, 255)]
    case.until(case.clear_done + 4)
    eof_edge = case.pass1(beats)
    case.settle(eof_edge)
    case.read_set()
    case.read_counters()
    case.idle(16)
    case.pass2(beats[:64] + beats[-64:] + probes)
    case.idle(12)

    # DROP_COUNT and PACKET_DROPS saturate too: orphan pass-1 beats alternate with packet sof
    # beats, each of which discards the packet that the one before opened
    case.read(REG_STATUS)
    case.quiet()
    for _ in range(0x10000 + 4):
        case.beat(dm.PASS_ONE, rng.getrandbits(32))
        case.beat(dm.PASS_PACKET, rng.getrandbits(32), sof=1)
    assert case.model.drop_count == 0xFFFF and case.model.packet_drops == 0xFFFF
    case.idle(12)
    case.read(REG_DROP_COUNT)
    case.read(REG_PACKET_DROPS)
    case.read(REG_STATUS)
    case.finish()
    check_latest(case, threshold_set)
    return case


def case_packets(seed, width):
    case = Case("packets", seed, width)
    rng = case.rng
    case.reset()

    # reads during the initial clear, every index and some unknown ones
    case.idle(3)
    case.read(REG_STATE)
    indices = list(range(0x00, 0x0D)) + list(range(0x10, 0x18)) + list(range(0x20, 0x40))
    for index in indices:
        case.read(index)
    for index in (0x0D, 0x0E, 0x0F, 0x18, 0x1F, 0x40, 0x7F, 0x80, 0xFF):
        case.read(index)

    # writable registers, unused bits dropped
    for index, values in ((REG_MODE, (0xFFFFFFFF, 0x5, 0x2, 0x3)),
                          (REG_K, (0xFFFFFFFF, 0x1234, 0x30)),
                          (REG_SEG_CTRL, (0xFFFFFFFF, 0x0000, 0x0B03, 0x0608)),
                          (REG_MIN_COUNT, (0xFFFFFFFF, 0x0, 0x12345678, 0x10))):
        for value in values:
            case.write(index, value)
            case.read(index)

    # read-only registers refuse writes and keep their value
    for index in (REG_ID, REG_STATUS, REG_FRAME_COUNT, REG_DROP_COUNT, REG_PACKET_DROPS,
                  REG_TURNAROUND, REG_FULL_SCALE_COUNT, REG_STATE, REG_SEG_COUNT,
                  REG_BOUNDARY, REG_BOUNDARY + 3, REG_LOWER, REG_UPPER + 7, REG_MEAN + 2,
                  REG_SIGMA + 7):
        case.write(index, 0xA5A5A5A5)
        case.read(index)

    # refused requests: opcode, length, index, and combinations
    def raw(words):
        return words + [dm.packet_fcs(words)]

    refused = [
        raw([0x00050000]),
        raw([0x03050000]),
        raw([0x81050000]),
        raw([0xFF000000, 0x1]),
        raw([0x01050000, 0x7]),
        raw([0x01050000, 0x7, 0x8]),
        raw([0x02010000]),
        raw([0x02010000, 0x1, 0x2]),
        raw([0x02010000, 0x1, 0x2, 0x3]),
        raw([0x00050000, 0x7, 0x8]),
        raw([0x010D0000, 0x7]),
        raw([0x020D0000, 0x1]),
        raw([0x02450000, 0x1, 0x2]),
        raw([0x02060000]),
    ]
    for words in refused:
        case.wait_responder()
        case.packet(words)
    case.read(REG_MODE)

    # header bits 15:0 and FCS bits 31:16 are ignored
    case.wait_responder()
    header = 0x0101BEEF
    case.packet([header, dm.packet_fcs([header]) | 0x5A5A0000])
    case.wait_responder()
    words = request_words(dm.OP_WRITE, REG_K, 0x2C)
    words[-1] |= 0xFFFF0000
    case.packet(words)
    case.read(REG_K)

    # bad FCS: neither acted on nor answered
    case.wait_responder()
    words = request_words(dm.OP_WRITE, REG_K, 0x77)
    words[-1] ^= 0x0100
    case.packet(words)
    case.wait_responder()
    words = request_words(dm.OP_READ, REG_ID)
    words[-1] ^= 0x0001
    case.packet(words)
    case.idle(10)
    case.read(REG_K)

    # malformed packets
    case.idle(10)
    case.packet([request_words(dm.OP_READ, REG_ID)[0]], sof=True, eof=True)
    case.idle(4)
    case.packet(request_words(dm.OP_READ, REG_ID)[:1], eof=False)
    case.packet(request_words(dm.OP_READ, REG_MODE))
    case.idle(12)
    case.packet(request_words(dm.OP_READ, REG_ID)[1:], sof=False, eof=True)
    case.idle(4)
    case.beat(dm.PASS_PACKET, 0x12345678)
    case.idle(12)
    case.read(REG_PACKET_DROPS)
    case.read(REG_STATUS)
    case.read(REG_STATUS)

    # beats spread out between idle cycles and pixel beats
    case.wait_responder()
    words = request_words(dm.OP_WRITE, REG_MIN_COUNT, 0x3F)
    case.beat(dm.PASS_PACKET, words[0], sof=1)
    case.idle(5)
    case.beat(dm.PASS_TWO, pixel_word(10, 20, 30, 40))
    case.beat(dm.PASS_TWO, pixel_word(11, 21, 31, 41))
    case.beat(dm.PASS_PACKET, words[1])
    case.beat(dm.PASS_TWO, pixel_word(12, 22, 32, 42), eof=1)
    case.idle(7)
    case.beat(dm.PASS_PACKET, words[2], eof=1)
    case.read(REG_MIN_COUNT)

    # busy window edges: eof at W + 2 and W + 8 discarded, W + 9 accepted
    for distance in (2, 8, 9):
        case.wait_responder()
        case.idle(2)
        first_eof = case.read(REG_ID)
        case.until(first_eof + distance - 1)
        case.packet(request_words(dm.OP_READ, REG_MODE))
        case.idle(12)

    # back-to-back reads with no gap
    case.wait_responder()
    case.idle(2)
    for _ in range(20):
        case.packet(request_words(dm.OP_READ, rng.choice([REG_ID, REG_MODE, REG_K, REG_SEG_CTRL])))
    case.idle(12)
    case.read(REG_PACKET_DROPS)

    # a discarded STATUS read clears nothing
    case.read(REG_STATUS)
    case.until(max(case.edge, case.clear_done + 4))
    case.quiet()
    case.beat(dm.PASS_ONE, pixel_word(1, 2, 3, 4))
    case.idle(12)
    first_eof = case.read(REG_ID)
    case.until(first_eof + 4)
    case.packet(request_words(dm.OP_READ, REG_STATUS))
    case.idle(12)
    case.read(REG_STATUS)
    case.read(REG_STATUS)
    case.read(REG_DROP_COUNT)
    case.read(REG_PACKET_DROPS)
    case.read(REG_STATE)
    case.finish()
    return case


def random_beats(rng, levels, count, spread=2):
    beats = []
    for _ in range(count):
        pairs = []
        for _ in range(2):
            ref = rng.choice(levels)
            test = max(0, min(63, ref + rng.randint(-spread, spread)))
            pairs.extend([pixel_of(ref, rng), pixel_of(test, rng)])
        beats.append(tuple(pairs))
    return beats


def case_order(seed, width):
    case = Case("order", seed, width, noisy_idle=True)
    rng = case.rng
    case.reset()

    # pass-1 beats in the initial clear, a sof among them
    case.idle(40)
    case.beat(dm.PASS_ONE, pixel_word(40, 44, 80, 81), sof=1)
    case.beat(dm.PASS_ONE, pixel_word(40, 44, 80, 81))
    case.idle(100)
    case.beat(dm.PASS_ONE, pixel_word(40, 44, 80, 81), eof=1)
    case.idle(30)
    case.read(REG_DROP_COUNT)
    case.read(REG_STATUS)

    # orphan beats once the clear is over, and ignored pass code 11
    case.until(case.clear_done + 10)
    case.beat(dm.PASS_ONE, pixel_word(40, 44, 80, 81))
    case.beat(dm.PASS_ONE, pixel_word(40, 44, 80, 81), eof=1)
    case.put(control_byte(1, 3, 1, 0), pixel_word(1, 1, 1, 1))
    case.put(control_byte(1, 3, 0, 1), pixel_word(1, 1, 1, 1))
    case.idle(12)
    case.read(REG_STATUS)
    case.read(REG_DROP_COUNT)

    # frame A: a packet, pass-2 beats and reserved beats inside pass 1, writes in mid pass
    frame_a = random_beats(rng, [6, 7, 20, 22, 41], 160)
    frame_a[50] = (252, 253, 40, 255)
    frame_a[90] = (255, 0, 20, 24)
    case.quiet()
    case.beat(dm.PASS_ONE, pixel_word(*frame_a[0]), sof=1)
    for pixels in frame_a[1:40]:
        case.beat(dm.PASS_ONE, pixel_word(*pixels))
    mode_words = request_words(dm.OP_WRITE, REG_MODE, 0x1)
    seg_words = request_words(dm.OP_WRITE, REG_SEG_CTRL, 0x0603)
    for position, pixels in enumerate(frame_a[40:80]):
        case.beat(dm.PASS_ONE, pixel_word(*pixels))
        if position < 3:
            case.beat(dm.PASS_PACKET, mode_words[position], sof=int(position == 0),
                      eof=int(position == 2))
        elif 14 <= position < 17:
            case.beat(dm.PASS_PACKET, seg_words[position - 14], sof=int(position == 14),
                      eof=int(position == 16))
        elif position in (20, 21):
            case.beat(dm.PASS_TWO, pixel_word(*frame_a[position]), eof=int(position == 21))
        elif position == 25:
            case.put(control_byte(1, 3, 1, 1), pixel_word(*frame_a[position]))
    for pixels in frame_a[80:-1]:
        case.beat(dm.PASS_ONE, pixel_word(*pixels))
    case.beat(dm.PASS_ONE, pixel_word(*frame_a[-1]), eof=1)
    eof_a = case.edge - 1
    set_a = expect_set(frame_a, seg_ctrl=0x0603)[1]
    assert set_a.seg_count == 3

    # in the turnaround: dropped pass-1 beats with a sof, a K write, an early pass 2
    case.idle(20)
    case.beat(dm.PASS_ONE, pixel_word(252, 255, 255, 1), sof=1)
    case.beat(dm.PASS_ONE, pixel_word(*frame_a[1]))
    case.idle(20)
    case.read(REG_FULL_SCALE_COUNT)
    case.write(REG_K, 0x20)
    case.idle(20)
    case.read(REG_STATE)
    case.idle(20)
    case.pass2(frame_a[:10], eof=False)
    case.idle(40)
    case.read(REG_STATUS)
    case.read(REG_DROP_COUNT)
    case.read(REG_FRAME_COUNT)

    # the early pass stays unclassified after the turnaround completes
    position = 10
    while case.edge < eof_a + SETTLED + 40:
        case.beat(dm.PASS_TWO, pixel_word(*frame_a[position % len(frame_a)]))
        position += 1
        case.idle(97)
    case.read(REG_FRAME_COUNT)
    case.read(REG_TURNAROUND)
    case.read(REG_STATE)

    # a sof inside the open pass 2 takes the pending set
    case.idle(12)
    case.pass2(frame_a[:40] + [(0, 100, 255, 0), (128, 0, 200, 255)])
    check_latest(case, set_a)
    case.idle(12)
    case.read(REG_STATE)
    case.read_set()

    # the set is used up, so the next pass 2 is unclassified; beats outside a pass
    case.idle(12)
    case.pass2(frame_a[:8])
    case.beat(dm.PASS_TWO, pixel_word(*frame_a[9]))
    case.idle(12)
    case.read(REG_STATUS)

    # frame B uses lane 0 only and k = 2, frame C overlaps pass 2 of frame B
    frame_b = random_beats(rng, [10, 30, 31, 50], 120, spread=4)
    case.idle(12)
    eof_b = case.pass1(frame_b)
    set_b = expect_set(frame_b, k=0x20, seg_ctrl=0x0603, lanes=(True, False))[1]
    case.idle(30)
    case.write(REG_MODE, 0x3)
    case.write(REG_SEG_CTRL, 0x0608)
    case.write(REG_K, 0x30)
    case.settle(eof_b)
    case.read(REG_TURNAROUND)
    check_latest(case, set_b)
    frame_c = random_beats(rng, [3, 4, 25, 45], 150, spread=3)
    case.idle(4)
    for position in range(120):
        case.beat(dm.PASS_TWO, pixel_word(*frame_b[position]), sof=int(position == 0),
                  eof=int(position == 119))
        case.beat(dm.PASS_ONE, pixel_word(*frame_c[position]), sof=int(position == 0))
    for pixels in frame_c[120:-1]:
        case.beat(dm.PASS_ONE, pixel_word(*pixels))
    case.beat(dm.PASS_ONE, pixel_word(*frame_c[-1]), eof=1)
    eof_c = case.edge - 1
    case.idle(12)
    case.read(REG_STATE)
    case.read_set()
    case.settle(eof_c)
    case.read(REG_TURNAROUND)
    set_c = expect_set(frame_c)[1]
    check_latest(case, set_c)

    # frame D restarts inside pass 1; pass 2 of frame C runs before D's turnaround ends
    frame_d = random_beats(rng, [15, 35], 100)
    case.idle(4)
    case.pass1(frame_d[:50], eof=False)
    case.beat(dm.PASS_ONE, pixel_word(*frame_d[50]), sof=1)
    case.pass2(frame_c[:30])
    case.pass1(frame_d[51:], sof=False)
    eof_d = case.edge - 1
    case.idle(12)
    case.read(REG_STATUS)
    case.settle(eof_d)
    case.read(REG_FRAME_COUNT)
    case.read(REG_TURNAROUND)
    case.read(REG_STATE)
    case.read_set()
    case.pass2(frame_d[:20])
    case.idle(12)
    case.read(REG_STATUS)

    # frame E completes, then invalid frame F discards the pending set of E
    frame_e = random_beats(rng, [12, 40], 80)
    case.idle(4)
    eof_e = case.pass1(frame_e)
    case.settle(eof_e)
    case.read(REG_STATE)
    case.read(REG_TURNAROUND)
    frame_f = random_beats(rng, [20, 21], 60)
    case.pass1(frame_f[:30], eof=False)
    case.beat(dm.PASS_ONE, pixel_word(*frame_f[30]), sof=1)
    eof_f = case.pass1(frame_f[31:], sof=False)
    case.settle(eof_f)
    case.read(REG_STATE)
    case.read(REG_FRAME_COUNT)
    case.read(REG_TURNAROUND)
    case.read_set()
    check_latest(case, expect_set(frame_e)[1])
    case.pass2(frame_e[:20])
    case.idle(12)
    case.read(REG_STATUS)
    case.read(REG_DROP_COUNT)
    case.read(REG_FULL_SCALE_COUNT)

    # a pass of one beat, then a pass 2 of one beat
    lone = (100, 104, 30, 20)
    eof_g = case.pass1([lone])
    case.settle(eof_g)
    case.pass2([lone])
    case.pass2([(100, 120, 30, 40)])
    case.idle(12)
    case.read(REG_TURNAROUND)
    case.read_set()
    case.read(REG_FULL_SCALE_COUNT)
    check_latest(case, expect_set([lone])[1])
    case.finish()
    return case


def level_beats(rng, level_pairs):
    """Beats holding each (ref level, test level) pair once, shuffled."""
    pairs = pairs_of_levels(level_pairs, rng)
    rng.shuffle(pairs)
    return beats_of_pairs(pairs)


def case_segments(seed, width):
    case = Case("segments", seed, width)
    rng = case.rng
    case.reset()
    extremes = [(0, 255, 255, 0), (128, 0, 0, 200), (252, 255, 64, 72)]

    # flat 0..3 frame flags nothing
    flat = [tuple(rng.randrange(4) for _ in range(4)) for _ in range(300)]
    threshold_set = expect_set(flat)[1]
    assert threshold_set.seg_count == 1
    assert (threshold_set.lower[0], threshold_set.upper[0]) == (-3, 3)
    case.frame(flat)
    check_latest(case, threshold_set)

    # all counts on one level
    one_level = level_beats(rng, [(30, 30 + rng.randint(-5, 5)) for _ in range(400)])
    threshold_set = expect_set(one_level)[1]
    assert threshold_set.seg_count == 1
    case.frame(one_level, probes=extremes)

    # one level far below the diagonal, so excess saturates at 255
    below = level_beats(rng, [(60, 0)] * 200)
    threshold_set = expect_set(below)[1]
    assert threshold_set.upper[0] == -237
    case.frame(below, probes=[(0, 255, 3, 200), (255, 0, 0, 0), (241, 0, 243, 2)])
    assert any(item.excess0 == 255 for item in case.model.pixels)

    # k = 15.9375 on a wide segment clamps both thresholds
    case.write(REG_K, 0xFF)
    wide = level_beats(rng, [(30, 30 + rng.choice([-20, 20])) for _ in range(200)])
    threshold_set = expect_set(wide, k=0xFF)[1]
    assert threshold_set.lower[0] == -256 and threshold_set.upper[0] == 255
    case.frame(wide, probes=extremes)
    case.write(REG_K, 0x30)

    # two levels side by side with the upper half of the range empty
    two_levels = level_beats(rng, [(5, 5 + rng.randint(-1, 1)) for _ in range(150)]
                             + [(6, 6 + rng.randint(-3, 3)) for _ in range(90)])
    threshold_set = expect_set(two_levels)[1]
    assert threshold_set.seg_count == 2 and threshold_set.boundaries[0] == 6
    case.frame(two_levels, probes=extremes)

    # two equal peaks at levels 10 and 50
    peaks = level_beats(rng, [(10, 10 + rng.randint(-2, 2)) for _ in range(200)]
                        + [(50, 50 + rng.randint(-4, 4)) for _ in range(200)])
    threshold_set = expect_set(peaks)[1]
    assert threshold_set.seg_count == 2 and threshold_set.boundaries[0] == 31
    case.frame(peaks, probes=[(40, 50, 124, 150), (124, 96, 44, 20)])

    # darkfield background at level 2 and pattern at level 20
    darkfield = []
    for _ in range(700):
        ref = rng.choice([2] * 5 + [20] * 2)
        darkfield.append((ref, max(0, ref + round(rng.gauss(0, 0.6 if ref == 2 else 2.0)))))
    darkfield = level_beats(rng, darkfield)
    threshold_set = expect_set(darkfield)[1]
    assert threshold_set.seg_count >= 2
    case.frame(darkfield, probes=[(8, 30, 80, 140), (80, 20, 9, 9)])

    # a segment with N = 1, MIN_COUNT written as 0
    case.write(REG_MIN_COUNT, 0)
    lone = level_beats(rng, [(10, 10 + rng.randint(-2, 2)) for _ in range(199)] + [(60, 55)])
    threshold_set = expect_set(lone, min_count=0)[1]
    assert threshold_set.seg_count == 2 and threshold_set.count[1] == 1
    case.frame(lone, probes=[(240, 220, 241, 224), (240, 219, 40, 80)])

    # MAX_SEGMENTS 3 and 0 on data that splits into 8
    spread = [(level, level + rng.randint(-2, 2)) for level in (3, 11, 19, 27, 35, 43, 51, 59)
              for _ in range(40)]
    eight = level_beats(rng, spread)
    assert expect_set(eight, min_count=0)[1].seg_count == 8
    case.write(REG_SEG_CTRL, 0x0603)
    threshold_set = expect_set(eight, seg_ctrl=0x0603, min_count=0)[1]
    assert threshold_set.seg_count == 3
    case.frame(eight)
    case.write(REG_SEG_CTRL, 0x0600)
    threshold_set = expect_set(eight, seg_ctrl=0x0600, min_count=0)[1]
    assert threshold_set.seg_count == 1
    case.frame(eight)

    # MIN_COUNT refuses the small sides
    case.write(REG_SEG_CTRL, 0x0608)
    case.write(REG_MIN_COUNT, 60)
    uneven = [(level, level + rng.randint(-2, 2))
              for level, count in ((3, 200), (11, 30), (25, 120), (40, 80), (58, 50))
              for _ in range(count)]
    uneven = level_beats(rng, uneven)
    refused = expect_set(uneven, min_count=60)[1]
    allowed = expect_set(uneven, min_count=0)[1]
    assert refused.seg_count < allowed.seg_count
    assert any(split.n_lo and not split.accepted for split in refused.splits)
    case.frame(uneven)
    check_latest(case, refused)

    # an empty histogram gives N = 0 thresholds that never flag
    case.write(REG_MODE, 0x0)
    case.write(REG_MIN_COUNT, 16)
    empty = random_beats(rng, [7, 30, 50], 64)
    case.frame(empty, probes=extremes + [(0, 255, 255, 0)])
    threshold_set = case.model.latest
    assert threshold_set.seg_count == 1
    assert (threshold_set.lower[0], threshold_set.upper[0]) == (-256, 255)

    # lane 0 alone
    case.write(REG_MODE, 0x5)
    lane_only = random_beats(rng, [12, 44], 100, spread=5)
    case.frame(lane_only, probes=extremes)
    check_latest(case, expect_set(lane_only, lanes=(True, False))[1])
    case.finish()
    return case


def cluster_beats(rng, clusters, spread=2):
    """Beats holding count pairs at each (reference level, count) of clusters, shuffled."""
    level_pairs = [(level, max(0, min(63, level + rng.randint(-spread, spread))))
                   for level, count in clusters for _ in range(count)]
    return level_beats(rng, level_pairs)


def taken_splits(threshold_set, level):
    return [split for split in threshold_set.splits if split.level == level and split.taken]


def case_splits(seed, width):
    case = Case("splits", seed, width)
    rng = case.rng
    case.reset()
    extremes = [(0, 255, 255, 0), (128, 0, 0, 200), (252, 255, 64, 72)]

    # The second range of level 2 is split, and the lower half that it leaves starts below
    # level 32, so that half is split again at level 3 from its own lowest occupied level.
    nested = cluster_beats(rng, [(1, 2000), (14, 100), (18, 100), (24, 100), (30, 100), (40, 100)])
    threshold_set = expect_set(nested)[1]
    second = taken_splits(threshold_set, 2)[1]
    inner = [split for split in taken_splits(threshold_set, 3) if split.lo == second.lo]
    assert second.lo < 32 and inner and inner[0].lmin < 32, second
    case.frame(nested, probes=extremes)
    check_latest(case, threshold_set)

    # Of the four ranges at level 3 only the top one [42, 63] splits, and its threshold moves
    # one level down in each of four iterations.
    sliding = cluster_beats(rng, [(0, 1758), (15, 1627), (32, 928), (43, 21), (46, 21), (48, 5),
                                  (49, 13), (50, 52), (51, 4310), (53, 6), (54, 16), (57, 5)])
    threshold_set = expect_set(sliding)[1]
    third = [split for split in threshold_set.splits if split.level == 3]
    assert len(third) == 4 and not any(split.measured for split in third[:3])
    assert third[3].measured == [50, 49, 48, 47], third[3].measured
    case.frame(sliding, probes=extremes)
    check_latest(case, threshold_set)

    # MIN_COUNT met exactly by the lower side, missed by one, and met exactly by the upper side
    case.write(REG_MIN_COUNT, 42)
    for clusters, segments in (([(14, 42), (40, 100)], 2),
                               ([(14, 41), (40, 101)], 1),
                               ([(10, 100), (46, 42)], 2)):
        exact = cluster_beats(rng, clusters, spread=1)
        threshold_set = expect_set(exact, min_count=42)[1]
        first = threshold_set.splits[0]
        assert (first.n_lo, first.n_hi) == (clusters[0][1], clusters[1][1])
        assert threshold_set.seg_count == segments, threshold_set.seg_count
        case.frame(exact, probes=extremes)
        check_latest(case, threshold_set)

    # random clusters under random limits
    for _ in range(6):
        levels = sorted(rng.sample(range(64), rng.randint(3, 8)))
        clusters = [(level, rng.randint(12, 300)) for level in levels]
        seg_ctrl = (rng.randint(1, 11) << 8) | rng.randint(2, 8)
        min_count = rng.choice([0, 16, 40, 100])
        case.write(REG_SEG_CTRL, seg_ctrl)
        case.write(REG_MIN_COUNT, min_count)
        frame = cluster_beats(rng, clusters, spread=3)
        threshold_set = expect_set(frame, seg_ctrl=seg_ctrl, min_count=min_count,
                                   sweep_width=width)[1]
        case.frame(frame, probes=extremes)
        check_latest(case, threshold_set)
    case.finish()
    return case


WORST_MARGINAL = [2, 0, 0, 0, 0, 0, 0, 148, 0, 0, 0, 2, 9, 1, 0, 0, 0, 0, 0, 0, 0, 16, 0, 13, 0,
                  0, 0, 0, 0, 0, 0, 107, 1, 56, 15, 61, 50, 9, 100, 0, 71, 13, 105, 37, 0, 0, 10,
                  4, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 208, 0, 111, 80, 63]


def case_worstcase(seed, width):
    case = Case("worstcase", seed, width)
    rng = case.rng
    case.reset()
    seg_ctrl = 0x0F08
    level_pairs = []
    for level, count in enumerate(WORST_MARGINAL):
        for _ in range(count):
            level_pairs.append((level, level))
    beats = level_beats(rng, level_pairs)
    _, threshold_set = expect_set(beats, seg_ctrl=seg_ctrl, sweep_width=width)
    assert threshold_set.marginal == WORST_MARGINAL
    limit = dm.max_iterations_of(seg_ctrl, width)
    first = threshold_set.splits[0]
    assert len(first.measured) == limit and not first.converged
    if width == 8:
        assert threshold_set.seg_count == 8
    unclamped = dm.segment_levels(threshold_set.marginal, 8, 15, 16)[0]
    assert [lo for lo, _ in unclamped[1:]] != threshold_set.boundaries[:len(unclamped) - 1] or \
        len(unclamped) != threshold_set.seg_count
    case.write(REG_SEG_CTRL, seg_ctrl)
    case.until(case.clear_done + 4)
    eof_edge = case.pass1(beats)
    case.idle(20)
    case.read(REG_STATE)
    case.settle(eof_edge)
    case.read_set()
    case.read_counters()
    case.idle(16)
    case.pass2(beats)
    check_latest(case, threshold_set)

    # then the longest turnaround found, as a frame of its own
    threshold_set = longest_frame(case, width)
    case.finish()
    check_latest(case, threshold_set)
    return case


# Frames with the longest turnarounds found by model/search_turnaround.py, one for each sweep width:
# SEG_CTRL, MIN_COUNT, the turnaround that the search predicts, and the reference-level marginal.
# The search's output is copied here; at width 8 one count of level 34 is left out so that the
# frame fills whole beats, which leaves the turnaround unchanged.
LONGEST = {
    8: (0x0E0F, 16, 3044, [
        4, 0, 0, 7, 0, 0, 0, 3, 0, 0, 8, 2, 2, 4, 0, 5, 0, 1, 0, 8, 6, 3, 4, 28, 31, 8,
        123, 39, 171, 763, 563, 611, 6923, 11405, 19999, 20000, 0, 7913, 4588, 3279,
        6045, 1252, 944, 0, 76, 1, 45, 30, 1, 0, 0, 0, 0, 0, 1, 2, 6, 202, 32, 773,
        1394, 0, 34, 1803]),
    4: (0x070E, 2, 3532, [
        0, 1, 3, 2, 0, 0, 1, 1, 0, 5, 0, 0, 1, 1, 0, 0, 2, 0, 4, 8, 8, 0, 13, 1, 0, 0,
        3, 1, 5, 16, 6, 26, 106, 14, 19, 0, 1, 0, 202, 1113, 2588, 2023, 0, 0, 6139,
        2608, 2, 0, 20000, 12596, 0, 20000, 2542, 81, 435, 74, 20, 33, 5, 0, 0, 15, 17,
        1]),
}


def longest_frame(case, width):
    """The frame of LONGEST for the width, from a reset, read back and replayed."""
    rng = case.rng
    case.reset()
    seg_ctrl, min_count, cycles, marginal = LONGEST[width]

    # residuals of -1 to 1 level around each reference level, so that every segment has a spread
    level_pairs = []
    for level, count in enumerate(marginal):
        for _ in range(count):
            level_pairs.append((level, max(0, min(63, level + rng.choice([-1, 0, 0, 1])))))
    assert len(level_pairs) % 2 == 0
    beats = level_beats(rng, level_pairs)
    _, threshold_set = expect_set(beats, seg_ctrl=seg_ctrl, min_count=min_count, sweep_width=width)
    assert threshold_set.marginal == marginal
    assert threshold_set.seg_count == 8
    predicted = search_turnaround.turnaround_cycles(marginal, seg_ctrl, min_count, width)[0]
    assert predicted == cycles, predicted

    case.write(REG_SEG_CTRL, seg_ctrl)
    case.write(REG_MIN_COUNT, min_count)
    case.until(case.clear_done + 4)
    eof_edge = case.pass1(beats)
    case.idle(20)
    case.read(REG_STATE)
    case.settle(eof_edge)
    case.read_set()
    case.read_counters()
    case.idle(16)
    case.pass2(beats[:4096] + [(0, 255, 255, 0), (128, 0, 0, 200), (252, 255, 64, 72)])
    return threshold_set


def case_scan_clock(seed, width):
    case = Case("scan_clock", seed, width)
    rng = case.rng
    case.reset()
    case.until(case.clear_done)

    # Shift mode, once the initial clear is over. Ones go in first, so that a netlist with scan
    # chains shows them at scan_out before anything else happens.
    case.shift_mode(1)
    case.idle(CHAIN_FLUSH)
    case.shift_mode(0)
    start = case.edge

    # beats and packets on the shift clock, all of them through plain registers
    beats = random_beats(rng, [3, 17, 40, 62], 40, spread=20)
    case.pass2(beats[:24])
    case.idle(3)
    case.read(REG_ID)
    case.pass2(beats[24:], sof=False)
    case.idle(12)
    case.read(REG_STATUS)
    words = request_words(dm.OP_READ, REG_ID)
    words[-1] ^= 0x8000
    case.quiet()
    case.packet(words)
    case.write(REG_ID, 0x12345678)
    case.read(0x50)
    case.read(REG_PACKET_DROPS)
    case.read(REG_STATE)
    case.read(REG_FRAME_COUNT)
    case.read(REG_STATUS)
    case.until(start + CHAIN_FLUSH)
    case.functional_mode()

    # a reset ends shift mode, and the block then works as after power-up
    case.reset()
    for index in (REG_MODE, REG_K, REG_SEG_CTRL, REG_MIN_COUNT, REG_STATUS, REG_PACKET_DROPS,
                  REG_STATE, REG_SEG_COUNT, REG_BOUNDARY + 1, REG_LOWER):
        case.read(index)
    frame = random_beats(rng, [9, 30, 50], 150, spread=3)
    case.frame(frame, probes=[(0, 255, 255, 0), (128, 0, 0, 200)])
    check_latest(case, expect_set(frame)[1])
    case.finish()
    return case


def case_reset(seed, width):
    case = Case("reset", seed, width)
    rng = case.rng
    case.reset(settle=False)
    release = case.last_reset_release

    # pass-2 beats at R, R + 1 and R + 2
    case.until(release)
    for _ in range(3):
        case.beat(dm.PASS_TWO, pixel_word(9, 9, 9, 9))
    case.write(REG_K, 0x44)
    case.write(REG_MODE, 0x1)

    # clear window edge: a sof at R + 529 is dropped, at R + 530 it opens the pass
    frame = random_beats(rng, [8, 33], 120)
    case.until(release + 529)
    case.beat(dm.PASS_ONE, pixel_word(*frame[0]), sof=1)
    assert case.edge == case.clear_done
    eof_edge = case.pass1(frame)
    case.settle(eof_edge)
    case.read(REG_DROP_COUNT)
    case.read(REG_STATUS)
    case.read(REG_FRAME_COUNT)
    case.read(REG_TURNAROUND)
    case.pass2(frame[:16])
    case.idle(12)

    # reset in mid pass 1; then beats at R, R + 1 and R + 2
    frame = random_beats(rng, [8, 33], 200)
    case.pass1(frame[:100], eof=False)
    case.reset(settle=False)
    header, fcs = request_words(dm.OP_READ, REG_ID)
    case.beat(dm.PASS_PACKET, header, sof=1)
    case.beat(dm.PASS_ONE, pixel_word(*frame[0]), sof=1)
    case.beat(dm.PASS_ONE, pixel_word(*frame[1]), sof=1)
    case.beat(dm.PASS_PACKET, fcs, eof=1)
    case.idle(12)
    case.read(REG_DROP_COUNT)
    case.read(REG_PACKET_DROPS)
    case.read(REG_STATUS)
    case.read(REG_K)
    case.read(REG_MODE)

    # a packet header at R + 1 is ignored, one at R + 2 is accepted
    case.idle(20)
    case.reset(settle=False)
    header, fcs = request_words(dm.OP_READ, REG_K)
    case.idle(1)
    case.beat(dm.PASS_PACKET, header, sof=1)
    case.beat(dm.PASS_PACKET, request_words(dm.OP_READ, REG_MODE)[0], sof=1)
    case.beat(dm.PASS_PACKET, request_words(dm.OP_READ, REG_MODE)[1], eof=1)
    case.idle(12)
    case.read(REG_PACKET_DROPS)

    # reset in a turnaround
    frame = random_beats(rng, [5, 25, 45], 150)
    eof_edge = case.frame(frame, read_back=False)
    case.read(REG_TURNAROUND)
    frame = random_beats(rng, [6, 26], 100)
    eof_edge = case.pass1(frame)
    case.idle(300)
    case.read(REG_STATE)
    case.idle(12)
    case.reset()
    case.idle(12)
    case.read(REG_FRAME_COUNT)
    case.read(REG_TURNAROUND)
    case.read(REG_STATE)
    case.until(eof_edge + SETTLED)
    case.pass2(frame[:12])
    case.idle(12)
    case.read(REG_STATUS)
    case.read_set()

    # reset in pass 2 with beats in flight
    frame = random_beats(rng, [9, 40], 150)
    eof_edge = case.frame(frame, read_back=False)
    case.read(REG_TURNAROUND)
    case.until(eof_edge + SETTLED + 200)
    case.idle(1)
    frame = random_beats(rng, [10, 41], 80)
    eof_edge = case.pass1(frame)
    case.settle(eof_edge)
    case.read(REG_TURNAROUND)
    case.pass2(frame[:40], eof=False)
    case.reset()
    case.pass2(frame[40:], sof=False)
    case.idle(12)
    case.read(REG_STATE)
    case.read(REG_STATUS)

    # reset in a packet
    case.wait_responder()
    words = request_words(dm.OP_WRITE, REG_K, 0x11)
    case.packet(words[:2], eof=False)
    case.reset()
    case.beat(dm.PASS_PACKET, words[2], eof=1)
    case.idle(12)
    case.read(REG_K)
    case.read(REG_PACKET_DROPS)

    # reset in a response, after its first and after its second beat
    for cut in (7, 8):
        case.wait_responder()
        case.idle(4)
        eof_edge = case.read(REG_ID)
        case.until(eof_edge + cut - 2)
        case.reset()
        case.idle(12)
        case.read(REG_ID)
    case.finish()
    return case


def random_step(case):
    """One random beat, packet or idle run; a packet waits until it is carried out."""
    rng = case.rng
    choice = rng.random()
    if choice < 0.35:
        case.idle(rng.randrange(1, 6))
    elif choice < 0.55:
        sof = int(rng.random() < 0.08)
        eof = int(rng.random() < 0.05)
        case.beat(dm.PASS_ONE, pixel_word(*random_beats(rng, [2, 20, 40, 60], 1, 5)[0]), sof, eof)
    elif choice < 0.75:
        sof = int(rng.random() < 0.1)
        eof = int(rng.random() < 0.1)
        case.beat(dm.PASS_TWO, rng.getrandbits(32), sof, eof)
    elif choice < 0.92:
        index = rng.choice([REG_ID, REG_MODE, REG_K, REG_SEG_CTRL, REG_MIN_COUNT, REG_STATUS,
                            REG_DROP_COUNT, REG_PACKET_DROPS, REG_STATE, REG_BOUNDARY + 1,
                            REG_LOWER, 0x50])
        if rng.random() < 0.3 and index in dm.WRITE_MASKS:
            value = {REG_MODE: rng.choice([1, 2, 3, 7]), REG_K: rng.randrange(256),
                     REG_SEG_CTRL: rng.getrandbits(12), REG_MIN_COUNT: rng.randrange(64)}[index]
            words = request_words(dm.OP_WRITE, index, value)
        else:
            words = request_words(dm.OP_READ, index)
        if rng.random() < 0.15:
            words[-1] ^= 1 << rng.randrange(16)
        case.packet(words, gap=rng.choice([0, 0, 1, 3]))
        case.idle(dm.READ_EDGE + 1)
    else:
        case.beat(dm.PASS_PACKET, rng.getrandbits(32), int(rng.random() < 0.5),
                  int(rng.random() < 0.5))


def attempt(case, action, tries=50):
    """Run a random step, drawing again when it lands on an unsure cycle."""
    for _ in range(tries):
        saved = (copy.deepcopy(case.model), len(case.records), case.rng.getstate(),
                 case.noise.getstate(), case.last_reset_release, case.read_quiet)
        try:
            action()
            return
        except dm.TimingError:
            (case.model, length, rng_state, noise_state, case.last_reset_release,
             case.read_quiet) = saved
            del case.records[length:]
            case.rng.setstate(rng_state)
            case.rng.random()
            case.noise.setstate(noise_state)
    raise RuntimeError(f"{case.name}: no timing-safe draw")


def random_traffic(case, cycles):
    end = case.edge + cycles
    while case.edge < end:
        attempt(case, lambda: random_step(case))


def case_random_reset(seed, width):
    case = Case("random_reset", seed, width, noisy_idle=True)
    rng = case.rng
    case.reset()
    case.idle(rng.randrange(0, 40))
    for _ in range(6):
        random_traffic(case, rng.randrange(200, 900))

        def cut():
            case.reset()
            case.idle(rng.randrange(0, 6))
            case.read(REG_FRAME_COUNT)
            case.read(REG_MODE)
        attempt(case, cut)

        levels = rng.sample(range(1, 63), 3)
        frame = random_beats(rng, levels, rng.randrange(100, 300), spread=4)

        def checked():
            case.idle(rng.randrange(0, 20))
            case.frame(frame)
        attempt(case, checked)
        check_latest(case, expect_set(frame)[1])
    case.finish()
    return case


CASES = [
    ("workload", case_workload, 1),
    ("hazards", case_hazards, 2),
    ("saturation", case_saturation, 3),
    ("packets", case_packets, 4),
    ("order", case_order, 5),
    ("segments", case_segments, 6),
    ("worstcase", case_worstcase, 7),
    ("reset", case_reset, 8),
    ("random_reset", case_random_reset, 9),
    ("splits", case_splits, 10),
    ("scan_clock", case_scan_clock, 11),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--sweep-width", type=int, choices=(4, 8), default=8)
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, build, seed in CASES:
        if arguments.cases and name not in arguments.cases:
            continue
        case = build(seed, arguments.sweep_width)
        case.check_turnarounds_read()
        case.write_files(arguments.out)
        print(f"{name}: {len(case.records)} cycles, {len(case.model.pixels)} pixel beats, "
              f"{len(case.model.responses)} response beats")


if __name__ == "__main__":
    main()
