#!/usr/bin/env python3
"""Write the testbench cases of the respin versions: each base case again, and each change's own."""

import argparse
import contextlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc_model as dm  # noqa: E402
import gen_cases  # noqa: E402
from dsc_model import (REG_ID, REG_MODE, REG_PACKET_DROPS, REG_STATUS,  # noqa: E402
                       pixel_word, request_words)
from gen_cases import pixel_of, visible  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHANGE_A = {"full_scale_skip": True}
CHANGE_B = {"saturation_flag": True}

FULL = dm.FULL_SCALE_LEVEL
MODE_SKIP = 0x7
MODE_COUNT = 0x3


def variant_case(switches):
    """The generator's Case with the model of one version."""

    class VariantCase(gen_cases.Case):
        def __init__(self, name, seed, sweep_width, noisy_idle=False):
            super().__init__(name, seed, sweep_width, noisy_idle)
            self.model = dm.Model(sweep_width, **switches)

    return VariantCase


@contextlib.contextmanager
def base_cases_with(switches):
    """Run the base generator's case builders with the model of one version. They make their
    Case by name from their own module, so the name is pointed at the version's Case for the
    duration."""
    base = gen_cases.Case
    gen_cases.Case = variant_case(switches)
    try:
        yield
    finally:
        gen_cases.Case = base


# Change A

def full_scale_beats(rng, lane_sequences):
    """Beats from two lanes' (reference level, test level) sequences of equal length."""
    return [(pixel_of(ref0, rng), pixel_of(test0, rng), pixel_of(ref1, rng), pixel_of(test1, rng))
            for (ref0, test0), (ref1, test1) in zip(*lane_sequences)]


def hazard_run(pattern, neighbour, filler):
    """A full-scale pair and a counted pair of the same memory word (or bank) in adjacent cycles:
    the skipped update sits between two counted ones at distance 2, just after one, just before
    one, and twice in a row."""
    return [neighbour, pattern, neighbour, filler,
            neighbour, filler, pattern, neighbour, filler,
            pattern, pattern, neighbour, filler, filler]


def full_scale_frame(rng, kind, background_levels, background_count):
    """Lane sequences holding full-scale pairs of one kind ('ref', 'test', 'both' or 'all') among
    ordinary hits. Returns the beats and the watched (lane, bin) entries."""
    sequences = [[], []]
    watched = set()
    for lane in (0, 1):
        other = 1 - lane
        for _ in range(background_count):
            ref = rng.choice(background_levels)
            sequences[lane].append((ref, max(0, min(62, ref + rng.randint(-2, 3)))))

        # Pairs just below full scale with a negative residual, so that a count at level 62 or
        # 63 with no residual still moves the top segment's mean.
        for _ in range(rng.randrange(12, 24)):
            ref = rng.randrange(58, 63)
            sequences[lane].append((ref, ref - rng.randint(3, 12)))
        rng.shuffle(sequences[lane])
        patterns = []
        for ref in background_levels:
            if kind in ("test", "all"):
                patterns.append(((ref, FULL), (ref, FULL - 1)))
            if kind in ("ref", "all"):
                test = max(0, min(62, ref + rng.randint(-6, 6)))
                patterns.append(((FULL, test), (FULL - 1, test)))
            if kind in ("both", "all"):
                patterns.append(((FULL, FULL), (FULL - 1, FULL - 1)))
        for pattern, neighbour in patterns:
            filler = (rng.choice(background_levels), rng.randrange(0, 40))
            run = hazard_run(pattern, neighbour, filler)
            position = rng.randrange(len(sequences[lane]) + 1)
            sequences[lane][position:position] = run
            watched.add((lane, pattern))
            watched.add((lane, neighbour))
            # the same full-scale pair on this lane while the other lane counts its neighbour
            sequences[lane].append(pattern)
            sequences[other].append(neighbour)
            watched.add((other, neighbour))
    length = max(len(sequences[0]), len(sequences[1]))
    for lane in (0, 1):
        while len(sequences[lane]) < length:
            ref = rng.choice(background_levels)
            sequences[lane].append((ref, ref))
    return full_scale_beats(rng, sequences), watched


def expected(beats, lanes=(True, True), skip=False):
    copies = dm.histogram_of(beats, lanes, skip)
    return copies, dm.compute_set(copies[0], copies[1], dm.K_RESET, dm.SEG_CTRL_RESET,
                                  dm.MIN_COUNT_RESET)


