"""Unit tests of the reference model against figures worked from the specification."""

import os
import sys

import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import dsc_model as dm  # noqa: E402
from gen_cases import Case, SETTLED  # noqa: E402


def single_segment(lower, upper):
    threshold_set = dm.empty_set()
    threshold_set.seg_count = 1
    threshold_set.lower[0] = lower
    threshold_set.upper[0] = upper
    return threshold_set


def marginal_of(levels):
    marginal = [0] * dm.LEVELS
    for level, count in levels.items():
        marginal[level] = count
    return marginal


def boundaries(marginal, max_segments=8, max_iterations=6, min_count=16):
    ranges, _ = dm.segment_levels(marginal, max_segments, max_iterations, min_count)
    return [lo for lo, _ in ranges[1:]]


# frame check sequence

def test_crc_check_value():
    assert dm.crc16_hdlc(b"123456789") == 0x906E


def test_fcs_leaves_the_good_residue():
    words = [0x02040000, 0x00000123]
    fcs = dm.packet_fcs(words)
    register = 0xFFFF
    for byte in dm.words_to_bytes(words) + bytes([fcs & 0xFF, fcs >> 8]):
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ 0x8408 if register & 1 else register >> 1
    assert register == 0xF0B8


# thresholds

def test_worked_threshold_example():
    result = dm.segment_thresholds(1000, 1000, 1000, 0x30)
    assert (result.mean, result.sigma, result.lower, result.upper) == (16, 0, 1, 7)
    threshold_set = single_segment(result.lower, result.upper)
    assert dm.classify_pair(40, 49, threshold_set) == (0, 1, 2)
    assert dm.classify_pair(40, 47, threshold_set) == (0, 0, 0)
    assert dm.classify_pair(40, 40, threshold_set) == (0, 1, 1)


def test_spread_threshold():
    # d = 0 and d = 2 in equal numbers: m = 16, e = 512, v = 256, s = 16, ks = 768
    result = dm.segment_thresholds(100, 100, 200, 0x30)
    assert (result.mean, result.sigma) == (16, 16)
    assert result.lower == -8 - 3
    assert result.upper == 16 + 3


def test_empty_segment_never_flags():
    result = dm.segment_thresholds(0, 0, 0, 0x30)
    assert (result.lower, result.upper, result.mean, result.sigma) == (-256, 255, 0, 0)
    threshold_set = dm.compute_set([0] * dm.BINS, [0] * dm.BINS, 0x30, 0x608, 16)
    assert threshold_set.seg_count == 1 and threshold_set.boundaries == [64] * 7
    assert dm.classify_pair(0, 255, threshold_set) == (0, 0, 0)
    assert dm.classify_pair(255, 0, threshold_set) == (0, 0, 0)


def test_excess_saturates():
    threshold_set = single_segment(-243, -237)
    assert dm.classify_pair(0, 255, threshold_set) == (0, 1, 255)
    assert dm.classify_pair(255, 0, threshold_set) == (0, 1, 12)


# segmentation

def test_two_peaks_split_midway():
    marginal = marginal_of({10: 500, 50: 500})
    ranges, splits = dm.segment_levels(marginal, 8, 6, 16)
    assert ranges == [(0, 30), (31, 63)]
    assert splits[0].measured == [30] and splits[0].converged
    copies = dm.histogram_of([(40, 41, 200, 202)] * 500)
    threshold_set = dm.compute_set(copies[0], copies[1], 0x30, 0x608, 16)
    assert threshold_set.boundaries == [31] + [64] * 6
    assert threshold_set.segment_of(30) == 0 and threshold_set.segment_of(31) == 1


def test_flat_frame_flags_nothing():
    beats = [(ref0, test0, ref1, test1) for ref0 in range(4) for test0 in range(4)
             for ref1 in range(4) for test1 in range(4)]
    case = Case("flat", 1, 8)
    case.reset()
    case.until(case.clear_done)
    eof_edge = case.pass1(beats)
    case.until(eof_edge + SETTLED)
    case.pass2(beats)
    case.finish()
    threshold_set = case.model.latest
    assert threshold_set.seg_count == 1
    assert (threshold_set.lower[0], threshold_set.upper[0]) == (-3, 3)
    assert len(case.model.pixels) == len(beats)
    assert not any(item.flag0 or item.flag1 for item in case.model.pixels)


