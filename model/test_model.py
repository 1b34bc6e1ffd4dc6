#!/usr/bin/env python3
# =============================================================================
# test_model.py  Self-test of the Lochsa-SUS reference model
# =============================================================================

import glob
import math
import os
import random
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)

import sus_model as model
from sus_model import ANTENNAS, USERS, THRESHOLD_OFF, UNIT_WEIGHT

CASE_DIR = os.path.join(HERE, os.pardir, "tests", "cases")


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def zero_channel():
    return [[(0, 0)] * ANTENNAS for _ in range(USERS)]


def flat_channel(i, q):
    return [(i, q)] * ANTENNAS


def dft_channel(amplitude):
    # Rows of the 64-point DFT are orthogonal, so no user projects on another
    return [[(round(amplitude * math.cos(2 * math.pi * u * a / ANTENNAS)),
              round(amplitude * math.sin(2 * math.pi * u * a / ANTENNAS)))
             for a in range(ANTENNAS)] for u in range(USERS)]


def random_channel(rng):
    return [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(ANTENNAS)]
            for _ in range(USERS)]


def channel_packet(channel, tag, tlast_at=None, length=None):
    words = model.channel_words(channel, tag)
    if length is not None:
        words = words[:length]
    return model.beats_of(words, 0, tlast_at)


def config_packet(weights, threshold, layer_field, tlast_at=None, length=None):
    words = model.config_words(weights, threshold, layer_field)
    if length is not None:
        words = words[:length]
    return model.beats_of(words, 1, tlast_at)


def error_beat(tag, len_err=0, cfg_err=0):
    return (1, model.pack_result(tag=tag, len_err=len_err, cfg_err=cfg_err))


def single(results):
    assert len(results) == 1, results
    return results[0]


# -----------------------------------------------------------------------------
# Fixed-point primitives
# -----------------------------------------------------------------------------

def test_rnd():
    assert model.rnd(1, 1) == 1
    assert model.rnd(-1, 1) == 0
    assert model.rnd(2, 2) == 1
    assert model.rnd(-2, 2) == 0
    assert model.rnd(-3, 2) == -1
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(1023, 11) == 0
    assert model.rnd(1024, 11) == 1
    assert model.rnd(-1024, 11) == 0
    assert model.rnd(-1025, 11) == -1
    assert model.rnd(31, 6) == 0
    assert model.rnd(32, 6) == 1


def test_sat():
    assert model.sat(32767, 16) == 32767
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32768, 16) == -32768
    assert model.sat(-32769, 16) == -32768
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.usat(-1, 24) == 0
    assert model.usat((1 << 24) - 1, 24) == (1 << 24) - 1
    assert model.usat(1 << 24, 24) == (1 << 24) - 1


# -----------------------------------------------------------------------------
# Reciprocal square root
# -----------------------------------------------------------------------------

def check_rsqrt(norm):
    r = model.Rsqrt(norm)
    assert (1 << 22) <= r.mantissa < (1 << 24), norm
    assert (1 << 15) <= r.y <= (1 << 16), norm
    assert r.y == model.rsqrt_reference(r.mantissa), norm
    assert r.y * r.y * r.mantissa <= 1 << 54 < (r.y + 1) ** 2 * r.mantissa, norm
    exact = 2.0 ** 27 / math.sqrt(r.mantissa)
    assert abs(r.y - exact) <= 1.0, (norm, r.y, exact)


def test_rsqrt_sweep():
    for norm in range(0, 70000):
        check_rsqrt(norm)
    rng = random.Random(7)
    for _ in range(100000):
        check_rsqrt(rng.randrange(1 << 24))
    for bits in range(9, 25):
        for norm in ((1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) + 1):
            check_rsqrt(norm)


def test_rsqrt_points():
    expected = {
        0:             (256,       7, 1 << 22,       65536),
        255:           (256,       7, 1 << 22,       65536),
        256:           (256,       7, 1 << 22,       65536),
        1 << 16:       (1 << 16,   3, 1 << 22,       65536),
        (1 << 24) - 1: ((1 << 24) - 1, 0, (1 << 24) - 1, 32768),
    }
    for norm, (floored, shift, mantissa, y) in expected.items():
        r = model.Rsqrt(norm)
        assert (r.floored, r.shift, r.mantissa, r.y) == (floored, shift, mantissa, y), norm


# -----------------------------------------------------------------------------
# Selection
# -----------------------------------------------------------------------------

def test_orthogonal_group():
    channel = dft_channel(1000)
    selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, 0x1000, 15)
    assert len(selection.layers) == 16 and not selection.short
    assert not selection.dropped_users()
    assert [entry.layer for entry in selection.layers] == list(range(16))
    assert len(set(entry.user for entry in selection.layers)) == 16
    for entry in selection.layers:
        assert entry.norm * 100 >= selection.original[entry.user] * 99


