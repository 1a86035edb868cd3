"""Tests of the Troilite-MTS reference model."""

import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import mts_model as m

MODEL = Path(__file__).with_name("mts_model.py")
PLAN = Path(__file__).resolve().parents[1] / "doc" / "plan.rst"


def run_model(*args):
    return subprocess.run([sys.executable, str(MODEL), *args],
                          capture_output=True, text=True, timeout=300)


def random_samples(rng, shape):
    return rng.integers(m.SAMPLE_MIN, m.SAMPLE_MAX + 1, size=shape)


# Codes

def test_code_table_follows_the_formula():
    for t in range(4):
        for f in range(4):
            for k in range(4):
                for j in range(4):
                    expected = m.H[f][k] * m.H[k][j] * m.H[t][j]
                    assert m.CODES[t, f, 4 * k + j] == expected
    assert m.H.tolist() == [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]


def test_code_table_matches_the_specification():
    lines = PLAN.read_text().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("transmit   firing 0"))) - 1
    assert "\n".join(lines[start:start + 8]) == m.format_code_table()


def test_codes_print_matches_the_library():
    result = run_model("--codes")
    assert result.returncode == 0
    assert result.stdout == m.format_code_table() + "\n"


def test_summed_correlation_is_an_impulse():
    summed = m.summed_correlation()
    assert summed.shape == (4, 4, 31)
    expected = np.zeros_like(summed)
    for t in range(4):
        expected[t, t, 15] = 64
    assert np.array_equal(summed, expected)


def test_one_firing_alone_is_not_orthogonal():
    single = m.summed_correlation(m.CODES[:, :1].repeat(4, axis=1)) // 4
    assert np.any(single[0, 1] != 0)


def test_every_code_has_ten_chips_of_one_sign():
    plus = (m.CODES > 0).sum(axis=2)
    assert sorted(set(plus.ravel().tolist())) == [6, 10]


# Correlation

def test_chip_zero_meets_the_oldest_sample():
    x = np.zeros(m.RANGES, dtype=np.int64)
    x[40] = 5
    for f in range(4):
        y = m.correlate_direct(x, f)
        for t in range(4):
            for chip in range(16):
                assert y[t, 40 + 15 - chip] == 5 * m.CODES[t, f, chip]


def test_echo_peaks_fifteen_ranges_after_its_start():
    for f in range(4):
        for t in range(4):
            x = np.zeros(m.RANGES, dtype=np.int64)
            x[10:26] = 100 * m.CODES[t, f]
            y = m.correlate_shared(x, f)
            assert y[t, 25] == 1600
            assert np.argmax(np.abs(y[t])) == 25


def test_history_before_range_zero_is_zero():
    x = np.zeros(m.RANGES, dtype=np.int64)
    x[0] = 7
    y = m.correlate_direct(x, 2)
    assert np.array_equal(y[:, 0], 7 * m.CODES[:, 2, 15])


@pytest.mark.parametrize("seed", range(4))
def test_direct_and_shared_agree(seed):
    rng = np.random.default_rng(seed)
    x = random_samples(rng, (6, 2, m.RANGES))
    x[0] = m.SAMPLE_MIN
    x[1] = rng.choice([m.SAMPLE_MIN, m.SAMPLE_MAX], size=(2, m.RANGES))
    for f in range(4):
        assert np.array_equal(m.correlate_direct(x, f), m.correlate_shared(x, f))


def test_correlation_range_is_32762():
    code = m.CODES[1, 1]
    x = np.zeros(m.RANGES, dtype=np.int64)
    x[:16] = m.extreme_window(code, 1)
    assert m.correlate_shared(x, 1)[1, 15] == 10 * 2048 + 6 * 2047
    assert m.bits_needed([32762, -32762]) == 16
    assert m.bits_needed([32768]) == 17


# Scale and accumulate

def test_round_shift():
    assert m.round_shift([5, -5, 6, -6, -1, 1, 3], 1).tolist() == [3, -2, 3, -3, 0, 1, 2]
    assert m.round_shift([6, -6, 2, -2, 1], 2).tolist() == [2, -1, 1, 0, 0]
    assert m.round_shift([4, 3, -4, -5], 3).tolist() == [1, 0, 0, -1]
    assert m.round_shift([-7, 32768], 0).tolist() == [-7, 32768]


def test_scale_saturates_to_16_bits():
    assert m.scale([32768, -32769, 65535, 32752], 0).tolist() == [32767, -32768, 32767, 32752]
    assert m.scale([65535, -65536], 1).tolist() == [32767, -32768]
    assert m.scale(32752, 3) == 4094


