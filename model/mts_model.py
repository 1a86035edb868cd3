#!/usr/bin/env python3
"""Bit-exact reference model of Troilite-MTS."""

import argparse
import sys

import numpy as np

TRANSMITS = 4
FIRINGS = 4
CHIPS = 16
RANGES = 256
PARTITIONS = 4
CHANNELS = 8
SAMPLE_MIN, SAMPLE_MAX = -2048, 2047
WORD_MIN, WORD_MAX = -32768, 32767
COEF_MIN, COEF_MAX = -512, 511
COEF_FRACTION = 8
UNITY = 1 << COEF_FRACTION
COEF_RESET = 0x00000100
COEF_MASK = 0x03FF03FF
HEADROOM = SAMPLE_MAX * UNITY
BEATS = RANGES * TRANSMITS * PARTITIONS
OVERRUN_MAX = DROPPED_MAX = 0xFFFF
ORDER_MAX = 0xFF
CHECK_SEED = 1
RESIDUE_TRIALS = 4000
CORRECTION_TRIALS = 2000


# Codes

def hadamard(a, b):
    return -1 if bin(a & b).count("1") % 2 else 1


H = np.array([[hadamard(a, b) for b in range(4)] for a in range(4)], dtype=np.int64)


def code_table(corrupt=None):
    codes = np.zeros((TRANSMITS, FIRINGS, CHIPS), dtype=np.int64)
    for t in range(TRANSMITS):
        for f in range(FIRINGS):
            for k in range(4):
                for j in range(4):
                    codes[t, f, 4 * k + j] = H[f][k] * H[k][j] * H[t][j]
    if corrupt is not None:
        t, f, chip = corrupt
        codes[t, f, chip] = -codes[t, f, chip]
    return codes


CODES = code_table()


def format_code_table(codes=CODES):
    rule = "=========  " + "  ".join(["=" * 20] * FIRINGS)
    header = "transmit   " + "  ".join(f"firing {f}".ljust(20) for f in range(FIRINGS))
    lines = [rule, header.rstrip(), rule]
    for t in range(TRANSMITS):
        cells = ["``" + "".join("+" if chip > 0 else "-" for chip in codes[t, f]) + "``"
                 for f in range(FIRINGS)]
        lines.append(f"{t:<9}  " + "  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def summed_correlation(codes=CODES):
    """Aperiodic correlation of transmit t against u, summed over the firings, lags -15 to 15."""
    lags = range(-(CHIPS - 1), CHIPS)
    result = np.zeros((TRANSMITS, TRANSMITS, len(lags)), dtype=np.int64)
    for t in range(TRANSMITS):
        for u in range(TRANSMITS):
            for index, lag in enumerate(lags):
                for f in range(FIRINGS):
                    for chip in range(CHIPS):
                        if 0 <= chip + lag < CHIPS:
                            result[t, u, index] += codes[t, f, chip] * codes[u, f, chip + lag]
    return result


# Fixed-point helpers

def round_shift(value, shift):
    half = 0 if shift == 0 else 1 << (shift - 1)
    return (np.asarray(value, dtype=np.int64) + half) >> shift


def sat16(value):
    return np.clip(np.asarray(value, dtype=np.int64), WORD_MIN, WORD_MAX)


def scale(value, shift):
    return sat16(round_shift(value, shift))


def readout(sums, readout_shift):
    return scale(sums, readout_shift)


def round_even(value, shift):
    """value / 2^shift rounded to the nearest integer, ties to even."""
    value = np.asarray(value, dtype=np.int64)
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & (quotient & 1 == 1))
    return quotient + up


def sat12(value):
    return np.clip(np.asarray(value, dtype=np.int64), SAMPLE_MIN, SAMPLE_MAX)


def bits_needed(values):
    values = np.asarray(values, dtype=np.int64).ravel()
    largest = max(int(values.max()), -int(values.min()) - 1, 0)
    return largest.bit_length() + 1


# Gain and phase correction

def unity_coefficients(shape=()):
    coefficients = np.zeros(tuple(shape) + (2,), dtype=np.int64)
    coefficients[..., 0] = UNITY
    return coefficients