def test_basis_orthonormal():
    rng = random.Random(10)
    selection = model.select_group(random_channel(rng), [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 15)
    unit = 1 << 22
    vectors = [basis.vector for basis in selection.bases]
    assert len(vectors) == 15
    for index, vector in enumerate(vectors):
        power = sum(bi * bi + bq * bq for bi, bq in vector)
        assert abs(power - unit) < unit // 50, (index, power)
        for other in vectors[:index]:
            real = sum(ai * bi + aq * bq for (ai, aq), (bi, bq) in zip(other, vector))
            imag = sum(ai * bq - aq * bi for (ai, aq), (bi, bq) in zip(other, vector))
            assert abs(real) < unit // 50 and abs(imag) < unit // 50, index


def test_layer_count():
    rng = random.Random(11)
    channel = random_channel(rng)
    for layer_field in (0, 1, 7, 15):
        selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, layer_field)
        assert len(selection.layers) == layer_field + 1 and not selection.short
        assert len(selection.bases) == layer_field


def test_tie_lower_index():
    channel = zero_channel()
    channel[9] = flat_channel(300, -200)
    channel[5] = flat_channel(300, -200)
    selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 0)
    assert selection.layers[0].user == 5

    # Equal metric from different weight and norm
    channel = zero_channel()
    channel[3] = flat_channel(64, 0)
    channel[7] = flat_channel(64, 64)
    weights = [UNIT_WEIGHT] * USERS
    weights[7] = 0x4000
    selection = model.select_group(channel, weights, THRESHOLD_OFF, 0)
    assert selection.original[3] == 4096 and selection.original[7] == 8192
    assert selection.rounds[0].metric[3] == selection.rounds[0].metric[7]
    assert selection.layers[0].user == 3

    channel[3], channel[7] = channel[7], channel[3]
    weights[3], weights[7] = 0x4000, UNIT_WEIGHT
    selection = model.select_group(channel, weights, THRESHOLD_OFF, 0)
    assert selection.layers[0].user == 3

    assert model.choose_winner({9: 10, 4: 10, 2: 5}) == 4


def test_zero_metric():
    assert model.choose_winner({0: 0, 1: 0}) is None

    selection = model.select_group(zero_channel(), [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 15)
    assert selection.layers == [] and selection.short

    rng = random.Random(12)
    selection = model.select_group(random_channel(rng), [0] * USERS, THRESHOLD_OFF, 15)
    assert selection.layers == [] and selection.short

    # Three orthogonal users, the rest zero
    dft = dft_channel(1500)
    channel = zero_channel()
    for user in (4, 20, 41):
        channel[user] = dft[user]
    selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 15)
    assert sorted(entry.user for entry in selection.layers) == [4, 20, 41]
    assert selection.short