def test_iteration_limit_keeps_last_measured_threshold():
    # T = 10 gives q_lo = 10 and q_hi = 80, so T' = 11, which then converges
    marginal = marginal_of({0: 3, 10: 1, 20: 1})
    split = dm.run_split(marginal, 0, 63, 1, 1, 1)
    assert split.measured == [10] and not split.converged
    assert boundaries(marginal, max_iterations=1, min_count=1) == [6, 11]
    assert boundaries(marginal, max_iterations=2, min_count=1) == [6, 12]


def test_iteration_limit_clamp():
    assert dm.max_iterations_of(0xF00, 8) == 11
    assert dm.max_iterations_of(0xF00, 4) == 6
    assert dm.max_iterations_of(0x000, 8) == 1
    assert dm.max_segments_of(0x0) == 1
    assert dm.max_segments_of(0xF) == 8


def test_min_count_refuses_split():
    marginal = marginal_of({10: 20, 50: 15})
    assert boundaries(marginal, min_count=16) == []
    assert boundaries(marginal, min_count=15) == [31]
    assert boundaries(marginal_of({10: 20, 50: 1}), min_count=dm.min_count_of(0)) == [31]


def test_max_segments_takes_splits_in_order():
    marginal = marginal_of({5: 100, 15: 100, 45: 100, 55: 100})
    assert boundaries(marginal) == [11, 31, 51]
    assert boundaries(marginal, max_segments=3) == [11, 31]
    assert boundaries(marginal, max_segments=1) == []


def test_single_level_does_not_split():
    assert boundaries(marginal_of({30: 400})) == []
    assert boundaries(marginal_of({5: 150, 6: 90})) == [6]


def test_count_saturates():
    copies = dm.histogram_of([(40, 40, 0, 0)] * 70000, lanes=(True, False))
    assert copies[0][10 * 64 + 10] == 65535
    assert sum(copies[1]) == 0


# cycle model at the ports

def test_busy_window_discard():
    case = Case("busy", 1, 8)
    case.reset()
    case.idle(4)
    first = case.read(dm.REG_ID)
    case.until(first + 7)
    case.packet(dm.request_words(dm.OP_READ, dm.REG_MODE))
    case.idle(20)
    second = case.read(dm.REG_PACKET_DROPS)
    case.until(second + 8)
    case.packet(dm.request_words(dm.OP_READ, dm.REG_STATUS))
    case.finish()
    responses = case.model.responses
    assert [item.request_eof for item in responses[::3]] == [first, second, second + 9]
    assert [item.edge - item.request_eof for item in responses] == [6, 7, 8] * 3
    assert responses[1].data == dm.ID_VALUE
    assert responses[4].data == 1
    assert responses[7].data == dm.ST_PACKET_DROPPED


def test_status_clears_on_read():
    case = Case("status", 1, 8)
    case.reset()
    case.until(case.clear_done)
    case.beat(dm.PASS_ONE, 0)
    case.idle(12)
    case.read(dm.REG_STATUS)
    case.read(dm.REG_STATUS)
    case.finish()
    assert [item.data for item in case.model.responses[1::3]] == [dm.ST_PASS1_ORPHAN, 0]


def test_clear_window_edge():
    case = Case("clear", 1, 8)
    case.reset(settle=False)
    release = case.last_reset_release
    case.until(release + 529)
    case.beat(dm.PASS_ONE, 0, sof=1)
    case.beat(dm.PASS_ONE, 0, sof=1)
    assert case.model.drop_count == 1
    assert case.model.pass1_open and case.model.status == dm.ST_PASS1_DROPPED


def test_write_timing():
    case = Case("writes", 1, 8)
    case.reset()
    case.until(case.clear_done)
    case.beat(dm.PASS_ONE, 0x28282830, sof=1)
    case.idle(12)
    case.write(dm.REG_MODE, 0x1)
    case.write(dm.REG_K, 0x10)
    case.idle(12)
    assert case.model.lanes == (True, True)
    case.beat(dm.PASS_ONE, 0x28282830, eof=1)
    result = case.model.turnaround.result
    assert result.count[0] == 4
    assert (result.mean[0], result.sigma[0], result.lower[0], result.upper[0]) == (16, 16, -3, 11)
    case.idle(12)
    eof_edge = case.write(dm.REG_K, 0x30)
    case.until(eof_edge + dm.READ_EDGE)
    assert case.model.k == 0x10
    case.idle(1)
    assert case.model.k == 0x30