def complex_product(samples, coefficients):
    """(a + jb)(I + jQ) in units of 1/256. samples is (..., 2, RANGES) with I then Q, and
    coefficients is (..., 2) with a then b, one pair for each sample row."""
    samples = np.asarray(samples, dtype=np.int64)
    coefficients = np.asarray(coefficients, dtype=np.int64)
    a = coefficients[..., 0, None]
    b = coefficients[..., 1, None]
    i, q = samples[..., 0, :], samples[..., 1, :]
    return np.stack([a * i - b * q, b * i + a * q], axis=-2)


def correct(samples, coefficients):
    return sat12(round_even(complex_product(samples, coefficients), COEF_FRACTION))


def within_headroom(samples, coefficients):
    """The front end's rule max(|I|, |Q|) * (|a| + |b|) <= 2047 * 256, for each sample row."""
    samples = np.asarray(samples, dtype=np.int64)
    coefficients = np.asarray(coefficients, dtype=np.int64)
    gain = np.abs(coefficients).sum(axis=-1)
    return np.abs(samples).max(axis=(-2, -1)) * gain <= HEADROOM


# Correlation

def windows(x):
    """Window r of the last axis holds x[r - 15] .. x[r], zeros before range 0."""
    x = np.asarray(x, dtype=np.int64)
    zeros = np.zeros(x.shape[:-1] + (CHIPS - 1,), dtype=np.int64)
    padded = np.concatenate([zeros, x], axis=-1)
    return np.lib.stride_tricks.sliding_window_view(padded, CHIPS, axis=-1)


def correlate_direct(x, firing, codes=CODES):
    """y[t][r] = sum of c[t][f][l] * x[r - 15 + l], over the last axis of x."""
    window = windows(x)
    return np.stack([window @ codes[t, firing] for t in range(TRANSMITS)])


def correlate_shared(x, firing):
    """Adder-sharing form: a 4-point Walsh-Hadamard transform per block of four samples."""
    window = windows(x)
    transforms = []
    for k in range(4):
        block = window[..., 4 * k:4 * k + 4]
        a0 = block[..., 0] + block[..., 1]
        a1 = block[..., 0] - block[..., 1]
        a2 = block[..., 2] + block[..., 3]
        a3 = block[..., 2] - block[..., 3]
        transforms.append((a0 + a2, a1 + a3, a0 - a2, a1 - a3))

    results = []
    for t in range(TRANSMITS):
        total = transforms[0][t]
        for k in range(1, 4):
            term = transforms[k][k ^ t]
            total = total + term if H[firing][k] > 0 else total - term
        results.append(total)
    return np.stack(results)


# Accumulate

def sram_step(word, samples, firing, corr_scale, correlator=correlate_shared):
    """One firing of one SRAM word: returns the word afterwards, the sum sent to the top
    (firing 3 only, else None) and whether any saturation happened."""
    y = correlator(samples, firing)
    shifted = round_shift(y, corr_scale)
    p = sat16(shifted)
    raw = p if firing == 0 else np.asarray(word, dtype=np.int64) + p
    total = sat16(raw)
    saturated = bool(np.any(p != shifted) or np.any(total != raw))
    if firing == FIRINGS - 1:
        return np.zeros_like(total), total, saturated
    return total, None, saturated


def frame_sums(samples, corr_scale, correlator=correlate_shared, coefficients=None):
    """samples[f] is firing f's input (..., 2, RANGES), I then Q, and coefficients (..., 2)
    the (a, b) of each row, unity if None. Returns the SRAM words after each firing, the
    final sums (TRANSMITS, ..., 2, RANGES) and a saturation flag, correction included."""
    word = None
    words = []
    saturated = False
    for firing in range(FIRINGS):
        x = samples[firing]
        if coefficients is not None:
            rounded = round_even(complex_product(x, coefficients), COEF_FRACTION)
            x = sat12(rounded)
            saturated |= bool(np.any(x != rounded))
        word, sent, clipped = sram_step(word, x, firing, corr_scale, correlator)
        words.append(word)
        saturated |= clipped
    return words, sent, saturated


# Words and link

def pack_sample(i, q):
    return ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def unpack_sample(word):
    i, q = (word >> 12) & 0xFFF, word & 0xFFF
    return i - 0x1000 * (i >> 11), q - 0x1000 * (q >> 11)