def test_drop_rule():
    rng = random.Random(13)
    base = [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(ANTENNAS)]
    channel = [[(i * (u + 1) // 64, q * (u + 1) // 64) for i, q in base] for u in range(USERS)]
    off = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 15)
    on = model.select_group(channel, [UNIT_WEIGHT] * USERS, 0xFFFE, 15)
    assert not off.dropped_users()
    assert on.dropped_users()
    for user in on.rounds[1].dropped:
        assert on.rounds[1].squared[user] << 16 > 0xFFFE * on.original[user]


def test_saturated_basis():
    channel = zero_channel()
    channel[0][10] = (2047, 0)
    selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 1)
    assert selection.bases[0].vector[10] == (2047, 0)


def test_channel_packing():
    rng = random.Random(14)
    channel = random_channel(rng)
    words = model.channel_words(channel, 0xABCDEF, 0x5A5A5A5A)
    assert (words[0] >> 96) == 0x5AABCDEF
    assert (words[1] >> 96) == 0x5A5A5A5A
    assert model.decode_channel(words) == channel
    assert words[17] & 0xFFF == channel[1][4][0] & 0xFFF
    assert (words[17] >> 12) & 0xFFF == channel[1][4][1] & 0xFFF
    assert (words[17] >> 72) & 0xFFF == channel[1][7][0] & 0xFFF


def test_result_layout():
    data = model.pack_result(tag=0x123456, user=63, layer=15, norm=0xFFFFFF, sel=1, short=1,
                             len_err=1, cfg_err=1)
    assert data == 0x3FFF_FFFF_FF12_3456
    assert model.pack_result(user=1) == 1 << 24
    assert model.pack_result(layer=1) == 1 << 30
    assert model.pack_result(norm=1) == 1 << 34
    assert model.pack_result(sel=1) == 1 << 58
    assert model.pack_result(short=1) == 1 << 59
    assert model.pack_result(len_err=1) == 1 << 60
    assert model.pack_result(cfg_err=1) == 1 << 61


# -----------------------------------------------------------------------------
# Stream and length rules
# -----------------------------------------------------------------------------

def test_default_config():
    rng = random.Random(15)
    channel = random_channel(rng)
    results = model.run_stream([channel_packet(channel, 0x000101)])
    selection = model.select_group(channel, [UNIT_WEIGHT] * USERS, THRESHOLD_OFF, 15)
    assert results == model.group_results(0x000101, selection)
    assert len(results) == 16
    assert [tlast for tlast, _ in results] == [0] * 15 + [1]


def test_early_tlast():
    rng = random.Random(16)
    packet = channel_packet(random_channel(rng), 0x000201, tlast_at=500, length=501)
    assert single(model.run_stream([packet])) == error_beat(0x000201, len_err=1)

    packet = channel_packet(random_channel(rng), 0x000202, tlast_at=0, length=1)
    assert single(model.run_stream([packet])) == error_beat(0x000202, len_err=1)


def test_missing_tlast():
    rng = random.Random(17)
    weights = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    channel = random_channel(rng)
    lost = channel_packet(random_channel(rng), 0x000301, tlast_at=-1)
    after = config_packet(weights, THRESHOLD_OFF, 2)
    group = channel_packet(channel, 0x000302)

    # The beat after 1024 starts a configuration packet
    results = model.run_stream([lost + after + group])
    assert results[0] == error_beat(0x000301, len_err=1)
    assert results[1:] == model.group_results(
        0x000302, model.select_group(channel, weights, THRESHOLD_OFF, 2))


def test_config_errors():
    rng = random.Random(18)
    weights = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    channel = random_channel(rng)
    bad_early = config_packet(weights, 0x4000, 3, tlast_at=4, length=5)
    bad_missing = config_packet(weights, 0x4000, 3, tlast_at=-1)
    good = config_packet(weights, 0x4000, 3)
    selected = model.group_results(0x000404, model.select_group(channel, weights, 0x4000, 3))

    results = model.run_stream([
        bad_early,
        channel_packet(channel, 0x000401),
        channel_packet(channel, 0x000402, tlast_at=99, length=100),
        good,
        bad_missing,
        channel_packet(channel, 0x000403),
        good,
        channel_packet(channel, 0x000404),
    ])
    assert results[0] == error_beat(0x000401, cfg_err=1)
    assert results[1] == error_beat(0x000402, len_err=1, cfg_err=1)
    assert results[2] == error_beat(0x000403, cfg_err=1)
    assert results[3:] == selected

    # Tail of a configuration packet after a reset
    tail = model.beats_of(model.config_words(weights, 0x4000, 3)[5:], 1)
    results = model.run_stream([tail, channel_packet(channel, 0x000405)])
    assert single(results) == error_beat(0x000405, cfg_err=1)


def test_config_applies_to_later_groups():
    rng = random.Random(19)
    first = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    second = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    channel = random_channel(rng)
    results = model.run_stream([
        config_packet(first, 0x5000, 4),
        channel_packet(channel, 0x000501),
        config_packet(second, 0x7000, 9),
        channel_packet(channel, 0x000502),
    ])
    expected = (model.group_results(0x000501, model.select_group(channel, first, 0x5000, 4))
                + model.group_results(0x000502, model.select_group(channel, second, 0x7000, 9)))
    assert results == expected


def test_tuser_on_later_beats():
    rng = random.Random(20)
    channel = random_channel(rng)
    plain = channel_packet(channel, 0x000601)
    marked = [(index % 2, tlast, data) for index, (_, tlast, data) in enumerate(plain)]
    marked[0] = plain[0]
    assert model.run_stream([marked]) == model.run_stream([plain])

    weights = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    config = config_packet(weights, 0x3000, 5)
    cleared = [config[0]] + [(0, tlast, data) for _, tlast, data in config[1:]]
    assert model.run_stream([cleared, plain]) == model.run_stream([config, plain])


def test_spare_bits_ignored():
    rng = random.Random(21)
    channel = random_channel(rng)
    plain = model.beats_of(model.channel_words(channel, 0x000701), 0)
    filled = model.beats_of(model.channel_words(channel, 0x000701, 0xFFFFFFFF), 0)
    assert model.run_stream([filled]) == model.run_stream([plain])

    weights = [rng.randint(1, 0xFFFF) for _ in range(USERS)]
    config = model.beats_of(model.config_words(weights, 0x3000, 5), 1)
    noisy = model.beats_of(model.config_words(weights, 0x3000, 5, (1 << 108) - 1), 1)
    assert model.run_stream([noisy, plain]) == model.run_stream([config, plain])


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def test_case_files():
    stims = sorted(glob.glob(os.path.join(CASE_DIR, "*.stim")))
    assert stims, "no case files in %s" % CASE_DIR
    for stim in stims:
        expect = stim[:-len(".stim")] + ".expect"
        with open(stim) as handle:
            assert handle.readline().startswith("// Generated by model/gen_cases.py"), stim
        assert model.run_stream([model.read_stim(stim)]) == model.read_expect(expect), stim


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS  %s" % name)
        except Exception:
            failed += 1
            print("FAIL  %s" % name)
            traceback.print_exc(limit=3)
    print("%d of %d tests failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
