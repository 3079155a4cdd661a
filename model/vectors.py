# ============================================================================
# vectors.py  Seeded test cases for the testbench
# ============================================================================

import math
import os
import random

import numpy as np

from chain import ADDBACK_LIMIT, BIN_LIMIT, LEVELS, detect
from codeset import CODES, CODE_CHIPS

CHANNELS    = 4
NOISE_SIGMA = 1.0


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

class Channel:
    def __init__(self, enable, modulation, first, last, main=(180, 300), side=None):
        self.enable = enable
        self.modulation = modulation
        self.first = first
        self.last = last
        self.main = main
        self.side = side

    def register(self):
        return (int(self.enable) | (self.modulation << 1) | (self.first << 8) | (self.last << 16))


CASES = {
    'full': dict(seed=101, intervals=5, channels=[
        Channel(1, 0, 0, 127), Channel(1, 1, 0, 127), Channel(1, 2, 0, 127), Channel(1, 1, 0, 127)]),
    'partial': dict(seed=202, intervals=4, channels=[
        Channel(1, 2, 32, 63), Channel(0, 0, 0, 0), Channel(0, 0, 0, 0), Channel(0, 0, 0, 0)]),
    'mods': dict(seed=303, intervals=3, channels=[
        Channel(1, 0, 1, 126), Channel(1, 1, 0, 95), Channel(1, 2, 40, 127), Channel(1, 3, 3, 77)]),
    'edges': dict(seed=404, intervals=2, channels=[
        Channel(1, 0, 0, 0), Channel(1, 1, 127, 127), Channel(1, 2, 9, 8),
        Channel(1, 2, 0, 127, main=(280, 300))]),
    'mismatch': dict(seed=606, intervals=2, channels=[
        Channel(1, 1, 0, 127, side=(400, 500)), Channel(0, 0, 0, 0), Channel(0, 0, 0, 0), Channel(0, 0, 0, 0)]),
    'slicer': dict(seed=32, intervals=3, channels=[
        Channel(1, 1, 0, 31, main=(30, 50)), Channel(0, 0, 0, 0),
        Channel(1, 2, 64, 95, main=(30, 50)), Channel(0, 0, 0, 0)]),
}
SECOND_TAP_CODES = (37, 0, 126, 127)
SECOND_TAP_SEED  = 505


# ----------------------------------------------------------------------------
# Taps, symbols and chips
# ----------------------------------------------------------------------------

def random_tap(rng, low, high):
    magnitude = rng.uniform(low, high)
    angle = rng.uniform(0, 2 * math.pi)
    return (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))), magnitude


def random_taps(rng, main):
    taps = np.zeros((CODES, 3, 2), dtype=np.int64)
    for c in range(CODES):
        taps[c, 0], magnitude = random_tap(rng, main[0], main[1])
        for t in (1, 2):
            taps[c, t] = random_tap(rng, 0, magnitude / 4)[0]
    return taps


def random_levels(rng, modulation, active):
    levels = np.zeros((CODES, 2), dtype=np.int64)
    for c in range(CODES):
        if active[c]:
            levels[c] = (rng.choice(LEVELS[modulation]), rng.choice(LEVELS[modulation]))
    return levels


def chips_of(rng, taps, levels, active):
    """Chip-domain sum of every active code through its three taps, clipped to 8 bits."""
    total = np.zeros((CODES, 2), dtype=np.int64)
    for c in range(CODES):
        if not active[c]:
            continue
        for t in range(3):
            h = taps[c, t]
            symbol = levels[c]
            product = np.array([h[0] * symbol[0] - h[1] * symbol[1], h[0] * symbol[1] + h[1] * symbol[0]])
            total += np.outer(CODE_CHIPS[(c + t) % CODES], product)
    noise = np.array([[rng.gauss(0, NOISE_SIGMA) for _ in range(2)] for _ in range(CODES)])
    rounded = np.floor(total / 256.0 + noise + 0.5).astype(np.int64)
    return np.clip(rounded, -128, 127), int(np.sum((rounded < -128) | (rounded > 127)))


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