def pack_slot(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def pack_result(values):
    """values[t] = (I, Q) of one channel and range; t0 in bits [31:0] as on res_data."""
    word = 0
    for t in range(TRANSMITS):
        word |= pack_slot(values[t][0], values[t][1]) << (32 * t)
    return word


def pack_coef(a, b):
    return (int(a) & 0x3FF) | ((int(b) & 0x3FF) << 16)


def unpack_coef(word):
    a, b = word & 0x3FF, (word >> 16) & 0x3FF
    return a - 0x400 * (a >> 9), b - 0x400 * (b >> 9)


def store_coef(word):
    """COEF keeps bits [9:0] and [25:16] of a write and reads the rest as zero."""
    return int(word) & COEF_MASK


def coefficient_table(words, channels=CHANNELS):
    """COEF words, word 8p + c for channel c of partition p, as (a, b) [p, c, 2]."""
    return np.array([[unpack_coef(store_coef(words[CHANNELS * p + c])) for c in range(channels)]
                     for p in range(PARTITIONS)], dtype=np.int64)


def ctrl_fields(ctrl):
    return ctrl & 0x3, (ctrl >> 4) & 0x3


def channel_mask(chan_en, channels=CHANNELS):
    return np.array([[bool((chan_en >> (8 * p + c)) & 1) for c in range(channels)]
                     for p in range(PARTITIONS)])


def link_beats(results, chan_en=0xFFFFFFFF, channels=CHANNELS):
    """results[t, p, c] is (I, Q) over RANGES after the readout rounding.
    Returns (bf_data, bf_last) for every beat in link order."""
    results = np.asarray(results, dtype=np.int64)
    enabled = channel_mask(chan_en, channels)
    slots = ((results[:, :, :, 0, :] & 0xFFFF) << 16) | (results[:, :, :, 1, :] & 0xFFFF)
    slots = slots * enabled[None, :, :, None]

    beats = []
    for r in range(RANGES):
        for t in range(TRANSMITS):
            for p in range(PARTITIONS):
                data = 0
                for c in range(channels):
                    data |= int(slots[t, p, c, r]) << (32 * c)
                last = (r, t, p) == (RANGES - 1, TRANSMITS - 1, PARTITIONS - 1)
                beats.append((data, last))
    return beats


def frame_results(samples, corr_scale, readout_shift, chan_en=0xFFFFFFFF,
                  channels=CHANNELS, correlator=correlate_shared, coefficients=None):
    """samples[p, f, c] is one channel's firing as (I, Q) over RANGES, and coefficients[p, c]
    its (a, b), unity if None. Returns the rounded results [t, p, c, (I, Q), r]."""
    samples = np.asarray(samples, dtype=np.int64)
    enabled = channel_mask(chan_en, channels)
    samples = samples * enabled[:, None, :, None, None]
    _, sums, _ = frame_sums(np.moveaxis(samples, 1, 0), corr_scale, correlator, coefficients)
    return readout(sums, readout_shift) * enabled[None, :, :, None, None]


def frame_beats(samples, corr_scale, readout_shift, chan_en=0xFFFFFFFF,
                channels=CHANNELS, correlator=correlate_shared, coefficients=None):
    results = frame_results(samples, corr_scale, readout_shift, chan_en, channels, correlator,
                            coefficients)
    return link_beats(results, chan_en, channels)


# Stream order

def stream_order(tags, channels=CHANNELS):
    """Replays one firing of one stream's channel tags. Returns the taken samples as
    (channel, range or None if dropped, order violation) and the tags left untaken
    because every channel had its 256 samples."""
    counts = [0] * channels
    taken = []
    for position, channel in enumerate(tags):
        slowest = min(counts)
        if slowest >= RANGES:
            return taken, list(tags[position:])
        r = counts[channel]
        if r >= RANGES:
            taken.append((channel, None, True))
            continue
        counts[channel] += 1
        taken.append((channel, r, r > slowest))
    return taken, []


# Sequencer

class Sequencer:
    """Event-level sequencer: strobes, firing closes, commands and resets."""

    def __init__(self, config_busy=False):
        self.started = []
        self.core_reset()
        self.config_busy = config_busy

    def core_reset(self):
        self.aligned = True
        self.next_firing = 0
        self.firing = 0
        self.open = False
        self.pending = False
        self.config_busy = True
        self.frames = 0
        self.clear_errors()

    def clear_errors(self):
        self.overrun = 0
        self.dropped = 0
        self.order = [0] * PARTITIONS

    def fire(self):
        if not self.aligned:
            return
        if self.pending:
            self.pending = False
            self.aligned = False
            self.dropped = min(self.dropped + 1, DROPPED_MAX)
        elif self.config_busy:
            self.pending = True
        elif self.open:
            self.pending = True
            self.overrun = min(self.overrun + 1, OVERRUN_MAX)
        else:
            self.start()

    def start(self):
        self.firing = self.next_firing
        self.next_firing = (self.next_firing + 1) % FIRINGS
        self.open = True
        self.started.append(self.firing)

    def close(self):
        if not self.open:
            raise ValueError("close without an open firing")
        self.open = False
        if self.firing == FIRINGS - 1:
            self.frames = (self.frames + 1) % 256
        self.start_pending()

    def config_done(self):
        self.config_busy = False
        self.start_pending()

    def start_pending(self):
        if self.pending and not self.open and not self.config_busy:
            self.pending = False
            self.start()

    def realign(self):
        self.aligned = True
        self.next_firing = 0
        self.pending = False

    def order_error(self, partition, count=1):
        self.order[partition] = min(self.order[partition] + count, ORDER_MAX)

    def status(self):
        shown = self.firing if self.open else self.next_firing
        return (int(self.aligned) | int(self.open) << 1 | shown << 2
                | int(self.pending) << 4 | int(self.config_busy) << 5 | self.frames << 8)

    def err_strobe(self):
        return self.overrun | self.dropped << 16

    def err_order(self):
        return sum(count << (8 * p) for p, count in enumerate(self.order))


def run_events(events, sequencer=None):
    """Events: 'fire', 'close', 'realign', 'realign+fire' (strobe in the realign cycle),
    'clear_err', 'reset', 'config_done' and ('order', partition, count)."""
    sequencer = sequencer or Sequencer()
    for event in events:
        if isinstance(event, tuple):
            sequencer.order_error(*event[1:])
        elif event == "fire":
            sequencer.fire()
        elif event == "close":
            sequencer.close()
        elif event in ("realign", "realign+fire"):
            sequencer.realign()
        elif event == "clear_err":
            sequencer.clear_errors()
        elif event == "reset":
            sequencer.core_reset()
        elif event == "config_done":
            sequencer.config_done()
        else:
            raise ValueError(f"unknown event {event!r}")
    return sequencer


# Checks

def check_codes(codes):
    summed = summed_correlation(codes)
    expected = np.zeros_like(summed)
    for t in range(TRANSMITS):
        expected[t, t, CHIPS - 1] = FIRINGS * CHIPS
    bad = np.argwhere(summed != expected)
    if len(bad):
        t, u, index = bad[0]
        return False, (f"{len(bad)} of {summed.size} sums wrong, first transmit {t} against {u} "
                       f"at lag {index - CHIPS + 1} is {summed[t, u, index]}")
    return True, ("auto-correlation 64 at lag 0 and 0 at the other 30 lags, "
                  "cross-correlation 0 at all 31 lags, summed over four firings")


def extreme_window(code, sign):
    """The 12-bit window that drives a correlation with this code to its largest (sign +1)
    or most negative (sign -1) value."""
    return np.where(code * sign > 0, SAMPLE_MAX, SAMPLE_MIN)


def check_inputs(codes, rng):
    """Random, full-scale and code-shaped inputs [f, channel, (I, Q), r] for each firing."""
    uniform = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(FIRINGS, 48, 2, RANGES))
    extreme = rng.choice([SAMPLE_MIN, SAMPLE_MAX], size=(FIRINGS, 16, 2, RANGES))
    flat = np.full((FIRINGS, 2, 2, RANGES), SAMPLE_MIN)
    flat[:, 1] = SAMPLE_MAX
    shaped = np.zeros((FIRINGS, 2 * TRANSMITS, 2, RANGES), dtype=np.int64)
    for f in range(FIRINGS):
        for t in range(TRANSMITS):
            echo = np.tile(codes[t, f], RANGES // CHIPS)
            shaped[f, 2 * t] = extreme_window(echo, 1)
            shaped[f, 2 * t + 1] = extreme_window(echo, -1)
    return np.concatenate([uniform, extreme, flat, shaped], axis=1)


def check_correlators(codes, rng):
    inputs = check_inputs(codes, rng)
    compared = mismatched = 0
    for f in range(FIRINGS):
        direct = correlate_direct(inputs[f], f, codes)
        shared = correlate_shared(inputs[f], f)
        compared += direct.size
        mismatched += int(np.count_nonzero(direct != shared))
    if mismatched:
        return False, f"{mismatched} of {compared} results differ"
    return True, f"direct and adder-sharing agree on {compared} results, full-scale -2048 included"


def check_range(codes, rng):
    """Every code has 10 chips of one sign and 6 of the other, so a window of -2048 on the
    10 and 2047 on the 6 gives the largest magnitude, 10 * 2048 + 6 * 2047."""
    inputs = check_inputs(codes, rng)
    largest = 0
    for f in range(FIRINGS):
        for y in (correlate_direct(inputs[f], f, codes), correlate_shared(inputs[f], f)):
            largest = max(largest, int(np.abs(y).max()))

    missed = []
    extremes = []
    for t in range(TRANSMITS):
        for f in range(FIRINGS):
            code = codes[t, f]
            for sign in (1, -1):
                x = np.zeros(RANGES, dtype=np.int64)
                x[:CHIPS] = extreme_window(code, sign)
                bound = int(np.sum(code * x[:CHIPS]))
                peaks = (int(correlate_direct(x, f, codes)[t, CHIPS - 1]),
                         int(correlate_shared(x, f)[t, CHIPS - 1]))
                if peaks != (bound, bound):
                    missed.append(f"transmit {t} firing {f} reaches {peaks}, bound {bound}")
                extremes.append(bound)

    bound = max(abs(value) for value in extremes)
    bits = bits_needed(extremes)
    if missed or largest > bound or bound != 32762 or bits != 16:
        detail = "; ".join(missed[:2]) if missed else f"largest |y| {largest}, bound {bound}"
        return False, f"{detail}, {bits} bits"
    return True, ("largest |y| is 32762 (10 chips at -2048 and 6 at 2047), reached by every "
                  "transmit and firing in both forms and never exceeded, so results fit in "
                  "16 bits; 32768 would need a code of one sign")


def matched_echo(codes, t, start=100):
    samples = np.zeros((FIRINGS, 2, RANGES), dtype=np.int64)
    for f in range(FIRINGS):
        samples[f, 0, start:start + CHIPS] = SAMPLE_MAX * codes[t, f]
        samples[f, 1, start:start + CHIPS] = -SAMPLE_MAX * codes[t, f]
    return samples, start + CHIPS - 1


def check_headroom(codes, correlator=correlate_shared):
    problems = []
    first_saturation = set()
    for t in range(TRANSMITS):
        samples, peak = matched_echo(codes, t)
        single = int(correlator(samples[0], 0)[t, 0, peak])
        words, sums, saturated = frame_sums(samples, 3, correlator)
        got = (int(words[0][t, 0, peak]), int(sums[t, 0, peak]), int(sums[t, 1, peak]))
        if single != 32752 or got != (4094, 16376, -16376) or saturated:
            problems.append(f"transmit {t} at scale 3: one firing {single}, "
                            f"scaled {got[0]}, sum {got[1:]}, saturated {saturated}")

        word = None
        first = None
        for f in range(FIRINGS):
            word, sent, clipped = sram_step(word, samples[f], f, 0, correlator)
            if clipped and first is None:
                first = f
        got = (int(sent[t, 0, peak]), int(sent[t, 1, peak]))
        if first is None or got != (WORD_MAX, WORD_MIN):
            problems.append(f"transmit {t} at scale 0: sum {got}, saturated from firing {first}")
        first_saturation.add(first)

    if problems:
        return False, "; ".join(problems[:2])
    firings = ", ".join(str(f) for f in sorted(first_saturation))
    return True, ("full-scale matched echo: 32752 a firing, 4094 scaled and 16376 over four "
                  f"at scale 3 without saturation; at scale 0 saturates first in firing {firings}")


def check_residue(codes, rng, trials=RESIDUE_TRIALS, correlator=correlate_shared):
    """Echoes of random reflectors through the coded firings. Every sum should equal
    64 * reflector / 2^scale exactly, so the difference is the rounding residue."""
    worst = {}
    seen = set()
    saturated_trials = 0
    per_scale = trials // 4
    for corr_scale in range(4):
        active = rng.random((per_scale, TRANSMITS)) < 0.6
        active[~active.any(axis=1), 0] = True
        limit = 2047 if corr_scale >= 2 else 511
        amplitude = limit // (CHIPS * active.sum(axis=1))
        density = rng.choice([0.02, 0.2, 1.0], size=per_scale)

        reflect = rng.integers(-amplitude[:, None, None, None], amplitude[:, None, None, None] + 1,
                               size=(per_scale, TRANSMITS, 2, RANGES))
        reflect *= rng.random((per_scale, TRANSMITS, 2, RANGES)) < density[:, None, None, None]
        reflect *= active[:, :, None, None]

        samples = np.zeros((FIRINGS, per_scale, 2, RANGES), dtype=np.int64)
        for f in range(FIRINGS):
            for u in range(TRANSMITS):
                samples[f] += windows(reflect[:, u]) @ codes[u, f, ::-1]
        if np.abs(samples).max() > SAMPLE_MAX:
            return False, "stimulus out of the 12-bit range"

        _, sums, saturated = frame_sums(samples, corr_scale, correlator)
        saturated_trials += int(saturated)
        exact = np.zeros_like(sums)
        exact[..., CHIPS - 1:] = np.moveaxis(reflect, 1, 0)[..., :RANGES - CHIPS + 1]
        exact = exact * 64 >> corr_scale
        residue = sums - exact
        worst[corr_scale] = int(np.abs(residue).max())
        seen.update(np.unique(residue).tolist())

    overall = max(worst.values())
    by_scale = ", ".join(f"{s}: {worst[s]}" for s in range(4))
    values = ", ".join(str(value) for value in sorted(seen)) if len(seen) < 8 else "many"
    detail = (f"worst residue {overall} LSB over {trials} trials (by scale {by_scale}, "
              f"values seen {values})")
    if overall > 2 or worst[0] != 0 or saturated_trials:
        return False, f"{detail}, bound 2 at scale 1 to 3 and 0 at scale 0, {saturated_trials} saturated"
    return True, f"{detail}, bound 2"


def echo_samples(reflect, codes):
    """reflect[n, u] holds transmit u's reflectors (I, Q) over RANGES, and the result [f, n]
    the echoes of all four in firing f, each starting at its reflector's range."""
    reflect = np.asarray(reflect, dtype=np.int64)
    samples = np.zeros((FIRINGS,) + reflect.shape[:1] + reflect.shape[2:], dtype=np.int64)
    for f in range(FIRINGS):
        for u in range(TRANSMITS):
            samples[f] += windows(reflect[:, u]) @ codes[u, f, ::-1]
    return samples


def corrected_residue(sums, reflect, coefficients, corr_scale):
    """Sums against the full-precision result 64 * w * reflector / (256 * 2^scale). Returns
    the residue times 4 * 2^scale, which is an integer, and that denominator."""
    denominator = 4 << corr_scale
    product = complex_product(reflect, np.asarray(coefficients)[..., None, :])
    exact = np.zeros_like(sums)
    exact[..., CHIPS - 1:] = np.moveaxis(product, 1, 0)[..., :RANGES - CHIPS + 1]
    return sums * denominator - exact, denominator


def correction_bound(corr_scale, unity=False):
    """Half an LSB per corrected sample and component over 64 chips, and above scale 0 the
    scale stage's own 2 LSB. Unity coefficients round nothing and keep the base's bound."""
    if unity:
        return 0 if corr_scale == 0 else 2
    return (32 >> corr_scale) + (2 if corr_scale else 0)


def tie_pattern(start=100):
    """Gain 0.5 on echoes of c1 + c2 + c3 puts every corrected sample on a tie. Ties to even
    then err by +0.5 c0 in I and -0.5 c0 in Q, because c0 = c1 c2 c3 chip by chip, so
    transmit 0, which has no echo, sums a residue of 32 at its peak."""
    reflect = np.zeros((1, TRANSMITS, 2, RANGES), dtype=np.int64)
    reflect[0, 1:, :, start] = (1, -1)
    return reflect, np.array([[UNITY // 2, 0]]), start + CHIPS - 1


def check_correction_headroom(codes, correlator=correlate_shared):
    problems = []
    turn = np.array([[SAMPLE_MAX], [SAMPLE_MIN]])
    full = complex_product(turn, (181, 181)).ravel() / UNITY
    turned = tuple(int(value) for value in correct(turn, (181, 181)).ravel())
    if turned != (SAMPLE_MAX, -1):
        problems.append(f"45 degree turn of (2047, -2048) gives {turned}")

    start = 100
    peak = start + CHIPS - 1
    samples = np.zeros((FIRINGS, 2, RANGES), dtype=np.int64)
    for f in range(FIRINGS):
        samples[f, :, start:start + CHIPS] = 500 * (codes[1, f] + codes[2, f] + codes[3, f])
    gain = (511, 0)
    _, sums, saturated = frame_sums(samples, 0, correlator, gain)
    full_precision = sum(correlator(complex_product(samples[f], gain), f)[0, :, peak]
                         for f in range(FIRINGS)) / UNITY
    false_response = tuple(int(value) for value in sums[0, :, peak])
    if (false_response != (-15146, -15146) or np.any(full_precision) or not saturated
            or within_headroom(samples, gain).all()):
        problems.append(f"a = 511 on 500 (c1 + c2 + c3) leaves {false_response} on transmit 0, "
                        f"{full_precision.tolist()} in full precision, saturated {saturated}")

    if problems:
        return False, "; ".join(problems)
    return True, (f"coefficients: a 45 degree turn takes (2047, -2048) to ({full[0]:.1f}, "
                  f"{full[1]:.1f}), corrected (2047, -1); a = 511 on 500 (c1 + c2 + c3) "
                  "breaks the headroom rule, saturates and leaves -15146 on transmit 0 at "
                  "scale 0, where full precision gives 0")


def check_correction_residue(codes, rng, trials=CORRECTION_TRIALS, correlator=correlate_shared,
                             bound=correction_bound):
    """Echoes of random reflectors through random coefficients, with every sample within the
    headroom rule. Trials in which the scale or the accumulate saturates are counted apart."""
    worst = {}
    over = []
    unity_seen = set()
    saturating = []
    per_scale = trials // 4
    for corr_scale in range(4):
        unity = rng.random(per_scale) < 0.125
        grain = rng.choice([1, 2, 8, 64, 128], size=(per_scale, 1))
        coefficients = grain * rng.integers(COEF_MIN // grain, COEF_MAX // grain + 1,
                                            size=(per_scale, 2))
        coefficients[unity] = (UNITY, 0)
        gain = np.maximum(np.abs(coefficients).sum(axis=1), 1)
        limit = np.minimum(SAMPLE_MAX, HEADROOM // gain)

        active = rng.random((per_scale, TRANSMITS)) < 0.6
        active[~active.any(axis=1), 0] = True
        density = rng.choice([0.02, 0.2, 1.0], size=per_scale)
        shape = (per_scale, TRANSMITS, 2, RANGES)
        reflect = rng.integers(-SAMPLE_MAX, SAMPLE_MAX + 1, size=shape)
        reflect *= rng.random(shape) < density[:, None, None, None]
        reflect *= active[:, :, None, None]

        # Peaks from 1/16 of the limit up to it. Truncating the reflectors moves a sample
        # by less than 64, which the target leaves room for.
        peak = np.maximum(np.abs(echo_samples(reflect, codes)).max(axis=(0, 2, 3)), 1)
        target = (limit - CHIPS * TRANSMITS) * 2.0 ** rng.uniform(-4, 0, per_scale)
        target = target.astype(np.int64)
        reflect = np.sign(reflect) * (np.abs(reflect) * target[:, None, None, None]
                                      // peak[:, None, None, None])
        samples = echo_samples(reflect, codes)
        if not within_headroom(samples, coefficients).all():
            return False, "stimulus beyond the headroom rule"

        rounded = round_even(complex_product(samples, coefficients), COEF_FRACTION)
        if np.any(sat12(rounded) != rounded):
            return False, "a corrected sample saturated within the headroom rule"
        total = 0
        clipped = np.zeros(per_scale, dtype=bool)
        for f in range(FIRINGS):
            p = round_shift(correlator(rounded[f], f), corr_scale)
            total = total + p
            for value in (p, total):
                clipped |= ((value < WORD_MIN) | (value > WORD_MAX)).any(axis=(0, 2, 3))
        saturating.append(int(clipped.sum()))

        _, sums, _ = frame_sums(samples, corr_scale, correlator, coefficients)
        residue, denominator = corrected_residue(sums, reflect, coefficients, corr_scale)
        largest = np.abs(residue).max(axis=(0, 2, 3))
        for group, members in (("unity", unity), ("other", ~unity)):
            kept = members & ~clipped
            if not kept.any():
                return False, f"no {group} trial at scale {corr_scale} is free of saturation"
            worst[corr_scale, group] = largest[kept].max() / denominator
            if worst[corr_scale, group] > bound(corr_scale, group == "unity"):
                over.append(f"{group} at scale {corr_scale}")
        unity_seen.update((np.unique(residue[:, unity & ~clipped]) / denominator).tolist())

    reflect, coefficients, tie_peak = tie_pattern()
    samples = echo_samples(reflect, codes)[:, 0]
    _, sums, _ = frame_sums(samples, 0, correlator, coefficients[0])
    residue, denominator = corrected_residue(sums[:, None], reflect, coefficients, 0)
    expected = np.zeros_like(residue)
    expected[0, 0, :, tie_peak] = (32 * denominator, -32 * denominator)
    if not np.array_equal(residue, expected):
        over.append("tie pattern")
    tie = residue[0, 0, :, tie_peak] / denominator

    by_scale = "; ".join(f"{s}: {worst[s, 'other']:g} of {bound(s)}, unity {worst[s, 'unity']:g}"
                         for s in range(4))
    values = "many"
    if len(unity_seen) < 8:
        values = ", ".join(f"{value:g}" for value in sorted(unity_seen))
    detail = (f"coefficients: worst residue by scale {by_scale} LSB over {4 * per_scale} trials "
              f"(unity values seen {values}); {sum(saturating)} saturating trials apart "
              f"({', '.join(str(count) for count in saturating)} by scale); gain 0.5 on "
              f"c1 + c2 + c3 leaves ({tie[0]:g}, {tie[1]:g}) on transmit 0, which has no echo")
    if over:
        return False, f"{detail}; over the bound: {', '.join(over)}"
    return True, detail


def combined(*results):
    """Several results as one entry of the report, a line each."""
    return all(ok for ok, _ in results), ("\n" + " " * 19).join(detail for _, detail in results)


def run_checks(corrupt=None):
    codes = code_table(corrupt)
    checks = [
        ("codes", lambda: check_codes(codes)),
        ("correlators", lambda: check_correlators(codes, np.random.default_rng(CHECK_SEED))),
        ("range", lambda: check_range(codes, np.random.default_rng(CHECK_SEED + 1))),
        ("headroom", lambda: combined(check_headroom(codes), check_correction_headroom(codes))),
        ("residue", lambda: combined(
            check_residue(codes, np.random.default_rng(CHECK_SEED + 2)),
            check_correction_residue(codes, np.random.default_rng(CHECK_SEED + 3)))),
    ]
    failed = 0
    for name, check in checks:
        ok, detail = check()
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<12} {detail}")
    print(f"checks: {len(checks) - failed} passed, {failed} failed")
    return failed == 0


def parse_corrupt(text):
    t, f, chip = (int(field) for field in text.split(","))
    if not (0 <= t < TRANSMITS and 0 <= f < FIRINGS and 0 <= chip < CHIPS):
        raise argparse.ArgumentTypeError("expected T,F,L within the code table")
    return t, f, chip


def main(argv=None):
    parser = argparse.ArgumentParser(description="Troilite-MTS reference model")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--codes", action="store_true", help="print the code table")
    group.add_argument("--check", action="store_true", help="run the model's checks")
    parser.add_argument("--corrupt-code", type=parse_corrupt, help=argparse.SUPPRESS)
    args = parser.parse_args(argv)

    if args.codes:
        print(format_code_table(code_table(args.corrupt_code)))
        return 0
    return 0 if run_checks(args.corrupt_code) else 1


if __name__ == "__main__":
    sys.exit(main())
