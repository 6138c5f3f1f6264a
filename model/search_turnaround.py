#!/usr/bin/env python3
"""Search for the reference-level marginal whose turnaround is longest."""

import argparse
import json
import math
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc_model as dm  # noqa: E402

# Step lengths of the sequencer, as the interface specification gives them (section Turnaround)
# and as the RTL measures them. Sweep A and sweep B depend on the sweep width only.
SWEEP_A_END = {8: 539, 4: 1051}
SWEEP_B = {8: 524, 4: 1036}
COMPLETION = 1
LEVEL_SETUP = 1
CANDIDATE_TAKE = 1
IDLE_LEVEL = 1
ITERATION_PIPELINE = 4
SPLIT_DIVIDES = 20
SEGMENT_THRESHOLDS = 50
EMPTY_SEGMENT_THRESHOLDS = 2
LEVELS_OF_SPLITTING = 3


def groups(lo, hi):
    """Marginal rows of four levels that a scan of [lo, hi] reads."""
    return (hi >> 2) - (lo >> 2) + 1


def segment_counts(marginal, ranges):
    return [sum(marginal[lo:hi + 1]) for lo, hi in ranges]


def turnaround_cycles(marginal, seg_ctrl, min_count, sweep_width=8):
    """Turnaround length of a frame with this reference-level marginal.

    The splits come from the reference model. A level runs while segments are left and it has
    candidates. Each iteration scans the first split still active and then runs two divides for
    every active split, while the scans of the later splits overlap those divides.
    """
    max_segments = dm.max_segments_of(seg_ctrl)
    ranges, splits = dm.segment_levels(marginal, max_segments,
                                       dm.max_iterations_of(seg_ctrl, sweep_width),
                                       dm.min_count_of(min_count))
    cycles = SWEEP_A_END[sweep_width] + SWEEP_B[sweep_width] + COMPLETION
    segments = 1
    levels_run = 0
    for level in range(1, LEVELS_OF_SPLITTING + 1):
        candidates = [split for split in splits if split.level == level]
        if not candidates or segments >= max_segments:
            break
        levels_run += 1
        cycles += LEVEL_SETUP + CANDIDATE_TAKE * len(candidates)
        iterations = max(len(split.measured) for split in candidates)
        if iterations == 0:
            cycles += IDLE_LEVEL
        for iteration in range(1, iterations + 1):
            active = [split for split in candidates if len(split.measured) >= iteration]
            cycles += ITERATION_PIPELINE + groups(active[0].lo, active[0].hi)
            cycles += SPLIT_DIVIDES * len(active)
        segments += sum(1 for split in candidates if split.taken)
    if levels_run < LEVELS_OF_SPLITTING:
        cycles += LEVEL_SETUP
    for count in segment_counts(marginal, ranges):
        cycles += SEGMENT_THRESHOLDS if count else EMPTY_SEGMENT_THRESHOLDS
    return cycles, ranges, splits


def derived_bound(sweep_width=8):
    """The specification's bound: every level runs the clamp with all its splits over 16 rows."""
    limit = dm.ITERATION_CLAMP[sweep_width]
    cycles = SWEEP_A_END[sweep_width] + SWEEP_B[sweep_width] + COMPLETION
    cycles += LEVELS_OF_SPLITTING * LEVEL_SETUP
    for level in range(1, LEVELS_OF_SPLITTING + 1):
        splits = 2 ** (level - 1)
        cycles += CANDIDATE_TAKE * splits
        cycles += limit * (ITERATION_PIPELINE + groups(0, 63) + SPLIT_DIVIDES * splits)
    return cycles + 8 * SEGMENT_THRESHOLDS


