"""Tests of the Troilite-MTS reference model."""

import subprocess
import sys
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


# Checks

def test_check_passes():
    result = run_model("--check")
    assert result.returncode == 0, result.stdout
    assert "worst residue 2 LSB" in result.stdout
    assert result.stdout.count("PASS") == 5


@pytest.mark.parametrize("chip", ["0,0,0", "2,1,5", "3,3,15"])
def test_check_fails_on_a_flipped_chip(chip):
    result = run_model("--check", "--corrupt-code", chip)
    assert result.returncode != 0
    lines = [line for line in result.stdout.splitlines() if line[:4] in ("PASS", "FAIL")]
    assert len(lines) == 5
    assert all(line.startswith("FAIL") for line in lines), result.stdout