def build_case(name):
    spec = CASES[name]
    rng = random.Random(spec['seed'])
    n_intervals = spec['intervals']
    taps = np.zeros((CHANNELS, CODES, 3, 2), dtype=np.int64)
    detection = np.zeros((CHANNELS, CODES, 3, 2), dtype=np.int64)
    chips = np.zeros((CHANNELS, n_intervals, CODES, 2), dtype=np.int64)
    sent = np.zeros((CHANNELS, n_intervals, CODES, 2), dtype=np.int64)
    clipped = 0
    for ch, channel in enumerate(spec['channels']):
        taps[ch] = random_taps(rng, channel.main)
        detection[ch] = taps[ch]
        if channel.side is not None:
            for c in range(CODES):
                for t in (1, 2):
                    detection[ch, c, t] = random_tap(rng, *channel.side)[0]
        if channel.enable:
            modulation = channel.modulation
            active = [channel.first <= c <= channel.last for c in range(CODES)]
        else:
            modulation = 0
            active = [True] * CODES
        for n in range(n_intervals):
            sent[ch, n] = random_levels(rng, modulation, active)
            chips[ch, n], count = chips_of(rng, taps[ch], sent[ch, n], active)
            clipped += count
    return dict(name=name, spec=spec, taps=detection, chips=chips, sent=sent, clipped=clipped)


def expected(case, taps):
    spec = case['spec']
    lines = []
    stats = dict(symbols=0, correct=0, residual=0, soft=0, addback=0, bin=0)
    for ch, channel in enumerate(spec['channels']):
        if not channel.enable:
            continue
        for n in range(spec['intervals']):
            stage = detect(case['chips'][ch, n], taps[ch], channel.modulation, channel.first, channel.last)
            for position, c in enumerate(sorted(stage['soft'])):
                soft = stage['soft'][c]
                word = ((ch << 30) | (n << 24) | (c << 17) | (int(position == 0) << 16)
                        | ((soft[0] & 0xFF) << 8) | (soft[1] & 0xFF))
                lines.append('%08x' % word)
                stats['symbols'] += 1
                stats['correct'] += int(tuple(stage['levels2'][c]) == tuple(case['sent'][ch, n, c]))
            stats['residual'] += stage['saturations']['residual1'] + stage['saturations']['residual2']
            stats['soft'] += stage['saturations']['soft']
            stats['addback'] = max(stats['addback'], stage['peaks']['addback'])
            stats['bin'] = max(stats['bin'], stage['peaks']['bin'])
    return lines, stats


def second_taps(case):
    rng = random.Random(SECOND_TAP_SEED)
    taps = case['taps'].copy()
    for ch, code in enumerate(SECOND_TAP_CODES):
        taps[ch, code, 0], magnitude = random_tap(rng, 180, 300)
        for t in (1, 2):
            taps[ch, code, t] = random_tap(rng, 0, magnitude / 4)[0]
    return taps


def tap_lines(taps):
    if taps.min() < -512 or taps.max() > 511:
        raise ValueError('tap outside 10 bits')
    lines = []
    for ch in range(CHANNELS):
        for c in range(CODES):
            word = 0
            for t in range(3):
                field = (taps[ch, c, t, 0] & 0x3FF) | ((taps[ch, c, t, 1] & 0x3FF) << 10)
                word |= int(field) << (20 * t)
            lines.append('%015x' % word)
    return lines


def chip_lines(chips):
    lines = []
    channels, n_intervals = chips.shape[:2]
    for ch in range(channels):
        for n in range(n_intervals):
            for k in range(CODES):
                i, q = chips[ch, n, k]
                lines.append('%04x' % (((int(i) & 0xFF) << 8) | (int(q) & 0xFF)))
    return lines


def config_lines(spec):
    return ['%08x' % channel.register() for channel in spec['channels']] + ['%08x' % spec['intervals']]


def case_files():
    """Returns {relative path: text} for every generated file, and statistics."""
    files = {}
    stats = {}
    built = {name: build_case(name) for name in CASES}
    for name, case in built.items():
        lines, stats[name] = expected(case, case['taps'])
        stats[name]['clipped'] = case['clipped']
        files[name + '/cfg.hex'] = config_lines(case['spec'])
        files[name + '/taps.hex'] = tap_lines(case['taps'])
        files[name + '/chips.hex'] = chip_lines(case['chips'])
        files[name + '/expect.hex'] = lines

    full = built['full']
    taps_b = second_taps(full)
    lines_b, stats['taps2'] = expected(full, taps_b)
    stats['taps2']['clipped'] = full['clipped']
    for key in ('cfg.hex', 'taps.hex', 'chips.hex', 'expect.hex'):
        files['taps2/' + key] = files['full/' + key]
    files['taps2/taps_b.hex'] = tap_lines(taps_b)
    files['taps2/expect_b.hex'] = lines_b
    differing = sum(1 for a, b in zip(files['taps2/expect.hex'], lines_b) if a != b)
    stats['taps2']['differing'] = differing

    files['README.txt'] = readme(stats)
    return {path: '\n'.join(lines) + '\n' for path, lines in files.items()}, stats