def test_unsure_turnaround_window_is_refused():
    case = Case("unsure", 1, 8)
    case.reset()
    case.until(case.clear_done)
    eof_edge = case.pass1([(0, 0, 0, 0)] * 4)
    case.until(eof_edge + dm.TURNAROUND_UNSURE_FROM)
    with pytest.raises(dm.TimingError):
        case.beat(dm.PASS_TWO, 0, sof=1)


def test_reset_loses_beats_in_flight():
    case = Case("lost", 1, 8)
    case.reset()
    case.beat(dm.PASS_TWO, 1)
    case.beat(dm.PASS_TWO, 2)
    case.idle(2)
    case.reset()
    case.beat(dm.PASS_TWO, 3)
    case.finish()
    assert [item.test1 for item in case.model.pixels] == [1, 3]


# respin: full-scale skip (Change A) and saturation flag (Change B)

from gen_cases_respin import CHANGE_A, CHANGE_B, case_builders, variant_case  # noqa: E402

BOTH_CHANGES = {**CHANGE_A, **CHANGE_B}


def opened_pass(switches, mode):
    """A case with a pass 1 open under a MODE value written well before its sof."""
    case = variant_case(switches)("respin", 1, 8)
    case.reset()
    case.write(dm.REG_MODE, mode)
    case.until(case.clear_done + 20)
    return case


def test_full_scale_example():
    # the example of the specification: lane 0 (253, 120), lane 1 (40, 44)
    for mode, copy0 in ((0x7, 0), (0x3, 1)):
        case = opened_pass(CHANGE_A, mode)
        case.pass1([(253, 120, 40, 44)])
        assert case.model.turnaround is not None
        assert case.model.full_scale_count == 1
        result = case.model.turnaround.result
        assert result.marginal[63] == copy0 and result.marginal[10] == 1
        assert sum(result.marginal) == 1 + copy0


def test_full_scale_kinds_skipped():
    # level 62 (pixel 251) is not full scale
    beats = [(252, 0, 0, 255), (255, 255, 100, 100), (200, 251, 251, 200)]
    copies = dm.histogram_of(beats, skip_full_scale=True)
    assert [sum(copy) for copy in copies] == [1, 2]
    assert copies[0][dm.bin_of(200, 251)] == 1 and copies[1][dm.bin_of(100, 100)] == 1
    assert [sum(copy) for copy in dm.histogram_of(beats)] == [3, 3]


def test_skip_bit_has_no_function_without_change_a():
    for switches in ({}, CHANGE_B):
        case = opened_pass(switches, 0x7)
        case.pass1([(253, 120, 40, 44)])
        assert sum(case.model.turnaround.result.marginal) == 2


def test_skip_copied_at_sof_only():
    case = opened_pass(CHANGE_A, 0x3)
    case.pass1([(252, 4, 252, 4)], eof=False)
    case.idle(12)
    case.write(dm.REG_MODE, 0x7)
    case.idle(12)
    case.beat(dm.PASS_ONE, dm.pixel_word(252, 4, 252, 4), sof=1)
    case.beat(dm.PASS_ONE, dm.pixel_word(252, 4, 252, 4), eof=1)
    assert case.model.turnaround.result.marginal[63] == 6
    assert not case.model.turnaround.valid

    # the next pass takes the bit from its sof beat on
    case.until(case.edge + SETTLED)
    case.pass1([(252, 4, 8, 8), (4, 255, 8, 8)])
    result = case.model.turnaround.result
    assert result.marginal[63] == 0 and result.marginal[1] == 0 and result.marginal[2] == 2
    assert case.model.full_scale_count == 2


def test_disabled_lane_ignores_skip():
    case = opened_pass(CHANGE_A, 0x6)
    case.pass1([(253, 120, 253, 120), (40, 44, 40, 44)])
    assert case.model.turnaround.result.marginal[10] == 1
    assert case.model.turnaround.result.marginal[63] == 0
    assert case.model.full_scale_count == 2


