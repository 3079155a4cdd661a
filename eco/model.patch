diff --git a/model/chain.py b/model/chain.py
index 8f29590..1ee9ef8 100644
--- a/model/chain.py
+++ b/model/chain.py
@@ -47,6 +47,15 @@ def derotate(tap, z):
     return (tap[0] * z[0] + tap[1] * z[1], tap[0] * z[1] - tap[1] * z[0])
 
 
+def round_symbol(w, scale=0):
+    """One axis of the soft symbol before saturation, scale -4 to +3."""
+    return (w + (1 << (10 + scale))) >> (11 + scale)
+
+
+def soft_symbol(w, scale=0):
+    return saturate(round_symbol(w, scale), 8)
+
+
 # ----------------------------------------------------------------------------
 # Slicer
 # ----------------------------------------------------------------------------
@@ -138,7 +147,7 @@ def decision_pass(values, taps, modulation, first, last, previous=None, trace=No
     return levels, indices, bins, words
 
 
-def output_pass(values, taps, first, last, previous):
+def output_pass(values, taps, first, last, previous, scale=0):
     soft = {}
     derotated = {}
     sums = {}
@@ -149,7 +158,7 @@ def output_pass(values, taps, first, last, previous):
         w = derotate(h0, z)
         sums[c] = z
         derotated[c] = w
-        soft[c] = (saturate((w[0] + 1024) >> 11, 8), saturate((w[1] + 1024) >> 11, 8))
+        soft[c] = (soft_symbol(w[0], scale), soft_symbol(w[1], scale))
     return soft, derotated, sums
 
 
@@ -161,7 +170,7 @@ def residual(columns, regenerated):
     return np.clip(columns - regenerated, -128, 127)
 
 
-def detect(chips, taps, modulation, first, last):
+def detect(chips, taps, modulation, first, last, scale=0):
     """chips (128, 2) by chip index, taps (128, 3, 2) by code and tap.
 
     Returns a dictionary with every stage value and the soft symbols.
@@ -208,7 +217,7 @@ def detect(chips, taps, modulation, first, last):
     values3 = forward_transform(residual2, stage['fht3_passes'])
     stage['code_values3'] = values3
 
-    soft, derotated, sums = output_pass(values3, taps, first, last, levels2)
+    soft, derotated, sums = output_pass(values3, taps, first, last, levels2, scale)
     stage.update(soft=soft, derotated=derotated)
 
     added = [detail[0] for _, _, pair_details in stage['dec2_trace'] for detail in pair_details if detail]
@@ -222,7 +231,7 @@ def detect(chips, taps, modulation, first, last):
         'residual1': int(np.sum(columns - regenerated1 != residual1)),
         'residual2': int(np.sum(columns - regenerated2 != residual2)),
         'soft': sum(1 for c, w in derotated.items() for a in (0, 1)
-                    if ((w[a] + 1024) >> 11) != soft[c][a]),
+                    if round_symbol(w[a], scale) != soft[c][a]),
     }
     return stage
 
diff --git a/model/leola_model.py b/model/leola_model.py
index 007c407..8606bf4 100755
--- a/model/leola_model.py
+++ b/model/leola_model.py
@@ -4,9 +4,11 @@
 # ============================================================================
 
 import argparse
+import math
 import os
 import sys
 import time
+from fractions import Fraction
 
 import numpy as np
 
@@ -15,7 +17,7 @@ HERE = os.path.dirname(os.path.abspath(__file__))
 ROOT = os.path.dirname(HERE)
 sys.path.insert(0, HERE)
 
-from chain import ADDBACK_LIMIT, BIN_LIMIT, detect, write_dump
+from chain import ADDBACK_LIMIT, BIN_LIMIT, detect, saturate, soft_symbol, write_dump
 from codeset import (CODES, PERIOD, RHO, GAMMA, SEQUENCE, H128, CODE_CHIPS, field_multiply_by_root,
                      forward_transform, inverse_transform)
 import cycles
@@ -120,6 +122,48 @@ def check_codes(report):
                    and ADDBACK_LIMIT < 32768)
 
 
+# ----------------------------------------------------------------------------
+# Soft-symbol scale
+# ----------------------------------------------------------------------------
+
+def check_scale(report):
+    report.section('Soft-symbol scale')
+    rng = np.random.default_rng(11)
+    low = -(1 << 26)
+    high = (1 << 26) - 1
+    runs = 0
+    faults = []
+    two_step = []
+    for scale in range(-4, 4):
+        shift = 11 + scale
+        edges = [low, high, 0, -1]
+        for bound in (128 << shift, -128 << shift):
+            edges += [bound - (1 << (shift - 1)) + d for d in (-1, 0, 1)]
+        values = edges + [int(v) for v in rng.integers(low, high + 1, 20000)]
+        values += [int(v) for v in rng.integers(-(3 << shift) * 128, (3 << shift) * 128, 20000)]
+        for w in values:
+            direct = max(-128, min(127, math.floor(Fraction(w + 2 ** (10 + scale), 2 ** shift))))
+            if soft_symbol(w, scale) != direct:
+                faults.append('s %d w %d gives %d, formula %d' % (scale, w, soft_symbol(w, scale), direct))
+            if saturate(((w >> (10 + scale)) + 1) >> 1, 8) != direct:
+                two_step.append('s %d w %d' % (scale, w))
+            runs += 1
+    report.verdict('model rule equals (w + 2^(10+s)) >>> (11+s) saturated, s = -4 to +3',
+                   not faults, '%d values of w, %s' % (runs, '; '.join(faults[:2]) or 'none differ'))
+    report.verdict('((w >>> (10+s)) + 1) >>> 1 equals the formula', not two_step, '; '.join(two_step[:2]))
+
+    zero = all(soft_symbol(w, 0) == saturate((w + 1024) >> 11, 8)
+               for w in [int(v) for v in rng.integers(low, high + 1, 20000)])
+    report.verdict('s = 0 gives the rule of release 1.1', zero)
+
+    fields = []
+    for scale in range(-4, 4):
+        field = vectors.Channel(1, 0, 0, 127, scale=scale).register() >> 24
+        fields.append(field - 8 if field & 4 else field)
+    report.verdict("CH_CFG bits 26:24 hold s in two's complement", fields == list(range(-4, 4)),
+                   ' '.join('%x' % (f & 7) for f in fields))
+
+
 # ----------------------------------------------------------------------------
 # Layouts
 # ----------------------------------------------------------------------------
@@ -307,22 +351,50 @@ def check_sweep(report, profile, layouts, workers, grid):
 def check_vectors(report, directory):
     report.section('Test cases')
     faults, stats = vectors.compare_cases(directory)
-    report.verdict('%s matches the model' % os.path.relpath(directory, ROOT), not faults,
-                   '; '.join(faults[:3]))
+    locked = [f for f in faults if not f.startswith('scale/')]
+    scaled = [f for f in faults if f.startswith('scale/')]
+    report.verdict('%s matches the model' % os.path.relpath(directory), not locked, '; '.join(locked[:3]))
+    report.verdict('%s matches the model' % os.path.relpath(os.path.join(directory, 'scale')), not scaled,
+                   '; '.join(scaled[:3]))
     for name, s in stats.items():
+        if name in vectors.SCALE_CASES:
+            continue
         report.line('%-9s %5d symbols, %5d stage-2 decisions right, %3d chips clipped, '
                     '%3d residual and %3d soft saturations' % (
                         name, s['symbols'], s['correct'], s['clipped'], s['residual'], s['soft']))
         report.line('%-9s largest add-back sum %5d, largest bin %5d' % ('', s['addback'], s['bin']))
 
+    for name in vectors.SCALE_CASES:
+        s = stats[name]
+        report.line('%-10s %4d symbols, %4d stage-2 decisions right, %3d chips clipped, '
+                    '%3d residual saturations' % (name, s['symbols'], s['correct'], s['clipped'], s['residual']))
+        for row in s['rows']:
+            report.line('  channel %d s %+d: %3d symbols, I +127 %2d, I -128 %2d, Q +127 %2d, '
+                        'Q -128 %2d, %3d unsaturated' % (
+                            row['channel'], row['scale'], row['symbols'], row['high'][0], row['low'][0],
+                            row['high'][1], row['low'][1], row['unsaturated']))
+
+    rows = [row for name in ('scale_low', 'scale_high', 'change') for row in stats[name]['rows']]
+    reached = all(min(row['high'] + row['low']) > 0 and row['unsaturated'] > 0 for row in rows)
+    scales = sorted({row['scale'] for name in ('scale_low', 'scale_high') for row in stats[name]['rows']})
+    report.verdict('every scale saturates at both ends on both axes, with unsaturated symbols',
+                   reached and scales == list(range(-4, 4)), 'scales %s' % ' '.join('%+d' % v for v in scales))
+    differing, total = stats['change']['changed']
+    report.verdict('change: the new scale alters the symbols of its intervals', differing > 0,
+                   '%d of %d symbols differ' % (differing, total))
+    powers = [p for channel in stats['qam64']['powers'] for p in channel]
+    top = [bit for bit in (19, 18, 17, 16) if any(p >> bit & 1 for p in powers)]
+    report.verdict('qam64: main-tap power sets bits 19 to 16', top == [19, 18, 17, 16],
+                   'largest P %d, bits set %s' % (max(powers), ' '.join(str(b) for b in top)))
+
 
 def dump(case_name, channel, interval, path):
     case = vectors.build_case(case_name)
-    spec = case['spec']['channels'][channel]
+    spec = vectors.channel_at(case['spec'], channel, interval)
     stage = detect(case['chips'][channel, interval], case['taps'][channel],
-                   spec.modulation, spec.first, spec.last)
-    write_dump(stage, path, 'case %s channel %d interval %d, modulation %d, codes %d to %d'
-               % (case_name, channel, interval, spec.modulation, spec.first, spec.last))
+                   spec.modulation, spec.first, spec.last, spec.scale)
+    write_dump(stage, path, 'case %s channel %d interval %d, modulation %d, codes %d to %d, scale %d'
+               % (case_name, channel, interval, spec.modulation, spec.first, spec.last, spec.scale))
 
 
 # ----------------------------------------------------------------------------
@@ -366,6 +438,7 @@ def main():
     report = Report()
     print('Leola-MUD reference model checks')
     check_codes(report)
+    check_scale(report)
     layouts = check_layouts(report, args.spec, args.map)
     table_path = None
     if args.table:
diff --git a/model/vectors.py b/model/vectors.py
index 960fc2b..29743ff 100644
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -2,13 +2,14 @@
 # vectors.py  Seeded test cases for the testbench
 # ============================================================================
 
+import copy
 import math
 import os
 import random
 
 import numpy as np
 
-from chain import ADDBACK_LIMIT, BIN_LIMIT, LEVELS, detect
+from chain import ADDBACK_LIMIT, BIN_LIMIT, LEVELS, detect, round_symbol, soft_symbol
 from codeset import CODES, CODE_CHIPS
 
 CHANNELS    = 4
@@ -20,16 +21,23 @@ NOISE_SIGMA = 1.0
 # ----------------------------------------------------------------------------
 
 class Channel:
-    def __init__(self, enable, modulation, first, last, main=(180, 300), side=None):
+    def __init__(self, enable, modulation, first, last, main=(180, 300), side=None, scale=0,
+                 strong=0, strong_main=(180, 300), gain=1.0, fixed=()):
         self.enable = enable
         self.modulation = modulation
         self.first = first
         self.last = last
         self.main = main
         self.side = side
+        self.scale = scale
+        self.strong = strong
+        self.strong_main = strong_main
+        self.gain = gain
+        self.fixed = fixed
 
     def register(self):
-        return (int(self.enable) | (self.modulation << 1) | (self.first << 8) | (self.last << 16))
+        return (int(self.enable) | (self.modulation << 1) | (self.first << 8) | (self.last << 16)
+                | ((self.scale & 7) << 24))
 
 
 CASES = {
@@ -51,6 +59,34 @@ CASES = {
 SECOND_TAP_CODES = (37, 0, 126, 127)
 SECOND_TAP_SEED  = 505
 
+# The first "strong" active codes of a channel send corner levels, and their
+# chips carry "gain" times the registered taps. Saturation at scale +3 needs
+# the gain, because a registered tap alone gives at most w = 7P/2 < 2^21.
+SCALE_CASES = {
+    'scale_low': dict(seed=701, intervals=2, channels=[
+        Channel(1, 2, 0, 23, main=(16, 160), scale=-4, strong=2),
+        Channel(1, 2, 40, 63, main=(24, 220), scale=-3, strong=2),
+        Channel(1, 1, 64, 87, main=(40, 320), scale=-2, strong=2),
+        Channel(1, 2, 104, 127, main=(60, 360), scale=-1, strong=2)]),
+    'scale_high': dict(seed=702, intervals=2, channels=[
+        Channel(1, 2, 0, 23, main=(80, 440), scale=0, strong=2, strong_main=(300, 440)),
+        Channel(1, 2, 40, 63, main=(120, 511), scale=1, strong=2, strong_main=(420, 511)),
+        Channel(1, 2, 64, 87, main=(160, 511), scale=2, strong=2, strong_main=(640, 723)),
+        Channel(1, 2, 104, 127, main=(160, 511), scale=3, strong=2, strong_main=(680, 723),
+                gain=1.4)]),
+    'change': dict(seed=703, intervals=3, change=dict(start=1, channel=0, scale=2), channels=[
+        Channel(1, 2, 9, 29, main=(120, 511), scale=0, strong=2, strong_main=(640, 723)),
+        Channel(1, 1, 107, 127, main=(40, 320), scale=-2, strong=2),
+        Channel(1, 2, 123, 127, main=(120, 511), scale=1, strong=2, strong_main=(420, 511)),
+        Channel(1, 0, 123, 127, main=(20, 200), scale=-4, strong=2)]),
+    'qam64': dict(seed=704, intervals=2, channels=[
+        Channel(1, 2, 0, 23, main=(128, 511), scale=0, fixed=((-512, -512), (400, -340))),
+        Channel(1, 2, 44, 67, main=(128, 511), scale=1, fixed=((-512, -512), (-380, 360))),
+        Channel(1, 2, 88, 111, main=(128, 511), scale=2, fixed=((-512, -512), (330, 420))),
+        Channel(1, 2, 20, 43, main=(128, 511), scale=3, fixed=((-512, -512), (-470, -300)))]),
+}
+CORNERS = ((1, 1), (-1, -1), (1, -1), (-1, 1))
+
 
 # ----------------------------------------------------------------------------
 # Taps, symbols and chips
@@ -62,6 +98,14 @@ def random_tap(rng, low, high):
     return (round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))), magnitude
 
 
+def fitted_tap(rng, low, high):
+    """A random tap whose components fit 10 bits, for magnitudes above 511."""
+    while True:
+        tap, magnitude = random_tap(rng, low, high)
+        if -512 <= min(tap) and max(tap) <= 511:
+            return tap, magnitude
+
+
 def random_taps(rng, main):
     taps = np.zeros((CODES, 3, 2), dtype=np.int64)
     for c in range(CODES):
@@ -99,8 +143,27 @@ def chips_of(rng, taps, levels, active):
 # Case generation
 # ----------------------------------------------------------------------------
 
+def case_spec(name):
+    return CASES[name] if name in CASES else SCALE_CASES[name]
+
+
+def channel_at(spec, ch, n):
+    """The configuration in force at chip 0 of interval n."""
+    channel = spec['channels'][ch]
+    change = spec.get('change')
+    if change is None or ch != change['channel'] or n < change['start']:
+        return channel
+    changed = copy.copy(channel)
+    changed.scale = change['scale']
+    return changed
+
+
+def strong_codes(channel):
+    return [c for c in range(CODES) if channel.first <= c <= channel.last][:channel.strong]
+
+
 def build_case(name):
-    spec = CASES[name]
+    spec = case_spec(name)
     rng = random.Random(spec['seed'])
     n_intervals = spec['intervals']
     taps = np.zeros((CHANNELS, CODES, 3, 2), dtype=np.int64)
@@ -110,6 +173,15 @@ def build_case(name):
     clipped = 0
     for ch, channel in enumerate(spec['channels']):
         taps[ch] = random_taps(rng, channel.main)
+        for c in strong_codes(channel):
+            taps[ch, c, 0], magnitude = fitted_tap(rng, *channel.strong_main)
+            for t in (1, 2):
+                taps[ch, c, t] = random_tap(rng, 0, magnitude / 4)[0]
+        for c, tap in zip(range(channel.first, channel.last + 1), channel.fixed):
+            taps[ch, c, 0] = tap
+        chip_taps = taps[ch].copy()
+        for c in strong_codes(channel):
+            chip_taps[c] = np.rint(channel.gain * taps[ch, c]).astype(np.int64)
         detection[ch] = taps[ch]
         if channel.side is not None:
             for c in range(CODES):
@@ -123,7 +195,10 @@ def build_case(name):
             active = [True] * CODES
         for n in range(n_intervals):
             sent[ch, n] = random_levels(rng, modulation, active)
-            chips[ch, n], count = chips_of(rng, taps[ch], sent[ch, n], active)
+            outer = max(LEVELS[modulation])
+            for j, c in enumerate(strong_codes(channel)):
+                sent[ch, n, c] = np.multiply(CORNERS[(j + 2 * n) % 4], outer)
+            chips[ch, n], count = chips_of(rng, chip_taps, sent[ch, n], active)
             clipped += count
     return dict(name=name, spec=spec, taps=detection, chips=chips, sent=sent, clipped=clipped)
 
@@ -131,12 +206,15 @@ def build_case(name):
 def expected(case, taps):
     spec = case['spec']
     lines = []
-    stats = dict(symbols=0, correct=0, residual=0, soft=0, addback=0, bin=0)
-    for ch, channel in enumerate(spec['channels']):
-        if not channel.enable:
+    stats = dict(symbols=0, correct=0, residual=0, soft=0, addback=0, bin=0, rows=[])
+    for ch in range(CHANNELS):
+        if not spec['channels'][ch].enable:
             continue
         for n in range(spec['intervals']):
-            stage = detect(case['chips'][ch, n], taps[ch], channel.modulation, channel.first, channel.last)
+            channel = channel_at(spec, ch, n)
+            stage = detect(case['chips'][ch, n], taps[ch], channel.modulation, channel.first, channel.last,
+                           channel.scale)
+            count_scale(stats['rows'], ch, n, channel.scale, stage)
             for position, c in enumerate(sorted(stage['soft'])):
                 soft = stage['soft'][c]
                 word = ((ch << 30) | (n << 24) | (c << 17) | (int(position == 0) << 16)
@@ -151,6 +229,49 @@ def expected(case, taps):
     return lines, stats
 
 
+def count_scale(rows, ch, n, scale, stage):
+    """Soft symbols of one interval by saturation, one row a channel and scale."""
+    if not rows or rows[-1]['channel'] != ch or rows[-1]['scale'] != scale:
+        rows.append(dict(channel=ch, scale=scale, intervals=[], symbols=0, unsaturated=0,
+                         high=[0, 0], low=[0, 0]))
+    row = rows[-1]
+    row['intervals'].append(n)
+    for c, w in stage['derotated'].items():
+        row['symbols'] += 1
+        rounded = [round_symbol(w[a], scale) for a in (0, 1)]
+        for a in (0, 1):
+            row['high'][a] += int(rounded[a] > 127)
+            row['low'][a] += int(rounded[a] < -128)
+        row['unsaturated'] += int(all(-128 <= r <= 127 for r in rounded))
+
+
+def main_powers(spec, taps):
+    """Main-tap power P of every active code, by channel."""
+    powers = []
+    for ch, channel in enumerate(spec['channels']):
+        h0 = taps[ch, channel.first:channel.last + 1, 0]
+        powers.append([int(p) for p in h0[:, 0] * h0[:, 0] + h0[:, 1] * h0[:, 1]])
+    return powers
+
+
+def changed_symbols(case):
+    """Symbols of the changed channel that differ from those at its first scale."""
+    spec = case['spec']
+    change = spec['change']
+    ch = change['channel']
+    channel = spec['channels'][ch]
+    differing = 0
+    total = 0
+    for n in range(change['start'], spec['intervals']):
+        stage = detect(case['chips'][ch, n], case['taps'][ch], channel.modulation, channel.first,
+                       channel.last, change['scale'])
+        for c, w in stage['derotated'].items():
+            total += 1
+            differing += int(stage['soft'][c] != (soft_symbol(w[0], channel.scale),
+                                                  soft_symbol(w[1], channel.scale)))
+    return differing, total
+
+
 def second_taps(case):
     rng = random.Random(SECOND_TAP_SEED)
     taps = case['taps'].copy()
@@ -190,6 +311,12 @@ def config_lines(spec):
     return ['%08x' % channel.register() for channel in spec['channels']] + ['%08x' % spec['intervals']]
 
 
+def second_config_lines(spec):
+    start = spec['change']['start']
+    return (['%08x' % channel_at(spec, ch, start).register() for ch in range(CHANNELS)]
+            + ['%08x' % start])
+
+
 def case_files():
     """Returns {relative path: text} for every generated file, and statistics."""
     files = {}
@@ -215,6 +342,20 @@ def case_files():
     stats['taps2']['differing'] = differing
 
     files['README.txt'] = readme(stats)
+
+    for name in SCALE_CASES:
+        case = build_case(name)
+        lines, stats[name] = expected(case, case['taps'])
+        stats[name]['clipped'] = case['clipped']
+        stats[name]['powers'] = main_powers(case['spec'], case['taps'])
+        files['scale/%s/cfg.hex' % name] = config_lines(case['spec'])
+        if 'change' in case['spec']:
+            files['scale/%s/cfg_b.hex' % name] = second_config_lines(case['spec'])
+            stats[name]['changed'] = changed_symbols(case)
+        files['scale/%s/taps.hex' % name] = tap_lines(case['taps'])
+        files['scale/%s/chips.hex' % name] = chip_lines(case['chips'])
+        files['scale/%s/expect.hex' % name] = lines
+    files['scale/README.txt'] = scale_readme(stats)
     return {path: '\n'.join(lines) + '\n' for path, lines in files.items()}, stats
 
 
@@ -295,6 +436,140 @@ case        symbols  correct  clipped  residual  soft
     return lines
 
 
+MODULATIONS = ('QPSK', '16-QAM', '64-QAM', '64-QAM')
+
+
+def signed(value):
+    return '%+d' % value if value else '0'
+
+
+def scale_readme(stats):
+    text = """\
+# ============================================================================
+# README.txt  Generated test cases of the soft-symbol scale
+# ============================================================================
+# Generated by model/leola_model.py --vectors of the ECO source, the model
+# with eco/model.patch applied. Do not edit by hand; regenerate, and --check
+# compares the files.
+
+Files of each case
+------------------
+
+The files have the format of the cases in the folder above, and the chips
+are made in the same way. Bits 26:24 of each CH_CFG line hold the scale s,
+a signed value from -4 to +3. Each axis of a soft symbol is
+(w + 2^(10+s)) >>> (11+s), saturated to -128 .. 127, so s = 0 gives the
+symbols of the cases above.
+
+cfg_b.hex   lines 0 to 3 hold the CH_CFG0 to CH_CFG3 values written during
+            the run, line 4 the index k of the first interval that uses them.
+            Earlier intervals use cfg.hex. The values must reach the core
+            after chip 0 of interval k-1 and before chip 0 of interval k,
+            outside the window where the order is free (interface section
+            5.1). Only the change case has this file.
+
+The first two active codes of a channel with strong codes send the corner
+levels of the modulation, (+,+) and (-,-) in even intervals and (+,-) and
+(-,+) in odd ones, so that both axes saturate at both ends at every scale.
+Their chips carry the gain times the registered taps. A registered tap alone
+gives at most w = 7P/2 = 1,835,008, while +127 saturates at s = +3 only from
+w = 2,088,960.
+
+Cases
+-----
+
+scale_low   channels 0 to 3 at s = -4, -3, -2 and -1, N = 2.
+scale_high  channels 0 to 3 at s = 0, +1, +2 and +3, N = 2.
+change      channel %d changes from s = %s to s = %s from interval %d on
+            (cfg_b.hex), while the other channels keep their scales, N = %d.
+            The code ranges of channels 1 to 3 end at code 127 and hold
+            4m + 1 codes. The last cycle of an output pass carries codes 126
+            and 127, so it brings two symbols to a word that already holds
+            three.
+qam64       64-QAM on every channel with main taps of magnitude 128 to 511,
+            except the first two active codes of each channel, which hold the
+            fixed main taps listed below to reach bits 19 and 18 of the
+            20-bit main-tap power, N = 2.
+
+The channels of each case are listed below. Main taps are magnitudes, and
+side taps are up to a quarter of the main tap, as in the cases above.
+
+case        ch  scale  modulation  codes     main taps  first two codes
+"""
+    change = SCALE_CASES['change']
+    text %= (change['change']['channel'], signed(change['channels'][change['change']['channel']].scale),
+             signed(change['change']['scale']), change['change']['start'], change['intervals'])
+    lines = text.splitlines()
+    for name, spec in SCALE_CASES.items():
+        for ch, channel in enumerate(spec['channels']):
+            scales = signed(channel.scale)
+            if channel_at(spec, ch, spec['intervals'] - 1).scale != channel.scale:
+                scales += ', ' + signed(channel_at(spec, ch, spec['intervals'] - 1).scale)
+            strong = ''
+            if channel.strong:
+                strong = 'strong, %d to %d, gain %.1f' % (channel.strong_main + (channel.gain,))
+            elif channel.fixed:
+                strong = 'taps ' + ', '.join('(%d, %d)' % tap for tap in channel.fixed)
+            lines.append('%-11s %2d  %-6s %-11s %3d-%-3d  %4d to %3d  %s' % (
+                name if ch == 0 else '', ch, scales, MODULATIONS[channel.modulation],
+                channel.first, channel.last, channel.main[0], channel.main[1], strong))
+    lines += """
+Statistics
+----------
+
+The symbols of each channel are counted below by the scale in force, with
+the components that saturate at +127 and at -128 on each axis, and the
+symbols of which neither axis saturates.
+
+case        ch  scale  intervals  symbols  I +127  I -128  Q +127  Q -128  unsaturated
+""".splitlines()
+    for name in SCALE_CASES:
+        for k, row in enumerate(stats[name]['rows']):
+            first = k == 0 or stats[name]['rows'][k - 1]['channel'] != row['channel']
+            intervals = '%d' % row['intervals'][0]
+            if len(row['intervals']) > 1:
+                intervals += ' to %d' % row['intervals'][-1]
+            lines.append('%-11s %2s  %5s  %-9s  %7d  %6d  %6d  %6d  %6d  %11d' % (
+                name if k == 0 else '', row['channel'] if first else '', signed(row['scale']), intervals,
+                row['symbols'], row['high'][0], row['low'][0], row['high'][1], row['low'][1],
+                row['unsaturated']))
+    lines += """
+The case totals are listed below: the symbols in expect.hex, the stage-2
+decisions equal to the sent symbol, the chips clipped to 8 bits, and the
+residual components that saturate.
+
+case        symbols  correct  clipped  residual
+""".splitlines()
+    for name in SCALE_CASES:
+        s = stats[name]
+        lines.append('%-11s %7d  %7d  %7d  %8d' % (name, s['symbols'], s['correct'], s['clipped'], s['residual']))
+
+    differing, total = stats['change']['changed']
+    lines.append('')
+    lines.append('In change, %d of the %d symbols of channel %d at s = %s differ from the'
+                 % (differing, total, change['change']['channel'], signed(change['change']['scale'])))
+    lines.append('symbols that its first scale would give.')
+    lines += """
+The main-tap power P of the active codes of qam64 is listed below, with the
+number of codes that set each of the top four bits of the 20-bit value.
+Main taps of magnitude up to 511 give P below 2^18, so bits 18 and 19 come
+from the fixed taps alone.
+
+ch  largest P  bit 19  bit 18  bit 17  bit 16
+""".splitlines()
+    for ch, powers in enumerate(stats['qam64']['powers']):
+        lines.append('%2d  %9s  %6d  %6d  %6d  %6d' % ((ch, '{:,}'.format(max(powers)))
+                                                      + tuple(sum(1 for p in powers if p >> bit & 1)
+                                                              for bit in (19, 18, 17, 16))))
+    lines.append('')
+    lines.append('The largest add-back sum in these cases is %d and the largest bin %d in'
+                 % (max(stats[name]['addback'] for name in SCALE_CASES),
+                    max(stats[name]['bin'] for name in SCALE_CASES)))
+    lines.append('magnitude, against the bounds of {:,} and {:,} that the chain asserts.'
+                 .format(ADDBACK_LIMIT, BIN_LIMIT))
+    return lines
+
+
 def write_cases(directory):
     files, stats = case_files()
     for path, text in sorted(files.items()):