def expected_partly(beats, skips):
    """The set when each beat has its own skip setting."""
    copies = [[0] * dm.BINS, [0] * dm.BINS]
    for beat, skip in zip(beats, skips):
        single = dm.histogram_of([beat], skip_full_scale=skip)
        for lane in (0, 1):
            copies[lane] = [a + b for a, b in zip(copies[lane], single[lane])]
    return copies, dm.compute_set(copies[0], copies[1], dm.K_RESET, dm.SEG_CTRL_RESET,
                                  dm.MIN_COUNT_RESET)


def insensitive(beats, watched, lanes=(True, True), skip=False):
    """Watched bins whose count, one more or one less, leaves the set read back unchanged."""
    copies, threshold_set = expected(beats, lanes, skip)
    reference = visible(threshold_set)
    missed = []
    for lane, (ref, test) in sorted(watched):
        if not lanes[lane]:
            continue
        index = ref * dm.LEVELS + test
        for delta in (-1, 1):
            changed = [copies[0][:], copies[1][:]]
            changed[lane][index] += delta
            if changed[lane][index] < 0:
                continue
            other = dm.compute_set(changed[0], changed[1], dm.K_RESET, dm.SEG_CTRL_RESET,
                                   dm.MIN_COUNT_RESET)
            if visible(other) == reference:
                missed.append((lane, ref, test, delta))
    return missed


def sensitive_frame(rng, kind, lanes=(True, True), opening=None, tries=400):
    """A frame in which the skip changes the set, and every watched bin shows in it with the skip
    on and off. An opening beat, given as two lanes' level pairs, leads the frame."""
    for _ in range(tries):
        levels = sorted(rng.sample(range(4, 56), 3))
        beats, watched = full_scale_frame(rng, kind, levels, rng.randrange(30, 90))
        if opening is not None:
            beats.insert(0, full_scale_beats(rng, [[opening[0]], [opening[1]]])[0])
            watched |= {(0, opening[0]), (1, opening[1])}
        if visible(expected(beats, lanes, True)[1]) == visible(expected(beats, lanes)[1]):
            continue
        if insensitive(beats, watched, lanes, True) or insensitive(beats, watched, lanes):
            continue
        return beats
    raise RuntimeError(f"no {kind} frame in which every watched bin shows")


def full_frame(case, beats, mode, lanes=(True, True)):
    """One frame under a MODE value, with the set read back and checked."""
    case.write(REG_MODE, mode)
    case.frame(beats)
    case.read(REG_MODE)
    skip = case.model.full_scale_skip and bool(mode & dm.MODE_FULL_SCALE_SKIP)
    gen_cases.check_latest(case, expected(beats, lanes, skip)[1])
    check_full_scale_count(case, beats)


def check_full_scale_count(case, beats):
    pairs = sum(dm.full_scale_pair(beat[0], beat[1]) + dm.full_scale_pair(beat[2], beat[3])
                for beat in beats)
    assert case.model.full_scale_count == pairs > 0


def scenario_full_scale_kinds(case):
    """Full scale on the reference, on the test and on both, on each lane, skipped."""
    for kind in ("test", "ref", "both"):
        full_frame(case, sensitive_frame(case.rng, kind), MODE_SKIP)


def scenario_full_scale_counted(case):
    """The same patterns with the bit clear, counted as in the base."""
    full_frame(case, sensitive_frame(case.rng, "all"), MODE_COUNT)


def scenario_full_scale_lanes(case):
    """One lane enabled with the bit set: a disabled lane adds nothing whatever the bit."""
    for mode, lanes in ((0x5, (True, False)), (0x6, (False, True))):
        full_frame(case, sensitive_frame(case.rng, "all", lanes), mode, lanes)