def readme(stats):
    text = """\
# ============================================================================
# README.txt  Generated test cases of the detection chain
# ============================================================================
# Generated by model/leola_model.py --vectors from the bit-exact reference
# model. Do not edit by hand; regenerate, and --check compares the files.

Files of each case
------------------

cfg.hex     lines 0 to 3 hold the CH_CFG0 to CH_CFG3 register values, line 4
            the number of intervals N.
taps.hex    512 tap words, line channel*128 + code, bits 59:0 of the tap word
            (h0 in 19:0, h1 in 39:20, h2 in 59:40, I in the low ten bits).
chips.hex   chip k of interval n of a channel on line (channel*N + n)*128 + k,
            I in bits 15:8 and Q in 7:0. A disabled channel carries QPSK on
            every code, and its chips must be ignored.
expect.hex  the soft symbols of the enabled channels, by channel, interval and
            code: bits 31:30 channel, 29:24 interval, 23:17 code, 16 first
            symbol of the interval, 15:8 I and 7:0 Q.

Chips are the chip-domain sum of random seeded symbols of the active codes
through their three taps, with Gaussian noise of one LSB, rounded and clipped
to 8 bits. Tap t of code c is carried on the chips of code c+t modulo 128, as
in the channel model of the specification. The expected symbols come from the
bit-exact chain on those chips.

Cases
-----

full        four channels, all codes, QPSK, 16-QAM, 64-QAM and 16-QAM by
            channel, main taps of magnitude 180 to 300 and side taps up to a
            quarter of the main tap, N = 5.
partial     channel 0 only, codes 32 to 63, 64-QAM, N = 4.
mods        modulation 0 to 3 by channel (3 is reserved and taken as 64-QAM),
            code ranges 1-126, 0-95, 40-127 and 3-77, N = 3.
edges       single codes 0 and 127, an enabled channel with first above last
            (no symbols), and 64-QAM on all codes with main taps of 280 to 300
            so that outer symbols saturate, N = 2.
mismatch    channel 0 only, 16-QAM on all codes, detected with side taps of
            magnitude 400 to 500 that the chips do not carry, so that the
            regeneration is wrong and the residuals saturate, N = 2.
slicer      16-QAM on codes 0 to 31 of channel 0 and 64-QAM on codes 64 to 95
            of channel 2, with main taps of magnitude 30 to 50, so that the
            main-tap power is 900 to 2,500 and many decisions fall near a
            slicer threshold, N = 3.
taps2       the full case with a second tap set in taps_b.hex and its symbols
            in expect_b.hex. The second set differs from the first in one
            code of each channel, codes %s for channels 0 to 3.
            One TAP_CMD write changes one code, so every interval of a
            channel matches one of the two files.

Statistics
----------

The columns give the symbols in expect.hex, the stage-2 decisions equal to
the sent symbol, the chips clipped to 8 bits, and the residual and soft-symbol
components that saturate.

case        symbols  correct  clipped  residual  soft
""" % ', '.join(str(c) for c in SECOND_TAP_CODES)
    lines = text.splitlines()
    for name in list(CASES) + ['taps2']:
        s = stats[name]
        lines.append('%-11s %7d  %7d  %7d  %8d  %4d' % (
            name, s['symbols'], s['correct'], s['clipped'], s['residual'], s['soft']))
    lines.append('')
    lines.append('In taps2, %d of the %d lines of expect_b.hex differ from expect.hex.'
                 % (stats['taps2']['differing'], stats['taps2']['symbols']))
    lines.append('The largest add-back sum in any case is %d and the largest bin %d in'
                 % (max(s['addback'] for s in stats.values()), max(s['bin'] for s in stats.values())))
    lines.append('magnitude, against the bounds of {:,} and {:,} that the chain asserts.'
                 .format(ADDBACK_LIMIT, BIN_LIMIT))
    return lines


def write_cases(directory):
    files, stats = case_files()
    for path, text in sorted(files.items()):
        target = os.path.join(directory, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, 'w') as out:
            out.write(text)
    return files, stats


def compare_cases(directory):
    files, stats = case_files()
    faults = []
    for path, text in sorted(files.items()):
        target = os.path.join(directory, path)
        if not os.path.exists(target):
            faults.append('%s is missing' % path)
            continue
        with open(target) as source:
            if source.read() != text:
                faults.append('%s differs from the model' % path)
    return faults, stats