def test_sram_words_firing_by_firing_at_scale_0():
    samples, peak = m.matched_echo(m.CODES, 2)
    words, sums, saturated = m.frame_sums(samples, 0)
    assert saturated
    assert [int(word[2, 0, peak]) for word in words] == [32752, 32767, 32767, 0]
    assert [int(word[2, 1, peak]) for word in words] == [-32752, -32768, -32768, 0]
    assert (sums[2, 0, peak], sums[2, 1, peak]) == (32767, -32768)
    assert not np.any(words[3])


def test_sram_words_firing_by_firing_at_scale_3():
    samples, peak = m.matched_echo(m.CODES, 0)
    words, sums, saturated = m.frame_sums(samples, 3)
    assert not saturated
    assert [int(word[0, 0, peak]) for word in words] == [4094, 8188, 12282, 0]
    assert sums[0, 0, peak] == 16376


def test_sram_step_accumulates_on_the_stored_word():
    rng = np.random.default_rng(11)
    x = random_samples(rng, (2, m.RANGES))
    word = np.full((4, 2, m.RANGES), 30000)
    after, sent, saturated = m.sram_step(word, x, 1, 0)
    p = m.scale(m.correlate_direct(x, 1), 0)
    assert sent is None
    assert np.array_equal(after, np.clip(30000 + p, -32768, 32767))
    assert saturated == bool(np.any(30000 + p > 32767))

    after, sent, _ = m.sram_step(word, x, 0, 2)
    assert np.array_equal(after, m.scale(m.correlate_direct(x, 0), 2))

    after, sent, _ = m.sram_step(word, x, 3, 1)
    assert not np.any(after)
    assert np.array_equal(sent, np.clip(30000 + m.scale(m.correlate_direct(x, 3), 1), -32768, 32767))


def test_cancelled_cross_terms_leave_at_most_two():
    rng = np.random.default_rng(5)
    ok, detail = m.check_residue(m.CODES, rng, trials=400)
    assert ok, detail


def test_readout_rounding():
    assert m.readout([16376, -16376, 32767, -32768, 3], 3).tolist() == [2047, -2047, 4096, -4096, 0]
    assert m.readout([5, -5], 0).tolist() == [5, -5]


# Words and link

def test_sample_and_result_packing():
    assert m.pack_sample(-1, 5) == 0xFFF005
    assert m.unpack_sample(0x800FFF) == (-2048, -1)
    assert m.unpack_sample(m.pack_sample(2047, -2048)) == (2047, -2048)
    word = m.pack_result([(1, -1), (2, 3), (-32768, 32767), (0, 4)])
    assert word == (0x0000_0004 << 96) | (0x8000_7FFF << 64) | (0x0002_0003 << 32) | 0x0001_FFFF
    assert m.ctrl_fields(0x33) == (3, 3)
    assert m.ctrl_fields(0x00000003) == (3, 0)


def marker_results(channels):
    results = np.zeros((4, 4, channels, 2, m.RANGES), dtype=np.int64)
    for t in range(4):
        for p in range(4):
            for c in range(channels):
                results[t, p, c, 0] = (t << 12) | (p << 8) | (c << 4)
                results[t, p, c, 1] = -np.arange(m.RANGES) - 1
    return results


def test_link_order_and_last():
    beats = m.link_beats(marker_results(8))
    assert len(beats) == m.BEATS == 4096
    assert [last for _, last in beats].count(True) == 1
    assert beats[-1][1]
    for index in (0, 1, 5, 17, 2000, 4095):
        r, t, p = index // 16, index // 4 % 4, index % 4
        data, _ = beats[index]
        for c in range(8):
            slot = (data >> (32 * c)) & 0xFFFFFFFF
            assert slot >> 16 == (t << 12) | (p << 8) | (c << 4)
            assert slot & 0xFFFF == (-r - 1) & 0xFFFF


def test_disabled_channels_and_six_channels():
    chan_en = 0xFFFFFFFF & ~(1 << 3) & ~(1 << (8 * 2 + 5))
    beats = m.link_beats(marker_results(6), chan_en, channels=6)
    for index, (data, _) in enumerate(beats):
        p = index % 4
        assert data >> 192 == 0
        assert ((data >> 96) & 0xFFFFFFFF == 0) == (p == 0)
        assert ((data >> 160) & 0xFFFFFFFF == 0) == (p == 2)