class Search:
    """Simulated annealing over the marginal and the segmentation settings."""

    def __init__(self, rng, sweep_width, level_max, total_max):
        self.rng = rng
        self.sweep_width = sweep_width
        self.level_max = level_max
        self.total_max = total_max
        self.evaluations = 0

    def score(self, state):
        marginal, seg_ctrl, min_count = state
        self.evaluations += 1
        return turnaround_cycles(marginal, seg_ctrl, min_count, self.sweep_width)[0]

    def random_state(self):
        marginal = [0] * dm.LEVELS
        for level in self.rng.sample(range(dm.LEVELS), self.rng.randint(8, 40)):
            marginal[level] = self.rng.randint(1, self.level_max // 4)
        seg_ctrl = (self.rng.randint(1, 15) << 8) | self.rng.randint(1, 8)
        return self.fit((marginal, seg_ctrl, self.rng.choice([0, 1, 4, 16])))

    def fit(self, state):
        marginal, seg_ctrl, min_count = state
        marginal = [max(0, min(self.level_max, count)) for count in marginal]
        total = sum(marginal)
        if total > self.total_max:
            marginal = [count * self.total_max // total for count in marginal]
        return marginal, seg_ctrl, min_count

    def neighbour(self, state):
        marginal, seg_ctrl, min_count = list(state[0]), state[1], state[2]
        rng = self.rng
        move = rng.random()
        level = rng.randrange(dm.LEVELS)
        if move < 0.45:
            marginal[level] = int(marginal[level] * math.exp(rng.gauss(0, 0.4))) + rng.randint(-3, 3)
        elif move < 0.6:
            marginal[level] = 0 if marginal[level] else rng.randint(1, self.level_max // 8)
        elif move < 0.75:
            other = max(0, min(dm.LEVELS - 1, level + rng.choice([-1, 1])))
            share = rng.randint(0, max(1, marginal[level] // 2))
            marginal[level] -= share
            marginal[other] += share
        elif move < 0.85:
            start = rng.randrange(dm.LEVELS - 8)
            width = rng.randint(2, 8)
            factor = math.exp(rng.gauss(0, 0.3))
            for index in range(start, start + width):
                marginal[index] = int(marginal[index] * factor)
        elif move < 0.92:
            seg_ctrl = (rng.randint(0, 15) << 8) | (seg_ctrl & 0xF)
        elif move < 0.97:
            seg_ctrl = (seg_ctrl & 0xF00) | rng.randint(0, 15)
        else:
            min_count = rng.choice([0, 1, 2, 4, 8, 16, 32])
        return self.fit((marginal, seg_ctrl, min_count))

    def anneal(self, state, evaluations, start_temperature=60.0, end_temperature=0.5):
        current = state
        current_score = self.score(current)
        best, best_score = current, current_score
        for step in range(evaluations):
            progress = step / evaluations
            temperature = start_temperature * (end_temperature / start_temperature) ** progress
            candidate = self.neighbour(current)
            candidate_score = self.score(candidate)
            delta = candidate_score - current_score
            if delta >= 0 or self.rng.random() < math.exp(delta / temperature):
                current, current_score = candidate, candidate_score
                if current_score > best_score:
                    best, best_score = current, current_score
        return best, best_score


def describe(state, sweep_width):
    marginal, seg_ctrl, min_count = state
    cycles, ranges, splits = turnaround_cycles(marginal, seg_ctrl, min_count, sweep_width)
    lines = [f"turnaround {cycles} cycles at SWEEP_WIDTH {sweep_width} "
             f"(derived bound {derived_bound(sweep_width)})",
             f"SEG_CTRL {seg_ctrl:#06x} (MAX_SEGMENTS {dm.max_segments_of(seg_ctrl)}, "
             f"MAX_ITERATIONS {dm.max_iterations_of(seg_ctrl, sweep_width)} after the clamp), "
             f"MIN_COUNT {min_count}",
             f"{len(ranges)} segments {ranges}, {sum(marginal)} pairs",
             f"marginal {marginal}"]
    for split in splits:
        lines.append(f"  level {split.level} range [{split.lo}, {split.hi}] iterations "
                     f"{len(split.measured)} thresholds {split.measured} "
                     f"{'converged' if split.converged else 'not converged'}"
                     f"{', taken' if split.taken else ''}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--evaluations", type=int, default=200000, help="frames tried in each restart")
    parser.add_argument("--restarts", type=int, default=4)
    parser.add_argument("--sweep-width", type=int, choices=(4, 8), default=8)
    parser.add_argument("--level-max", type=int, default=2000, help="largest count of one level")
    parser.add_argument("--total-max", type=int, default=30000, help="largest count of the frame")
    parser.add_argument("--temperature", type=float, default=60.0, help="starting temperature")
    parser.add_argument("--start", help="JSON file of a frame to start every restart from")
    parser.add_argument("--save", help="JSON file for the best frame found")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    search = Search(rng, arguments.sweep_width, arguments.level_max, arguments.total_max)
    began = time.monotonic()
    best, best_score = None, -1
    given = None
    if arguments.start:
        with open(arguments.start) as handle:
            saved = json.load(handle)
        given = search.fit((saved["marginal"], saved["seg_ctrl"], saved["min_count"]))
    for restart in range(arguments.restarts):
        # odd restarts heat the best frame so far again, even ones start afresh
        if given:
            start = given
        else:
            start = best if restart % 2 else search.random_state()
        state, score = search.anneal(start, arguments.evaluations, arguments.temperature)
        print(f"restart {restart}: {score} cycles", flush=True)
        if score > best_score:
            best, best_score = state, score
    elapsed = time.monotonic() - began
    print(f"searched {elapsed:.0f} s, {search.evaluations} frames, seed {arguments.seed}")
    print(describe(best, arguments.sweep_width))
    if arguments.save:
        marginal, seg_ctrl, min_count = best
        with open(arguments.save, "w") as handle:
            json.dump({"sweep_width": arguments.sweep_width, "cycles": best_score,
                       "seg_ctrl": seg_ctrl, "min_count": min_count, "marginal": marginal},
                      handle)
            handle.write("\n")


if __name__ == "__main__":
    main()
