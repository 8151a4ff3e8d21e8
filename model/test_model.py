"""Tests of the reference model: python3 -m pytest model"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))

import cases  # noqa: E402
import gse_model as gse  # noqa: E402
from gse_model import DetBeat, RingFrame  # noqa: E402

ONE = (16384, 0)
CASES_FOLDER = os.path.join(os.path.dirname(__file__), "..", "tests", "cases")


def kernels(range_taps=None, doppler_taps=None):
    """Every code gets tap 8 = 1.0 and nothing else, unless taps are given."""
    delta = [(0, 0)] * 8 + [ONE] + [(0, 0)] * 7
    range_kernels = [list(range_taps.get(code, delta)) if range_taps else delta
                     for code in range(8)]
    doppler_kernels = [list(doppler_taps.get(code, delta)) if doppler_taps else delta
                       for code in range(8)]
    return gse.kernel_memory(range_kernels, doppler_kernels)


def tile_with(samples, background=(0, 0)):
    tile = cases.empty_tile(background)
    for (r, d), value in samples.items():
        tile[r][d] = value
    return tile


def summary(targets):
    return [(t.range, t.doppler, t.value, t.magnitude, t.kr, t.kd) for t in targets]


# Magnitude

def test_magnitude_of_most_negative_sample():
    assert gse.magnitude(-32768, 0) == 30720
    assert gse.magnitude(0, -32768) == 30720
    assert gse.magnitude(-32768, -32768) == 46080


def test_magnitude_small_values():
    assert gse.magnitude(3, 4) == 5
    assert gse.magnitude(-1, 0) == 0
    assert gse.magnitude(2, -1) == 2
    assert gse.magnitude(20000, 0) == gse.magnitude(19000, -2000) == 18750


# Offset ladder

def test_ladder_at_one_eighth_of_the_peak():
    assert gse.offset_code(100, 800) == 5
    assert gse.offset_code(99, 800) == 4
    assert gse.offset_code(-100, 800) == 4
    assert gse.offset_code(-101, 800) == 3


def test_ladder_ends():
    assert gse.offset_code(800, 800) == 7
    assert gse.offset_code(500, 800) == 7
    assert gse.offset_code(499, 800) == 6
    assert gse.offset_code(-700, 800) == 1
    assert gse.offset_code(-701, 800) == 0
    assert gse.offset_code(0, 0) == 7


# Response arithmetic

def test_response_rounds_half_up():
    assert gse.response((1, 0), (8192, 0), ONE) == (1, 0)
    assert gse.response((-1, 0), (8192, 0), ONE) == (0, 0)
    assert gse.response((-3, 0), (8192, 0), ONE) == (-1, 0)
    assert gse.response((0, 3), (0, 8192), ONE) == (-1, 0)


def test_response_complex_product():
    assert gse.response((1000, 2000), (0, 16384), ONE) == (-2000, 1000)
    assert gse.response((1000, 2000), ONE, (0, -16384)) == (2000, -1000)


def test_range_product_saturates_at_18_bits():
    assert gse.range_product((-32768, -32768), (-32768, -32768)) == (0, 131071)
    assert gse.range_product((-32768, -32768), (32767, -32768)) == (-131070, 2)


def test_doppler_product_is_not_saturated():
    assert gse.doppler_product((131071, 0), (32767, 0)) == (262134, 0)


# Search, ties and neighbours

def test_storage_of_a_sample():
    assert gse.storage(9, 5) == (1, 17, 1)
    assert gse.storage(127, 63) == (7, 255, 3)


def test_tie_goes_to_lower_address_before_lower_range():
    tile = tile_with({(0, 4): (20000, 0), (1, 0): (0, -20000)})
    _, targets = gse.clean_tile(tile, 1, kernels())
    assert [(t.range, t.doppler) for t in targets] == [(1, 0), (0, 4)]


def test_tie_goes_to_lower_bank_before_lower_lane():
    tile = tile_with({(5, 8): (19000, -2000), (3, 9): (20000, 0)})
    _, targets = gse.clean_tile(tile, 1, kernels())
    assert [(t.range, t.doppler, t.value) for t in targets] == [
        (3, 9, (20000, 0)), (5, 8, (19000, -2000))]


def test_tie_goes_to_lower_lane():
    tile = tile_with({(10, 18): (2000, 19000), (10, 16): (-20000, 0)})
    _, targets = gse.clean_tile(tile, 1, kernels())
    assert [(t.range, t.doppler) for t in targets] == [(10, 16), (10, 18)]


def test_neighbours_wrap_in_doppler():
    # s = 7500 against p = 18750: 8s >= m * p for m up to 3, so code 6.
    tile = tile_with({(50, 63): (20000, 0), (50, 0): (8000, 0)})
    _, targets = gse.clean_tile(tile, 10000, kernels())
    assert summary(targets) == [(50, 63, (20000, 0), 18750, 4, 6)]
    tile = tile_with({(50, 0): (20000, 0), (50, 63): (8000, 0)})
    _, targets = gse.clean_tile(tile, 10000, kernels())
    assert summary(targets) == [(50, 0, (20000, 0), 18750, 4, 2)]


def test_neighbours_stop_at_range_edges():
    tile = tile_with({(0, 10): (20000, 0), (1, 10): (2000, 0), (127, 10): (20000, 0)})
    _, targets = gse.clean_tile(tile, 10000, kernels())
    assert summary(targets) == [(0, 10, (20000, 0), 18750, 4, 4),
                                (127, 10, (20000, 0), 18750, 4, 4)]


def test_threshold_is_inclusive():
    tile = tile_with({(40, 40): (12800, 0), (80, 20): (12799, 0)})
    _, targets = gse.clean_tile(tile, 12000, kernels())
    assert [(t.range, t.magnitude) for t in targets] == [(40, 12000)]


def test_loop_stops_after_64_targets():
    searches = []
    _, targets = gse.clean_tile(cases.empty_tile(), 0, kernels(), searches)
    assert len(targets) == 64 and searches == [64]
    assert {(t.range, t.doppler, t.kr, t.kd) for t in targets} == {(0, 0, 7, 7)}


# Subtraction

def test_subtraction_saturates():
    # Both samples have magnitude 28125, so (20, 20) wins on its lower bank
    # and sees its equal neighbour below it: s = p, code 7.
    range_taps = {7: [(0, 0)] * 8 + [ONE, ONE] + [(0, 0)] * 6}
    tile = tile_with({(20, 20): (30000, 0), (21, 20): (-30000, 0)})
    cleaned, targets = gse.clean_tile(tile, 28000, kernels(range_taps))
    assert summary(targets) == [(20, 20, (30000, 0), 28125, 7, 4),
                                (21, 20, (-32768, 0), 30720, 4, 4)]
    assert all(sample == (0, 0) for row in cleaned for sample in row)


def test_subtraction_saturates_positive():
    # s = 9375 against p = 28125 gives code 5, whose tap 9 is -1.0.
    range_taps = {5: [(0, 0)] * 8 + [ONE] + [(-16384, 0)] + [(0, 0)] * 6}
    tile = tile_with({(20, 20): (30000, 0), (21, 20): (10000, 0)})
    cleaned, targets = gse.clean_tile(tile, 28000, kernels(range_taps))
    assert summary(targets) == [(20, 20, (30000, 0), 28125, 5, 4),
                                (21, 20, (32767, 0), 30719, 4, 4)]
    assert all(sample == (0, 0) for row in cleaned for sample in row)


def test_window_is_cut_by_range_and_wraps_in_doppler():
    flat = {code: [ONE] * 16 for code in range(8)}
    tile = tile_with({(2, 62): (1000, 0)}, background=(100, 0))
    cleaned, targets = gse.clean_tile(tile, 900, kernels(flat, flat))
    assert len(targets) == 1
    changed = {(r, d) for r in range(128) for d in range(64) if cleaned[r][d] != (100, 0)}
    rows = range(0, 10)
    bins = list(range(54, 64)) + list(range(0, 6))
    assert changed == {(r, d) for r in rows for d in bins}
    assert cleaned[2][62] == (0, 0)
    assert cleaned[0][54] == cleaned[9][5] == (-900, 0)


def test_generated_kernels_remove_their_own_targets():
    for code in cases.CONSISTENT_CODES:
        tile = cases.render([(60, 30, (8000, 3000), code, 8 - code)])
        cleaned, targets = gse.clean_tile(tile, 300, cases.KERNELS)
        assert summary(targets) == [(60, 30, (8000, 3000), gse.magnitude(8000, 3000),
                                     code, 8 - code)]
        assert all(sample == (0, 0) for row in cleaned for sample in row)


def test_kernel_word_layout():
    words = cases.KERNELS
    assert words[4] & 0xFFFFFFFF == 16384
    assert gse.kernel_taps(words, 0, 4)[8] == ONE
    assert gse.kernel_taps(words, 1, 0)[8] == ONE
    assert gse.kernel_taps(words, 0, 4)[6] == gse.kernel_taps(words, 0, 4)[10] == (0, 0)
    word = gse.kernel_word((1, -2), (-3, 4))
    assert word == 0x0004FFFD_FFFE0001


# Strongest targets and ghost flags

def target(iteration, r, d, size):
    return gse.Target(iteration, r, d, (0, 0), size, 4, 4)


def test_strongest_ties_go_to_earlier_iteration():
    targets = [target(n, n, 0, 500 if n in (3, 7) else 100) for n in range(20)]
    chosen = gse.strongest(targets)
    assert [t.iteration for t in chosen] == [3, 7] + list(range(0, 3)) + [4, 5, 6] + \
        list(range(8, 16))


def test_double_bounce_image():
    strong = [target(0, 63, 40, 900), target(1, 64, 5, 800)]
    assert gse.ghost_flags((126, 16), strong, 0, 0, 1) == (True, False, False)
    assert gse.ghost_flags((127, 17), strong, 0, 0, 1) == (True, False, False)
    assert gse.ghost_flags((125, 18), strong, 0, 0, 1) == (False, False, False)
    assert gse.ghost_flags((127, 10), strong, 0, 0, 1) == (False, False, False)
    assert gse.ghost_flags((0, 10), strong, 0, 0, 1) == (False, False, False)


def test_range_sidelobe_stays_inside_the_tile():
    strong = [target(0, 1, 10, 900), target(1, 126, 20, 800)]
    assert gse.ghost_flags((4, 11), strong, 3, 0, 1) == (False, True, False)
    assert gse.ghost_flags((0, 10), strong, 2, 0, 1) == (False, False, False)
    assert gse.ghost_flags((127, 10), strong, 2, 0, 1) == (False, False, False)
    assert gse.ghost_flags((127, 20), strong, 2, 0, 1) == (False, False, False)
    assert gse.ghost_flags((123, 21), strong, 2, 0, 1) == (False, True, False)


def test_doppler_sidelobe_wraps():
    strong = [target(0, 5, 63, 900)]
    assert gse.ghost_flags((6, 0), strong, 0, 2, 1) == (False, True, False)
    assert gse.ghost_flags((5, 59), strong, 0, 2, 1) == (False, False, False)
    assert gse.ghost_flags((5, 60), strong, 0, 2, 1) == (False, True, False)
    assert gse.ghost_flags((5, 63), strong, 0, 0, 1) == (False, False, False)


def test_near_is_circular_in_doppler():
    strong = [target(0, 5, 62, 900)]
    assert gse.ghost_flags((4, 63), strong, 0, 2, 1) == (False, True, False)
    assert gse.ghost_flags((4, 2), strong, 0, 2, 1) == (False, False, False)


def test_tdm_images_follow_transmitter_count():
    strong = [target(0, 7, 10, 900)]
    assert gse.ghost_flags((7, 26), strong, 0, 0, 4) == (False, False, True)
    assert gse.ghost_flags((8, 59), strong, 0, 0, 4) == (False, False, True)
    assert gse.ghost_flags((7, 26), strong, 0, 0, 2) == (False, False, False)
    assert gse.ghost_flags((7, 42), strong, 0, 0, 2) == (False, False, True)
    for ntx in (0, 1, 3, 5, 6, 7):
        assert gse.ghost_flags((7, 42), strong, 0, 0, ntx) == (False, False, False)


# TDM images of three transmitters (ECO 1, release 1.2)

TDM_FLAG = (False, False, True)
NO_FLAG = (False, False, False)


def test_tdm_offsets_are_the_nearest_bins():
    assert gse.tdm_offsets(3) == (21, 43)
    assert gse.tdm_offsets(2) == (32,) and gse.tdm_offsets(4) == (16, 32, 48)
    for ntx in (2, 3, 4):
        nearest = tuple(min(range(64), key=lambda bin: abs(bin - q * 64 / ntx))
                        for q in range(1, ntx))
        assert gse.tdm_offsets(ntx) == nearest
    for ntx in (0, 1, 5, 6, 7):
        assert gse.tdm_offsets(ntx) == () and gse.transmitters(ntx) == 1
    assert [gse.transmitters(ntx) for ntx in (2, 3, 4)] == [2, 3, 4]


def test_three_transmitters_make_images_at_21_and_43():
    strong = [target(0, 70, 10, 900)]
    assert gse.ghost_images(strong, 0, 0, 3) == (set(), set(), {(70, 31), (70, 53)})
    for dr in (-1, 0, 1):
        for dd in (-1, 0, 1):
            assert gse.ghost_flags((70 + dr, 31 + dd), strong, 0, 0, 3) == TDM_FLAG
            assert gse.ghost_flags((70 + dr, 53 + dd), strong, 0, 0, 3) == TDM_FLAG
    for spot in ((70, 29), (70, 33), (68, 31), (72, 31), (70, 51), (70, 55), (68, 53), (72, 53),
                 (71, 33), (72, 52)):
        assert gse.ghost_flags(spot, strong, 0, 0, 3) == NO_FLAG
    # The images of NTX 2 and 4, and the integer division's 42, are not those of 3
    for bin in (26, 42, 58, 52 - 1):
        assert gse.ghost_flags((70, bin), strong, 0, 0, 3) == NO_FLAG


def test_three_transmitter_images_wrap_past_63():
    # The specification's example: a target at (40, 50) has images at 7 and 29
    strong = [target(0, 40, 50, 900)]
    assert gse.ghost_images(strong, 0, 0, 3)[2] == {(40, 7), (40, 29)}
    assert gse.ghost_flags((41, 8), strong, 0, 0, 3) == TDM_FLAG
    assert gse.ghost_flags((40, 9), strong, 0, 0, 3) == NO_FLAG
    assert gse.ghost_flags((42, 7), strong, 0, 0, 3) == NO_FLAG
    assert gse.ghost_images(strong, 0, 0, 2)[2] == {(40, 18)}
    assert gse.ghost_images(strong, 0, 0, 4)[2] == {(40, 2), (40, 18), (40, 34)}
    # Images at 63 and 0, whose neighbours lie across the wrap
    strong = [target(0, 64, 42, 900), target(1, 90, 21, 800)]
    assert gse.ghost_images(strong, 0, 0, 3)[2] == {(64, 63), (64, 21), (90, 42), (90, 0)}
    for spot in ((64, 0), (65, 0), (63, 62), (90, 63), (89, 63), (91, 1)):
        assert gse.ghost_flags(spot, strong, 0, 0, 3) == TDM_FLAG
    for spot in ((64, 1), (64, 61), (90, 62), (90, 2)):
        assert gse.ghost_flags(spot, strong, 0, 0, 3) == NO_FLAG


def test_three_transmitter_images_at_range_edges():
    strong = [target(0, 0, 5, 900), target(1, 127, 40, 800)]
    assert gse.ghost_images(strong, 0, 0, 3)[2] == {(0, 26), (0, 48), (127, 61), (127, 19)}
    for spot in ((0, 26), (1, 27), (1, 48), (127, 61), (126, 62), (126, 19)):
        assert gse.ghost_flags(spot, strong, 0, 0, 3)[2]
    # Range does not wrap: rows 2 and 125 are two rows off, row 127 is not next to row 0
    for spot in ((2, 26), (2, 48), (125, 61), (125, 19), (127, 26), (0, 61)):
        assert not gse.ghost_flags(spot, strong, 0, 0, 3)[2]


def test_other_transmitter_counts_act_as_one():
    strong = [target(0, 30, 10, 900)]
    for ntx in (0, 1, 5, 6, 7):
        assert gse.ghost_images(strong, 0, 0, ntx) == ({(60, 20)}, set(), set())
        for offset in (16, 21, 32, 43, 48):
            assert gse.ghost_flags((30, 10 + offset), strong, 0, 0, ntx) == NO_FLAG


def test_tdm_images_beside_double_bounce_and_sidelobes():
    # (0, 21): double bounce (0, 42) on the +21 image, Doppler sidelobes (SD 22)
    # at (0, 43) and (0, 63) beside the images (0, 42) and (0, 0)
    strong = [target(0, 0, 21, 900)]
    assert gse.ghost_flags((0, 42), strong, 3, 22, 3) == (True, True, True)
    assert gse.ghost_flags((1, 41), strong, 3, 22, 3) == (True, False, True)
    assert gse.ghost_flags((0, 0), strong, 3, 22, 3) == (False, True, True)
    assert gse.ghost_flags((0, 1), strong, 3, 22, 3) == (False, False, True)
    assert gse.ghost_flags((0, 44), strong, 3, 22, 3) == (False, True, False)
    assert gse.ghost_flags((3, 21), strong, 3, 22, 3) == (False, True, False)
    assert gse.ghost_flags((0, 42), strong, 3, 22, 4) == (True, True, False)


def test_only_the_strongest_16_make_tdm_images():
    targets = [target(n, 7 * n, 3 * n, 2000 - n) for n in range(17)]
    chosen = gse.strongest(targets)
    assert gse.ghost_flags((105, 45 + 21), chosen, 0, 0, 3) == TDM_FLAG
    assert gse.ghost_flags((112, (48 + 21) % 64), chosen, 0, 0, 3) == NO_FLAG
    assert gse.ghost_flags((112, (48 + 43) % 64), chosen, 0, 0, 3) == NO_FLAG


def test_generator_places_the_same_tdm_images():
    for ntx in range(8):
        for r, d in ((0, 0), (5, 50), (127, 63)):
            model = gse.ghost_images([target(0, r, d, 900)], 0, 0, ntx)[2]
            assert set(cases.images(r, d, 0, 0, ntx)["tdm"]) == model


def test_only_the_strongest_16_make_images():
    targets = [target(n, 2 * n, 0, 1000) for n in range(17)]
    chosen = gse.strongest(targets)
    assert gse.ghost_flags((60, 0), chosen, 0, 0, 1) == (True, False, False)
    assert gse.ghost_flags((64, 0), chosen, 0, 0, 1) == (False, False, False)


def test_uncovered_sample_goes_ahead_of_an_earlier_target():
    tile = cases.ranked_tile(random.Random(1), [(20, 10, 9000), (40, 30, 8000)], (41, 31, 8500))
    _, targets = gse.clean_tile(tile, 5000, cases.KERNELS)
    assert [(t.range, t.doppler, t.magnitude) for t in targets] == \
        [(20, 10, 9000), (40, 30, 8000), (41, 31, 8500)]
    assert [t.iteration for t in gse.strongest(targets)] == [0, 2, 1]


def test_records():
    assert gse.header_record(0xBEEF, 64, 256, 0x1F) == 0x1F_8040BEEF
    t = gse.Target(63, 127, 63, (-1, 2), 0, 7, 5)
    assert gse.target_record(t) == 0x7F57_3F7F_0002FFFF
    assert gse.detection_record(0xFFFF_1234_5678_9ABC, (True, False, True)) == \
        0x8005_1234_5678_9ABC


def test_status_fields_saturate():
    counters = gse.Counters(malformed=300, stale=255, dropped=256, missing=1)
    assert counters.read(gse.ERRORS) == 0x01FF_FFFF
    counters = gse.Counters(tiles=(1 << 32) + 5, iterations=64)
    assert counters.read(gse.TILES) == 5 and counters.read(gse.ITERATIONS) == 64


# Port-level model

def block_case(threshold=1, words=None):
    case = cases.Case("test", "", 1)
    case.setup(threshold, 0, 0, 1, words or kernels())
    return case


def headers(expected):
    return [(beat.data & 0xFFFF, (beat.data >> 16) & 0x7F, (beat.data >> 23) & 0x1FF,
             (beat.data >> 32) & 0xFF) for beat in expected.res_out if beat.user]


def test_later_packet_first_across_the_wrap():
    case = block_case()
    case.tile(65535, cases.empty_tile())
    case.tile(0, cases.empty_tile())
    case.packet(0, [(1, 1), (2, 2)])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(65535, 0, 0, gse.ERROR_MISSING), (0, 0, 2, 0)]
    assert expected.counters["ERRORS"] == 1 << 24


def test_stale_packet_across_the_wrap():
    case = block_case()
    case.tile(0, cases.empty_tile())
    case.packet(65535, [(1, 1)])
    case.packet(0, [])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(0, 0, 0, 0)]
    assert expected.counters["ERRORS"] == 1 << 8


def test_stray_beat_and_unterminated_packet():
    case = block_case()
    case.tile(5, cases.empty_tile())
    case.tile(6, cases.empty_tile())
    case.stray(1, 1)
    case.packet(5, [(2, 2), (3, 3)], last=False)
    case.packet(6, [(4, 4)])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(5, 0, 2, gse.ERROR_UNTERMINATED), (6, 0, 1, 0)]


def test_detections_beyond_256_are_dropped():
    case = block_case()
    case.tile(9, cases.empty_tile())
    case.packet(9, [(n % 128, n % 64) for n in range(300)])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(9, 0, 256, gse.ERROR_OVERFLOW)]
    assert len(expected.res_out) == 257
    assert expected.counters["ERRORS"] == 44 << 16


def test_flagged_counts_tdm_images_of_three_transmitters():
    # One target at (10, 4) with NTX 3: (10, 25) and (11, 48) lie on its images,
    # (10, 27) and (10, 20) do not, and the NTX 4 image (10, 36) is not one
    case = cases.Case("test", "", 1)
    case.setup(10000, 0, 0, 3, kernels())
    case.tile(2, tile_with({(10, 4): (20000, 0)}))
    case.packet(2, [(10, 25), (11, 48), (10, 27), (10, 20), (10, 36), (20, 8)])
    case.finish()
    expected = case.expect()
    flags = [beat.data >> 48 & 7 for beat in expected.res_out if beat.data >> 62 == 2]
    assert flags == [0b100, 0b100, 0, 0, 0, 0b001]
    assert expected.counters["FLAGGED"] == 3
    assert expected.tiles[0].config == (10000, 0, 0, 3)


def test_transmitter_count_changes_between_tiles():
    case = cases.Case("test", "", 1)
    case.setup(10000, 0, 0, 3, kernels())
    spots = [(10, 4 + offset) for offset in (16, 21, 32, 43, 48)]
    for number, ntx in ((1, 4), (2, 2), (3, 3), (4, 5)):
        case.tile(number, tile_with({(10, 4): (20000, 0)}))
        case.packet(number, spots)
        case.config(10000, 0, 0, ntx, wait=3, argument=number * 2048)
    case.tile(5, tile_with({(10, 4): (20000, 0)}))
    case.packet(5, spots)
    case.finish()
    expected = case.expect()
    assert [report.config[3] for report in expected.tiles] == [3, 4, 2, 3, 5]
    assert [[flags[2] for flags in report.flags] for report in expected.tiles] == [
        [False, True, False, True, False], [True, False, True, False, True],
        [False, False, True, False, False], [False, True, False, True, False], [False] * 5]
    assert expected.counters["FLAGGED"] == 2 + 3 + 1 + 2


def test_identity_reads_the_version_of_release_1_2():
    assert gse.ID_VALUE == 0x47534502
    case = block_case()
    case.ring.insert(0, RingFrame(False, gse.ID))
    case.setup_lines += 1
    case.tile(1, cases.empty_tile())
    case.packet(1, [])
    case.finish()
    reads = case.expect().ring_out
    assert reads[0].data == 0x47534502 and reads[0].compare
    assert reads[7].data == 0x47534502


def test_flagged_counts_detections_not_flags():
    # Tile 2 has one target at (10, 4): (20, 8) is its double bounce, and with
    # SD 16 and NTX 4 the detection at (10, 20) lies on a sidelobe and a TDM image.
    case = cases.Case("test", "", 1)
    case.setup(10000, 0, 16, 4, kernels())
    case.tile(2, tile_with({(10, 4): (20000, 0)}))
    case.packet(2, [(20, 8), (10, 20), (50, 50)])
    case.finish()
    expected = case.expect()
    flags = [beat.data >> 48 & 7 for beat in expected.res_out if beat.data >> 62 == 2]
    assert flags == [0b001, 0b110, 0]
    assert expected.counters["FLAGGED"] == 2


def test_packet_held_past_the_deadline():
    case = block_case()
    case.tile(1, cases.empty_tile())
    case.tile(2, cases.empty_tile())
    case.packet(1, [(3, 3)], wait=1, argument=1100)
    case.packet(2, [(4, 4)])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(1, 0, 0, gse.ERROR_MISSING), (2, 0, 1, 0)]
    assert expected.counters["ERRORS"] == 1 << 24 | 1 << 8


def test_packet_near_the_deadline_is_refused():
    case = block_case()
    case.tile(1, cases.empty_tile())
    case.tile(2, cases.empty_tile())
    case.packet(1, [(3, 3)], wait=1, argument=900)
    case.finish()
    with pytest.raises(gse.ModelError):
        case.expect()


def test_short_and_long_tile_packets():
    case = block_case()
    beats = [n + 1 for n in range(2100)]
    case.tile(3, beats=beats, length=1000)
    case.tile(4, beats=beats, length=2100)
    case.packet(3, [(0, 0)])
    case.packet(4, [])
    case.finish()
    expected = case.expect()
    assert headers(expected) == [(3, 0, 1, gse.ERROR_SHORT), (4, 0, 0, gse.ERROR_LONG)]
    out = expected.tile_out
    assert [beat.data for beat in out[:2048]] == list(range(1, 1001)) + [0] * 1048
    assert [beat.data for beat in out[2048:]] == list(range(1, 2049))
    assert [beat.user for beat in out] == [3] * 2048 + [4] * 2048
    assert [n for n, beat in enumerate(out) if beat.last] == [2047, 4095]
    assert expected.counters["ERRORS"] == 2


def test_tile_number_comes_from_the_first_beat():
    case = block_case()
    case.tile(77, cases.empty_tile())
    for beat in case.tile_in[1:]:
        beat.user = 78
    case.packet(77, [])
    case.finish()
    expected = case.expect()
    assert {beat.user for beat in expected.tile_out} == {77}
    assert headers(expected) == [(77, 0, 0, 0)]


def loop_case(threshold=0):
    case = block_case(threshold)
    case.tile(1, cases.empty_tile())
    case.tile(2, cases.empty_tile())
    case.packet(1, [])
    case.packet(2, [])
    return case


def test_kernel_write_during_a_loop_applies_to_the_next_tile():
    case = loop_case()
    word = gse.kernel_word((0, 0), (0, 0))
    case.write(gse.KERNEL_ADDR, 64 * 0 + 8 * 7 + 4, wait=3, argument=2048)
    case.write(gse.KERNEL_LOW, word & 0xFFFFFFFF)
    case.write(gse.KERNEL_HIGH, word >> 32)
    case.read(gse.KERNEL_STATUS)
    case.finish()
    expected = case.expect()
    assert expected.ring_out[1].data == 1
    assert expected.tiles[0].cleaned == cases.empty_tile()


def test_dropped_kernel_writes_saturate():
    case = loop_case()
    case.write(gse.KERNEL_ADDR, 3, wait=3, argument=2048)
    for _ in range(300):
        case.write(gse.KERNEL_HIGH, 0x1234)
    case.read(gse.KERNEL_STATUS)
    case.read(gse.KERNEL_HIGH)
    case.finish()
    expected = case.expect()
    assert [read.data for read in expected.ring_out[1:3]] == [0xFF01, 0x1234]


def test_kernel_write_during_a_load_is_refused():
    case = loop_case()
    case.write(gse.KERNEL_HIGH, 0, wait=3, argument=1000)
    case.finish()
    with pytest.raises(gse.ModelError):
        case.expect()


def test_configuration_applies_from_the_next_tile():
    case = cases.Case("test", "", 1)
    case.setup(1, 0, 0, 1, kernels())
    case.tile(1, tile_with({(0, 0): (12800, 0)}))
    case.tile(2, tile_with({(0, 0): (12800, 0)}))
    case.packet(1, [])
    case.packet(2, [])
    case.config(20000, 3, 4, 2, wait=3, argument=2048)
    case.read(gse.THRESHOLD)
    case.read(gse.SIDELOBE)
    case.finish()
    expected = case.expect()
    assert [len(report.targets) for report in expected.tiles] == [1, 0]
    assert [report.config for report in expected.tiles] == [(1, 0, 0, 1), (20000, 3, 4, 2)]
    assert [read.data for read in expected.ring_out[1:3]] == [20000, 0x0403]


def test_registers_at_the_end():
    case = loop_case(threshold=65535)
    case.write(gse.ID, 0, wait=3, argument=2048)
    case.write(gse.TILES, 99)
    case.finish()
    reads = [read.data for read in case.expect().ring_out]
    assert reads[1:] == [2, 0, 0, 0, 0, gse.ID_VALUE, 65535, 0, 1, 127,
                         kernels()[127] & 0xFFFFFFFF, kernels()[127] >> 32, 0, 0]


# Generated cases. The cases of release 1.1 hold the outputs of their replay
# through the model of ECO 1.

read_words, field = cases.read_words, cases.field


@pytest.mark.parametrize("name", [make.__name__ for make in cases.CASES + cases.ECO1_CASES])
def test_generated_case_matches_the_model(name):
    folder = os.path.join(CASES_FOLDER, name)
    counts = read_words(folder, "counts.hex")
    ring, tile_in, det_in, plays = cases.read_case(folder)
    expected = gse.Block(ring, tile_in, det_in).run()
    tile_in = tile_in[:len(tile_in) // plays]
    det_in = det_in[:len(det_in) // plays]

    tile_out = [w for w in read_words(folder, "tile_out.hex")]
    res_out = [w for w in read_words(folder, "res_out.hex")]
    ring_expect = [w for w in read_words(folder, "ring_expect.hex")]
    assert tile_out * plays == [b.data | b.user << 128 | int(b.last) << 144
                                for b in expected.tile_out]
    assert res_out * plays == [b.data | int(b.user) << 64 | int(b.last) << 65
                               for b in expected.res_out]
    assert ring_expect == [r.data | int(r.compare) << 32 for r in expected.ring_out]
    assert counts[:7] == [len(ring), len(tile_in), len(det_in), len(tile_out), len(res_out),
                          len(ring_expect), len(expected.tiles) // plays]
    assert counts[7:] == ([plays] if plays > 1 else [])
    assert tile_in[0].wait == 6 and expected.unused_detection_beats == 0


@pytest.mark.parametrize("make", cases.ECO1_CASES)
def test_eco1_case_files_are_written_by_the_generator(make, tmp_path):
    case = make()
    cases.write_case(case, tmp_path)
    for name in cases.INPUT_FILES + cases.OUTPUT_FILES:
        with open(os.path.join(CASES_FOLDER, case.name, name)) as committed:
            assert (tmp_path / name).read_text() == committed.read()


def test_replay_gives_back_the_files_of_a_case(tmp_path):
    case = cases.Case("test", "", 1)
    case.setup(10000, 2, 5, 3, kernels())
    case.tile(1, tile_with({(10, 4): (20000, 0)}))
    case.tile(2, tile_with({(20, 60): (20000, 0)}))
    case.packet(1, [(10, 25), (10, 26), (10, 28)])
    case.packet(2, [(20, 17), (20, 39), (40, 56)])
    case.repeat(3)
    case.finish()
    cases.write_case(case, tmp_path)
    files, expected = cases.replay(tmp_path)
    for name, text in files.items():
        assert (tmp_path / name).read_text() == text
    assert len(expected.tiles) == 6 and expected.counters["FLAGGED"] == 3 * (2 + 3)