def test_frame_of_echoes():
    rng = np.random.default_rng(3)
    samples = np.zeros((4, 4, 8, 2, m.RANGES), dtype=np.int64)
    reflect = np.zeros((4, 8, 4, 2, m.RANGES), dtype=np.int64)
    reflect[..., 20:200:37] = rng.integers(-31, 32, size=reflect[..., 20:200:37].shape)
    for f in range(4):
        for t in range(4):
            samples[:, f] += m.windows(reflect[:, :, t]) @ m.CODES[t, f, ::-1]

    chan_en = 0xFFFFFFFF & ~(1 << 9)
    beats = m.frame_beats(samples, corr_scale=0, readout_shift=2, chan_en=chan_en)
    for r in (15, 20 + 15, 57 + 15, 94 + 15):
        for t in range(4):
            for p in range(4):
                data, _ = beats[16 * r + 4 * t + p]
                for c in range(8):
                    expected = reflect[p, c, t, :, r - 15] * 64 // 4
                    if p == 1 and c == 1:
                        expected = [0, 0]
                    assert (data >> (32 * c)) & 0xFFFFFFFF == m.pack_slot(*expected)


def test_disabled_channel_samples_are_dropped():
    rng = np.random.default_rng(8)
    samples = random_samples(rng, (4, 4, 8, 2, m.RANGES))
    results = m.frame_results(samples, 3, 0, chan_en=0xFFFFFFFE)
    assert not np.any(results[:, 0, 0])
    assert np.any(results[:, 0, 1])


# Stream order

def test_stream_in_range_order():
    tags = [c for _ in range(256) for c in (3, 1, 0, 2)]
    taken, untaken = m.stream_order(tags, channels=4)
    assert untaken == []
    assert not any(violation for _, _, violation in taken)
    assert [r for c, r, _ in taken if c == 2] == list(range(256))


def test_stream_sample_ahead_is_counted_and_keeps_its_range():
    tags = [0, 1, 0, 0, 1, 1]
    taken, _ = m.stream_order(tags, channels=2)
    assert taken == [(0, 0, False), (1, 0, False), (0, 1, False), (0, 2, True),
                     (1, 1, False), (1, 2, False)]


def test_stream_sample_beyond_256_is_dropped_and_counted():
    tags = [0] * 257 + [1] * 256 + [0, 1]
    taken, untaken = m.stream_order(tags, channels=2)
    assert taken[256] == (0, None, True)
    assert sum(violation for _, _, violation in taken) == 255 + 1
    assert untaken == [0, 1]


# Sequencer

def test_strobes_in_a_clean_frame():
    sequencer = m.run_events(["fire", "close"] * 9)
    assert sequencer.started == [0, 1, 2, 3, 0, 1, 2, 3, 0]
    assert sequencer.frames == 2
    assert sequencer.err_strobe() == 0
    assert sequencer.status() == 0x0205


def test_strobe_while_open_is_pending_and_counted():
    sequencer = m.run_events(["fire", "fire"])
    assert sequencer.started == [0]
    assert sequencer.status() == 0b10011
    assert sequencer.err_strobe() == 1
    sequencer = m.run_events(["close"], sequencer)
    assert sequencer.started == [0, 1]
    assert not sequencer.pending


def test_strobe_while_pending_is_dropped_and_unaligns():
    sequencer = m.run_events(["fire", "fire", "fire", "close", "fire", "fire"])
    assert sequencer.started == [0]
    assert sequencer.err_strobe() == 1 | 1 << 16
    assert sequencer.status() & 0b10011 == 0

    sequencer = m.run_events(["realign+fire", "fire", "close", "fire"], sequencer)
    assert sequencer.started == [0, 0, 1]
    assert sequencer.err_strobe() == 1 | 1 << 16


def test_strobe_during_readout_of_the_fourth_firing():
    events = ["fire", "close"] * 3 + ["fire", "fire"]
    sequencer = m.run_events(events)
    assert sequencer.started == [0, 1, 2, 3]
    sequencer = m.run_events(["close"], sequencer)
    assert sequencer.started == [0, 1, 2, 3, 0]
    assert sequencer.frames == 1


def test_core_reset_and_configuration_exchange():
    sequencer = m.run_events(["fire", "close", "fire", "fire", ("order", 2, 3), "reset"])
    assert sequencer.err_strobe() == 0 and sequencer.err_order() == 0
    assert sequencer.status() == 0b100001
    sequencer = m.run_events(["fire", "config_done"], sequencer)
    assert sequencer.started == [0, 1, 0]
    assert sequencer.err_strobe() == 0
    assert sequencer.status() == 0b000011