def saturating_pass(switches, hits, lanes=(0,)):
    case = opened_pass(switches, 0x3)
    beat = [8, 8, 12, 12]
    for lane in lanes:
        beat[2 * lane:2 * lane + 2] = [40, 40]
    case.pass1([tuple(beat)] * hits, eof=False)
    return case


def test_saturation_sets_on_the_lost_update_only():
    case = saturating_pass(CHANGE_B, dm.COUNT_MAX)
    assert case.model.status == 0
    case.beat(dm.PASS_ONE, dm.pixel_word(40, 40, 12, 12))
    assert case.model.status == dm.ST_SATURATED
    assert case.model.copies[0][dm.bin_of(40, 40)] == dm.COUNT_MAX


def test_saturation_counts_each_copy_alone():
    case = saturating_pass(CHANGE_B, 35000, lanes=(0, 1))
    assert case.model.status == 0
    case.pass1([(40, 40, 40, 40)] * (dm.COUNT_MAX - 35000), sof=False, eof=False)
    assert case.model.status == 0
    case.beat(dm.PASS_ONE, dm.pixel_word(12, 12, 40, 40))
    assert case.model.status == dm.ST_SATURATED


def test_saturation_flag_off_without_change_b():
    for switches in ({}, CHANGE_A):
        case = saturating_pass(switches, dm.COUNT_MAX + 10)
        assert case.model.status == 0


def test_saturated_read_clears_and_reset_clears():
    case = saturating_pass(CHANGE_B, dm.COUNT_MAX + 1)
    case.idle(12)
    case.read(dm.REG_STATUS)
    case.write(dm.REG_STATUS, 0)
    case.read(dm.REG_STATUS)
    case.quiet()
    case.beat(dm.PASS_ONE, dm.pixel_word(40, 40, 12, 12))
    case.idle(12)
    case.reset()
    case.read(dm.REG_STATUS)
    case.finish()
    # the first response is the MODE write's
    data = [item.data for item in case.model.responses[4::3]]
    assert data == [dm.ST_SATURATED, 0, 0, 0]
    assert case.model.responses[6].data >> 8 & 0xFF == dm.ERR_READ_ONLY


def test_saturation_read_too_close_is_refused():
    case = saturating_pass(CHANGE_B, dm.COUNT_MAX + 1)
    case.idle(3)
    with pytest.raises(dm.TimingError):
        case.read(dm.REG_STATUS)
        case.idle(dm.READ_EDGE)


@pytest.mark.parametrize("offset, first, second", [(-1, dm.ST_SATURATED, 0),
                                                   (0, 0, dm.ST_SATURATED),
                                                   (1, 0, dm.ST_SATURATED)])
def test_saturation_at_the_clearing_edge(offset, first, second):
    # with the set edge fixed, a set at the read's edge wins over its clear
    delay = 6
    case = saturating_pass({**CHANGE_B, "saturation_delay": delay}, dm.COUNT_MAX)
    case.idle(12)
    hit_edge = case.edge
    case.beat(dm.PASS_ONE, dm.pixel_word(40, 40, 12, 12))
    eof_edge = hit_edge + delay - dm.READ_EDGE - offset
    case.until(eof_edge - 1)
    case.packet(dm.request_words(dm.OP_READ, dm.REG_STATUS))
    case.idle(12)
    case.packet(dm.request_words(dm.OP_READ, dm.REG_STATUS))
    case.finish()
    assert [item.data for item in case.model.responses[4::3]] == [first, second]


def test_respin_cases_can_fail():
    # Every scenario of a change, but for the bit-clear and reset ones, expects other outputs
    # than the base model gives for the same stimulus.
    same_as_base = {"full_scale_counted"}
    for version, switches in (("eco_a", CHANGE_A), ("eco_b", CHANGE_B)):
        for name, make in case_builders(version, 8, True):
            case = make()
            base = dm.Model(8).run(case.records)
            outputs = ([item.tokens() for item in case.model.pixels],
                       [item.tokens() for item in case.model.responses])
            base_outputs = ([item.tokens() for item in base.pixels],
                            [item.tokens() for item in base.responses])
            assert (outputs == base_outputs) == (name in same_as_base), name