def scenario_full_scale_mode_change(case):
    """The bit written between frames and in mid pass: each pass keeps the copy made at its sof,
    the sof beat included, which holds a full-scale pair on each lane."""
    rng = case.rng
    opening = ((20, FULL), (FULL, 33))
    frames = [sensitive_frame(rng, kind, opening=opening) for kind in ("test", "both", "ref")]

    # A bit that took effect at once, or a sof beat that used the copy of the pass before, would
    # each change the sets read back.
    half = [len(beats) // 2 for beats in frames]
    for beats, middle, skip in zip(frames, half, (False, True, False)):
        wrong = [skip] + [not skip] * (middle - 1) + [skip] * (len(beats) - middle)
        right = visible(expected(beats, skip=skip)[1])
        assert visible(expected_partly(beats, wrong)[1]) != right
        wrong = [not skip] * middle + [skip] * (len(beats) - middle)
        assert visible(expected_partly(beats, wrong)[1]) != right

    # clear at the sof, set in mid pass: this pass counts every pair
    case.write(REG_MODE, MODE_COUNT)
    case.until(max(case.edge, case.clear_done))
    case.pass1(frames[0][:half[0]], eof=False)
    case.write(REG_MODE, MODE_SKIP)
    case.idle(dm.GUARD_CYCLES + 4)
    eof_edge = case.pass1(frames[0][half[0]:], sof=False)
    replay(case, frames[0], eof_edge, skip=False)

    # the next pass skips from its sof beat on, and clearing the bit in mid pass changes nothing
    case.pass1(frames[1][:half[1]], eof=False)
    case.write(REG_MODE, MODE_COUNT)
    case.idle(dm.GUARD_CYCLES + 4)
    eof_edge = case.pass1(frames[1][half[1]:], sof=False)
    replay(case, frames[1], eof_edge, skip=case.model.full_scale_skip)

    # and the pass after that counts again from its sof beat
    eof_edge = case.pass1(frames[2])
    replay(case, frames[2], eof_edge, skip=False)


def replay(case, beats, eof_edge, skip):
    case.settle(eof_edge)
    case.idle(4)
    case.pass2(beats)
    case.idle(12)
    case.read_set()
    case.read_counters()
    case.read(REG_MODE)
    gen_cases.check_latest(case, expected(beats, skip=skip)[1])
    check_full_scale_count(case, beats)


# Change B

SATURATE = dm.COUNT_MAX

# One bin in each bank of each copy (the bank is test level bits 2:1), in bank order. The bin
# of bank 1 is the same in both copies, so its merged count goes past 65,535.
LANE_BINS = [[(10, 8), (10, 10), (10, 12), (10, 14)],
             [(40, 33), (10, 10), (40, 37), (40, 39)]]
QUIET_BINS = [(25, 25), (50, 49)]


def pair_pixels(rng, bin_levels):
    ref, test = bin_levels
    return pixel_of(ref, rng), pixel_of(test, rng)


def status_reads(case, count=2):
    for _ in range(count):
        case.read(REG_STATUS)


def hit(case, lane, bin_levels):
    """One pass-1 beat: this lane on the bin, the other lane on a bin far from saturation."""
    rng = case.rng
    pairs = [pair_pixels(rng, QUIET_BINS[0]), pair_pixels(rng, QUIET_BINS[1])]
    pairs[lane] = pair_pixels(rng, bin_levels)
    case.quiet()
    case.beat(dm.PASS_ONE, pixel_word(*pairs[0], *pairs[1]))


def fill(case, lane_bins, count, sof=True):
    """Beats that hit every listed bin of both lanes count times, the lanes in step."""
    rng = case.rng
    length = max(len(lane_bins[0]), len(lane_bins[1]))
    beats = []
    for position in range(count * length):
        pairs = []
        for lane in (0, 1):
            bins = lane_bins[lane]
            if position < count * len(bins):
                pairs += pair_pixels(rng, bins[position % len(bins)])
            else:
                pairs += pair_pixels(rng, QUIET_BINS[lane])
        beats.append(tuple(pairs))
    case.pass1(beats, sof=sof, eof=False)
    return beats


def saturated(case):
    return bool(case.model.status & dm.ST_SATURATED)


def open_full_bins(case):
    """A bin of each copy at 65,535 in the open pass, or None."""
    model = case.model
    if not model.pass1_open:
        return None
    found = [[index for index, count in enumerate(copy) if count == SATURATE]
             for copy in model.copies]
    if not (found[0] and found[1]):
        return None
    return [[divmod(found[0][0], dm.LEVELS)], [divmod(found[1][0], dm.LEVELS)]]


def full_bins(case):
    """A bin of each copy at 65,535 in the open pass, which is filled here if it has none."""
    lane_bins = open_full_bins(case)
    if lane_bins is not None:
        return lane_bins
    assert not case.model.pass1_open
    lane_bins = [[(5, 60)], [(6, 61)]]
    case.until(max(case.edge, case.clear_done))
    fill(case, lane_bins, SATURATE)
    case.idle(dm.GUARD_CYCLES + 2)
    status_reads(case, 1)
    return lane_bins


def scenario_saturation_banks(case):
    """One bin in each bank of both copies taken to 65,535, one bin to 131,070 merged, sets
    nothing. One more hit in each bank alone then sets the bit, which one read reports and
    clears. The pass stays open with its counts at 65,535."""
    case.until(max(case.edge, case.clear_done))
    fill(case, LANE_BINS, SATURATE)
    case.idle(dm.GUARD_CYCLES + 2)
    assert not saturated(case)
    status_reads(case, 1)
    for lane in (0, 1):
        for bin_levels in LANE_BINS[lane]:
            hit(case, lane, bin_levels)
            assert saturated(case)
            case.idle(dm.GUARD_CYCLES + 2)
            status_reads(case)

    # both lanes in one beat, and the bit together with another STATUS bit
    case.quiet()
    case.beat(dm.PASS_ONE, pixel_word(*pair_pixels(case.rng, LANE_BINS[0][2]),
                                      *pair_pixels(case.rng, LANE_BINS[1][3])))
    case.beat(dm.PASS_ONE, pixel_word(1, 2, 3, 4), sof=1)
    case.idle(dm.GUARD_CYCLES + 2)
    assert case.model.status == dm.ST_SATURATED | dm.ST_PASS1_RESTART
    status_reads(case)


def scenario_saturation_reads(case):
    """Reads that are not carried out clear nothing: a read discarded in the busy window, one
    with a bad FCS, one refused for its length, and a refused write to STATUS."""
    lane_bins = full_bins(case)
    hit(case, 1, lane_bins[1][0])
    case.idle(dm.GUARD_CYCLES + 2)

    first_eof = case.read(REG_ID)
    case.until(first_eof + 4)
    case.packet(request_words(dm.OP_READ, REG_STATUS))
    case.idle(12)
    words = request_words(dm.OP_READ, REG_STATUS)
    words[-1] ^= 0x0004
    case.wait_responder()
    case.packet(words)
    case.idle(12)
    header = request_words(dm.OP_READ, REG_STATUS)[0]
    case.wait_responder()
    case.packet([header, 0, dm.packet_fcs([header, 0])])
    case.write(REG_STATUS, 0)
    case.read(REG_PACKET_DROPS)
    assert case.model.status == dm.ST_SATURATED | dm.ST_PACKET_DROPPED
    status_reads(case)


def scenario_saturation_turnaround(case):
    """Pass-1 beats dropped in the turnaround find their bins still at 65,535 and set nothing,
    and after the turnaround the counts start from 0."""
    lane_bins = full_bins(case)
    hit(case, 0, lane_bins[0][0])
    eof_edge = case.edge
    case.beat(dm.PASS_ONE, pixel_word(*pair_pixels(case.rng, QUIET_BINS[0]),
                                      *pair_pixels(case.rng, QUIET_BINS[1])), eof=1)
    case.idle(dm.GUARD_CYCLES + 2)
    assert saturated(case)
    status_reads(case, 1)
    case.quiet()
    for _ in range(20):
        case.beat(dm.PASS_ONE, pixel_word(*pair_pixels(case.rng, lane_bins[0][0]),
                                          *pair_pixels(case.rng, lane_bins[1][0])))
    case.idle(dm.GUARD_CYCLES + 2)
    assert case.model.status == dm.ST_PASS1_DROPPED
    status_reads(case)
    case.settle(eof_edge)
    case.read_set()
    fill(case, lane_bins, 4)
    case.idle(dm.GUARD_CYCLES + 2)
    status_reads(case, 1)


def scenario_saturation_reset(case):
    """Reset clears the bit, and the initial clear the counts."""
    lane_bins = full_bins(case)
    hit(case, 0, lane_bins[0][0])
    case.idle(dm.GUARD_CYCLES + 2)
    status_reads(case, 1)
    hit(case, 1, lane_bins[1][0])
    case.idle(dm.GUARD_CYCLES + 2)
    assert saturated(case)
    case.reset()
    status_reads(case, 1)
    case.until(case.clear_done)
    fill(case, lane_bins, 3)
    case.idle(dm.GUARD_CYCLES + 2)
    status_reads(case, 1)


def scenario_saturation_clear_edge(case):
    """With the model's saturation_delay set to one implementation's own, a saturation sets the bit
    one edge before, at and one edge after the edge of a STATUS read, each followed by a second
    read. The set at the read's edge must win over its clear."""
    delay = case.model.saturation_delay
    assert delay is not None and delay >= dm.READ_EDGE + 2
    lane_bins = full_bins(case)
    for offset in (-1, 0, 1):
        case.idle(dm.GUARD_CYCLES + 2)
        case.wait_responder()
        header, fcs = request_words(dm.OP_READ, REG_STATUS)
        case.beat(dm.PASS_PACKET, header, sof=1)
        hit_edge = case.edge
        case.beat(dm.PASS_ONE, pixel_word(*pair_pixels(case.rng, lane_bins[0][0]),
                                          *pair_pixels(case.rng, QUIET_BINS[1])))
        case.until(hit_edge + delay - dm.READ_EDGE - offset)
        case.beat(dm.PASS_PACKET, fcs, eof=1)
        case.idle(12)
        case.packet(request_words(dm.OP_READ, REG_STATUS))
        case.idle(12)


# cases

SCENARIOS_A = [
    ("full_scale_kinds", scenario_full_scale_kinds),
    ("full_scale_counted", scenario_full_scale_counted),
    ("full_scale_lanes", scenario_full_scale_lanes),
    ("full_scale_mode_change", scenario_full_scale_mode_change),
]

SCENARIOS_B = [
    ("saturation_banks", scenario_saturation_banks),
    ("saturation_reads", scenario_saturation_reads),
    ("saturation_turnaround", scenario_saturation_turnaround),
    ("saturation_reset", scenario_saturation_reset),
]


def build(name, seed, width, switches, scenarios):
    """A case of scenarios in turn. Each starts from a reset, but for the saturation scenarios
    after the first, which take the saturated counts of the open pass before them."""
    case = variant_case(switches)(name, seed, width)
    for scenario_name, scenario in scenarios:
        if not (scenario_name.startswith("saturation") and open_full_bins(case)):
            case.reset()
        scenario(case)
    case.finish()
    return case


def base_case(build_base, seed, width, switches):
    with base_cases_with(switches):
        return build_base(seed, width)


# Each version runs every base case and its changes' own. The bench takes at most twelve runs,
# so the respin runs the scenarios of both changes in one case.
VERSIONS = {
    "eco_a": (CHANGE_A, [("full_scale", 21, SCENARIOS_A)]),
    "eco_b": (CHANGE_B, [("saturated", 22, SCENARIOS_B)]),
    "respin": ({**CHANGE_A, **CHANGE_B}, [("late_changes", 23, SCENARIOS_A + SCENARIOS_B)]),
}


def case_builders(version, width, scenarios_alone):
    """(name, builder) of every case of a version, or of each scenario as a case of its own."""
    switches, own = VERSIONS[version]
    builders = []
    if scenarios_alone:
        for _, seed, scenarios in own:
            for number, scenario in enumerate(scenarios, 1):
                builders.append((scenario[0], lambda scenario=scenario, seed=seed + 100 * number:
                                 build(scenario[0], seed, width, switches, [scenario])))
        return builders
    for name, build_base, seed in gen_cases.CASES:
        builders.append((name, lambda build_base=build_base, seed=seed:
                         base_case(build_base, seed, width, switches)))
    for name, seed, scenarios in own:
        builders.append((name, lambda name=name, seed=seed, scenarios=scenarios:
                         build(name, seed, width, switches, scenarios)))
    return builders


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--version", action="append", choices=sorted(VERSIONS),
                        help="version to write, repeatable; all when not given")
    parser.add_argument("--sweep-width", type=int, choices=(4, 8), default=8)
    parser.add_argument("--out", help="folder for the cases (default tests/cases_VERSION)")
    parser.add_argument("--scenarios", action="store_true",
                        help="write each scenario of the changes as a case of its own, and no "
                             "base case")
    parser.add_argument("--saturation-delay", type=int,
                        help="write only the clear_edge case, for an implementation that sets "
                             "STATUS.SATURATED this many edges after the saturating beat")
    parser.add_argument("cases", nargs="*", help="case names, all when none are given")
    arguments = parser.parse_args()
    if arguments.saturation_delay is not None:
        switches = {**CHANGE_B, "saturation_delay": arguments.saturation_delay}
        case = build("clear_edge", 24, arguments.sweep_width, switches,
                     [("saturation_clear_edge", scenario_saturation_clear_edge)])
        os.makedirs(arguments.out, exist_ok=True)
        case.write_files(arguments.out)
        print(f"clear_edge: {len(case.records)} cycles, delay {arguments.saturation_delay}")
        return
    for version in arguments.version or sorted(VERSIONS):
        folder = arguments.out or os.path.join(REPOSITORY, "tests", f"cases_{version}")
        os.makedirs(folder, exist_ok=True)
        for name, make in case_builders(version, arguments.sweep_width, arguments.scenarios):
            if arguments.cases and name not in arguments.cases:
                continue
            case = make()
            case.write_files(folder)
            print(f"{version} {name}: {len(case.records)} cycles, {len(case.model.pixels)} "
                  f"pixel beats, {len(case.model.responses)} response beats")


if __name__ == "__main__":
    main()