def test_counters_saturate_and_clear():
    sequencer = m.Sequencer()
    sequencer.fire()
    for _ in range(70000):
        sequencer.fire()
        sequencer.realign()
    assert sequencer.err_strobe() == 0xFFFF
    for _ in range(70000):
        sequencer.fire()
        sequencer.fire()
        sequencer.realign()
    assert sequencer.err_strobe() == 0xFFFF_FFFF
    for partition in range(4):
        sequencer.order_error(partition, 100 * partition)
    sequencer.order_error(3, 1)
    assert sequencer.err_order() == 0xFF_C8_64_00
    sequencer = m.run_events(["clear_err"], sequencer)
    assert sequencer.err_strobe() == 0 and sequencer.err_order() == 0


def test_close_without_open_firing_is_rejected():
    with pytest.raises(ValueError):
        m.run_events(["close"])


# Gain and phase correction

CORNERS = [-2048, -2047, -1, 0, 1, 2046, 2047]
COEF_CORNERS = [-512, -511, -256, -1, 0, 1, 255, 256, 511]


def exact_correction(a, b, i, q):
    """Scalar reference: Python rounds a Fraction half to even."""
    def limit(value):
        return min(max(round(value), -2048), 2047)
    return limit(Fraction(a * i - b * q, 256)), limit(Fraction(b * i + a * q, 256))


def pairs(values):
    return np.array([[i, q] for i in values for q in values]).T


def test_unity_is_identity():
    full_range = np.arange(-2048, 2048)
    rows = [np.stack([full_range, np.full(4096, q)]) for q in CORNERS]
    rows += [np.stack([np.full(4096, i), full_range]) for i in CORNERS]
    rng = np.random.default_rng(21)
    rows.append(random_samples(rng, (2, 100000)))
    for x in rows:
        assert np.array_equal(m.correct(x, (256, 0)), x)
    corners = pairs(CORNERS)
    assert np.array_equal(m.correct(corners, (256, 0)), corners)
    assert m.unity_coefficients((4, 8)).tolist() == [[[256, 0]] * 8] * 4


def test_round_even_on_ties():
    z = [128, 384, 640, -128, -384, -640, 127, 129, 383, 385, -129, -383, 256, -256, 0]
    expected = [0, 2, 2, 0, -2, -2, 0, 1, 1, 2, -1, -1, 1, -1, 0]
    assert m.round_even(z, 8).tolist() == expected
    assert m.round_even([1, 3, 5, -1, -3, -5], 1).tolist() == [0, 2, 2, 0, -2, -2]
    values = np.arange(-3000, 3001)
    assert m.round_even(values, 8).tolist() == [round(Fraction(int(v), 256)) for v in values]


def test_correction_ties_through_the_product():
    x = np.array([[1, 3, 5, -1, -3, -5], [0, 0, 0, 0, 0, 0]])
    assert m.correct(x, (128, 0)).tolist() == [[0, 2, 2, 0, -2, -2], [0, 0, 0, 0, 0, 0]]
    assert m.correct(x, (0, 128)).tolist() == [[0, 0, 0, 0, 0, 0], [0, 2, 2, 0, -2, -2]]
    assert m.correct(x[::-1], (0, -128)).tolist() == [[0, 2, 2, 0, -2, -2], [0, 0, 0, 0, 0, 0]]


def test_correction_matches_exact_rounding():
    corners = pairs(CORNERS)
    for a in COEF_CORNERS:
        for b in COEF_CORNERS:
            got = m.correct(corners, (a, b)).T.tolist()
            assert got == [list(exact_correction(a, b, i, q)) for i, q in corners.T]

    rng = np.random.default_rng(22)
    coefficients = rng.integers(-512, 512, size=(400, 2))
    x = random_samples(rng, (400, 2, 8))
    got = m.correct(x, coefficients)
    for n in range(400):
        a, b = coefficients[n]
        for k in range(8):
            expected = exact_correction(int(a), int(b), int(x[n, 0, k]), int(x[n, 1, k]))
            assert tuple(got[n, :, k]) == expected


def test_correction_saturates_at_the_extremes():
    def one(a, b, i, q):
        return tuple(int(v) for v in m.correct([[i], [q]], (a, b)).ravel())

    assert one(-512, -512, -2048, -2048) == (0, 2047)
    assert one(511, 511, 2047, 2047) == (0, 2047)
    assert one(511, 511, -2048, -2048) == (0, -2048)
    assert one(-512, 0, -2048, -2048) == (2047, 2047)
    assert one(-512, 0, 2047, 2047) == (-2048, -2048)
    assert one(511, -512, 2047, 2047) == (2047, -8)
    assert one(0, 511, -2048, 2047) == (-2048, -2048)
    largest = m.complex_product([[-2048], [-2048]], (-512, -512))
    assert largest.ravel().tolist() == [0, 1 << 21]
    assert m.bits_needed([1 << 21, -(1 << 21)]) == 23
    assert m.bits_needed([512 * 2048, -511 * 2048]) == 22


def test_forty_five_degree_turn():
    x = np.array([[2047], [-2048]])
    assert (m.complex_product(x, (181, 181)).ravel() / 256).round(1).tolist() == [2895.3, -0.7]
    assert m.correct(x, (181, 181)).ravel().tolist() == [2047, -1]
    assert m.within_headroom(np.full((2, 1), 1447), (181, 181))
    assert not m.within_headroom(np.full((2, 1), 1448), (181, 181))
    assert not m.within_headroom(x, (181, 181))


def test_coef_packing():
    assert m.pack_coef(256, 0) == m.COEF_RESET == 0x00000100
    assert m.pack_coef(-1, -512) == 0x020003FF
    assert m.pack_coef(511, -1) == 0x03FF01FF
    assert m.unpack_coef(0x02000200) == (-512, -512)
    assert m.unpack_coef(m.pack_coef(600, 0)) == (-424, 0)
    assert m.unpack_coef(m.pack_coef(0, -600)) == (0, 424)
    for value in range(-512, 512):
        assert m.unpack_coef(m.pack_coef(value, -1 - value)) == (value, -1 - value)
    assert m.store_coef(0xFFFFFFFF) == 0x03FF03FF
    assert m.store_coef(0xFC00FC00) == 0
    assert m.store_coef(0xA5A5A7A5) == 0x01A503A5
    assert m.unpack_coef(m.store_coef(0xA5A5A7A5)) == (-91, 421)


def test_coefficient_table_follows_word_order():
    words = [m.COEF_RESET] * 32
    words[8 * 2 + 5] = m.pack_coef(-3, 7)
    words[7] = 0xFFFF_FFFF
    table = m.coefficient_table(words)
    assert table.shape == (4, 8, 2)
    assert table[2, 5].tolist() == [-3, 7]
    assert table[0, 7].tolist() == [-1, -1]
    assert table[1, 0].tolist() == [256, 0]
    assert m.coefficient_table(words, channels=6).shape == (4, 6, 2)
    assert np.array_equal(m.coefficient_table([m.COEF_RESET] * 32), m.unity_coefficients((4, 8)))


def test_unity_frame_equals_the_base():
    rng = np.random.default_rng(23)
    samples = random_samples(rng, (4, 4, 8, 2, m.RANGES))
    for corr_scale, readout_shift in ((0, 0), (3, 2)):
        base = m.frame_results(samples, corr_scale, readout_shift, chan_en=0xFFFFFF7F)
        unity = m.frame_results(samples, corr_scale, readout_shift, chan_en=0xFFFFFF7F,
                                coefficients=m.unity_coefficients((4, 8)))
        assert np.array_equal(base, unity)
    base = m.frame_sums(samples[0], 0)
    unity = m.frame_sums(samples[0], 0, coefficients=m.unity_coefficients((8,)))
    assert all(np.array_equal(x, y) for x, y in zip(base[0], unity[0]))
    assert np.array_equal(base[1], unity[1]) and base[2] == unity[2]


def test_frame_takes_each_channel_coefficient():
    rng = np.random.default_rng(24)
    samples = random_samples(rng, (4, 4, 8, 2, m.RANGES)) // 4
    coefficients = rng.integers(-512, 512, size=(4, 8, 2))
    coefficients[1, 2] = (256, 0)
    corrected = m.correct(samples, coefficients[:, None, :, :])
    got = m.frame_results(samples, 3, 1, chan_en=0xFFFFFFFE, coefficients=coefficients)
    assert np.array_equal(got, m.frame_results(corrected, 3, 1, chan_en=0xFFFFFFFE))
    assert not np.any(got[:, 0, 0])
    beats = m.frame_beats(samples, 3, 1, coefficients=coefficients)
    assert beats == m.frame_beats(corrected, 3, 1)


def test_correction_saturation_is_flagged():
    x = np.zeros((4, 1, 2, m.RANGES), dtype=np.int64)
    x[:, 0, 0, 40] = 1100
    _, _, saturated = m.frame_sums(x, 3)
    assert not saturated
    _, _, saturated = m.frame_sums(x, 3, coefficients=[[480, 0]])
    assert saturated
    _, _, saturated = m.frame_sums(x, 3, coefficients=[[476, 0]])
    assert not saturated


def test_false_response_of_clipped_echoes():
    start, peak = 100, 115
    samples = np.zeros((4, 2, m.RANGES), dtype=np.int64)
    for f in range(4):
        samples[f, :, start:start + 16] = 500 * (m.CODES[1, f] + m.CODES[2, f] + m.CODES[3, f])
    _, sums, saturated = m.frame_sums(samples, 0, coefficients=(511, 0))
    assert saturated
    assert sums[0, :, peak].tolist() == [-15146, -15146]
    _, sums, _ = m.frame_sums(samples, 3, coefficients=(511, 0))
    assert sums[0, :, peak].tolist() == [-1892, -1892]
    ok, detail = m.check_correction_headroom(m.CODES)
    assert ok, detail


def test_tie_pattern_reaches_the_bound():
    reflect, coefficients, peak = m.tie_pattern()
    samples = m.echo_samples(reflect, m.CODES)[:, 0]
    assert m.within_headroom(samples, coefficients[0]).all()
    _, sums, _ = m.frame_sums(samples, 0, coefficients=coefficients[0])
    assert sums[:, :, peak].tolist() == [[32, -32]] * 4
    residue, denominator = m.corrected_residue(sums[:, None], reflect, coefficients, 0)
    assert np.abs(residue).max() == 32 * denominator == m.correction_bound(0) * denominator


def test_correction_bounds():
    assert [m.correction_bound(s) for s in range(4)] == [32, 18, 10, 6]
    assert [m.correction_bound(s, unity=True) for s in range(4)] == [0, 2, 2, 2]


def test_corrected_residue_within_the_bound():
    ok, detail = m.check_correction_residue(m.CODES, np.random.default_rng(25), trials=400)
    assert ok, detail


def test_corrected_residue_fails_on_a_tighter_bound():
    ok, detail = m.check_correction_residue(m.CODES, np.random.default_rng(25), trials=400,
                                            bound=lambda s, unity=False: 2 if s else 0)
    assert not ok
    assert "over the bound: other at scale 0" in detail


def test_corrected_residue_fails_with_half_up_rounding(monkeypatch):
    monkeypatch.setattr(m, "round_even", m.round_shift)
    assert m.correct([[1, -1, 3, -3], [0] * 4], (128, 0))[0].tolist() == [1, 0, 2, -1]
    ok, detail = m.check_correction_residue(m.CODES, np.random.default_rng(25), trials=400)
    assert not ok
    assert "tie pattern" in detail


def test_corrected_residue_fails_on_a_flipped_chip():
    codes = m.code_table((1, 2, 7))
    ok, detail = m.check_correction_residue(codes, np.random.default_rng(25), trials=400)
    assert not ok, detail


def test_check_fails_with_half_up_rounding(monkeypatch, capsys):
    monkeypatch.setattr(m, "round_even", m.round_shift)
    assert not m.run_checks()
    lines = [line for line in capsys.readouterr().out.splitlines() if line[:4] in ("PASS", "FAIL")]
    assert [line[:4] for line in lines] == ["PASS", "PASS", "PASS", "PASS", "FAIL"]


# Checks

def test_check_passes():
    result = run_model("--check")
    assert result.returncode == 0, result.stdout
    assert "worst residue 2 LSB" in result.stdout
    assert result.stdout.count("PASS") == 5
    assert "leaves -15146 on transmit 0" in result.stdout
    assert "gain 0.5 on c1 + c2 + c3 leaves (32, -32)" in result.stdout


@pytest.mark.parametrize("chip", ["0,0,0", "2,1,5", "3,3,15"])
def test_check_fails_on_a_flipped_chip(chip):
    result = run_model("--check", "--corrupt-code", chip)
    assert result.returncode != 0
    lines = [line for line in result.stdout.splitlines() if line[:4] in ("PASS", "FAIL")]
    assert len(lines) == 5
    assert all(line.startswith("FAIL") for line in lines), result.stdout
