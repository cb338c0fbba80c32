diff --git a/doc/specification.rst b/doc/specification.rst
index f16ef03..137d635 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -152,8 +152,10 @@ Sample formats
      - 12-bit unsigned
    * - HDR chroma ``Cb``, ``Cr``
      - 12-bit unsigned, zero at 2048
-   * - base-layer luma and chroma
-     - 10-bit unsigned, chroma zero at 512
+   * - base-layer luma
+     - 10-bit unsigned, 64 to 940
+   * - base-layer chroma
+     - 10-bit unsigned, 64 to 960, zero at 512
    * - enhancement layer
      - 8-bit unsigned
 
@@ -170,7 +172,12 @@ holds a 10-bit code and a 6-bit slope. The table is stored as 256 words of
 ``16j+15 .. 16j``, with the code in the low 10 bits and the slope in the high
 6 bits. With ``f = Y[1:0]``::
 
-   BL_Y = min(1023, code + ((slope * f + 2) >> 2))
+   BL_Y = clip(code + ((slope * f + 2) >> 2), 64, 940)
+
+The base layer is narrow-range video (ITU-R BT.2100), because the base-layer
+encoders accept nothing else. The line buffer, the 2x2 average, both
+predictors and so the residuals take the clipped base layer, exactly as a
+decoder sees it.
 
 Chroma scaling
 --------------
@@ -178,7 +185,7 @@ Chroma scaling
 For ``C`` in Cb and Cr, with gain ``g`` (16-bit unsigned, 14 fraction bits)
 and offset ``o`` (10-bit signed) from ``CB_SCALE`` or ``CR_SCALE``::
 
-   BL_C = clip(512 + o + (((C - 2048) * g + 8192) >> 14), 0, 1023)
+   BL_C = clip(512 + o + (((C - 2048) * g + 8192) >> 14), 64, 960)
 
 Luma predictor
 --------------
diff --git a/model/fre_model.py b/model/fre_model.py
index 6fbaa60..b90d70d 100644
--- a/model/fre_model.py
+++ b/model/fre_model.py
@@ -11,6 +11,12 @@ CLEAR_CYCLES = 128
 PIPE_EMPTY = 19
 LINE_BUFFER_BEATS = 3840
 
+# narrow-range base layer (ITU-R BT.2100 narrow range, 10 bits)
+LUMA_LOW = 64
+LUMA_HIGH = 940
+CHROMA_LOW = 64
+CHROMA_HIGH = 960
+
 # register map
 CTRL = 0x00
 STATUS = 0x01
@@ -126,13 +132,23 @@ def _code(a, k, reciprocal, weight, e):
     return (weight * cdf * 1023 + (256 - weight) * e * 65536 + (1 << 23)) >> 24
 
 
-def reshape_luma(table, y):
+def luma_level(table, y):
+    """Base-layer luma before the clip."""
     code, slope = table[y >> 2]
-    return min(1023, code + ((slope * (y & 3) + 2) >> 2))
+    return code + ((slope * (y & 3) + 2) >> 2)
+
+
+def reshape_luma(table, y):
+    return clip(luma_level(table, y), LUMA_LOW, LUMA_HIGH)
+
+
+def chroma_level(c, gain, offset):
+    """Base-layer chroma before the clip."""
+    return 512 + offset + (((c - 2048) * gain + 8192) >> 14)
 
 
 def scale_chroma(c, gain, offset):
-    return clip(512 + offset + (((c - 2048) * gain + 8192) >> 14), 0, 1023)
+    return clip(chroma_level(c, gain, offset), CHROMA_LOW, CHROMA_HIGH)
 
 
 def predict_luma(coefficients, x):
@@ -223,6 +239,13 @@ def process_beat(coefficients, table, y0, y1, cb, cr, odd, above):
     return bl, el, current
 
 
+def beat_levels(coefficients, table, y0, y1, cb, cr):
+    """Base-layer levels of one beat before the clip: Y0, Y1, Cb, Cr."""
+    return (luma_level(table, y0), luma_level(table, y1),
+            chroma_level(cb, coefficients.cb_gain, coefficients.cb_offset),
+            chroma_level(cr, coefficients.cr_gain, coefficients.cr_offset))
+
+
 # bench timing (ps), as the testbench generates its clocks
 
 PIX_PERIOD_PS = 941
@@ -418,6 +441,8 @@ class Result:
         self.dont_care = set()
         self.status = [None] * cycles
         self.events = []
+        # line parity, beat index and pre-clip levels of each accepted beat, main set
+        self.levels = {}
 
 
 class Model:
@@ -642,6 +667,7 @@ class Model:
                     if not odd:
                         even_line.append(current)
                     res.accepted[t] = True
+                    res.levels[t] = (odd, b) + beat_levels(frame['sets'][0], table, y0, y1, cb, cr)
                     res.bl[t] = bl
                     res.el[t] = el
                     if len(outputs) > 1:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9628f8c..4681951 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
-"""Writes the bench cases of jorhat_fre into tests/cases/<run>/.
+"""Writes the narrow-range bench cases of jorhat_fre into tests/cases/narrow_range/<run>/.
 
-Run from the project root: python3 model/gen_cases.py [run ...]
+Run from the project root: python3 model/gen_cases.py [--out FOLDER] [run ...]
 """
 
 import argparse
@@ -12,15 +12,17 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from fre_model import (  # noqa: E402
-    BLEND_WEIGHT, BUSY, CB_C0, CB_SCALE, CR_C0, CR_SCALE, CTRL, DISCARDED,
-    FRAME_DROPPED, FRAME_HEIGHT, INFO, LATENCY, LUMA_A0, LUMA_A1, LUMA_A2,
-    PIPE_EMPTY, PIVOT, PIX_DEFAULTS, PIX_PERIOD_PS, REG_PERIOD_PS,
-    REQUEST_LATE_PS, RESQ_CB, RESQ_CR, RESQ_Y, STAGING_MASK, STATUS,
-    SWAP_SKIPPED, Coefficients, Model, READ, Scenario, build_table,
-    linear_table, predict_luma, reshape_luma)
+    BLEND_WEIGHT, BUSY, CB_C0, CB_SCALE, CHROMA_HIGH, CHROMA_LOW, CR_C0,
+    CR_SCALE, CTRL, DISCARDED, FRAME_DROPPED, FRAME_HEIGHT, INFO, LATENCY,
+    LUMA_A0, LUMA_A1, LUMA_A2, LUMA_HIGH, LUMA_LOW, PIPE_EMPTY, PIVOT,
+    PIX_DEFAULTS, PIX_PERIOD_PS, REG_PERIOD_PS, REQUEST_LATE_PS, RESQ_CB,
+    RESQ_CR, RESQ_Y, STAGING_MASK, STATUS, SWAP_SKIPPED, Coefficients, Model,
+    READ, Scenario, build_table, chroma_level, linear_table, luma_level,
+    predict_luma, reshape_luma)
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-HEADER = '// generated by model/gen_cases.py from the reference model, do not edit\n'
+CASES = os.path.join('tests', 'cases', 'narrow_range')
+HEADER = '// generated by model/gen_cases.py of the narrow-range release (eco/narrow_range.patch), do not edit\n'
 STATUS_ALL = BUSY | PIX_DEFAULTS | DISCARDED | SWAP_SKIPPED | FRAME_DROPPED
 UNMAPPED = (0x03, 0x0F, 0x3B, 0x3F, 0x40, 0x7F, 0x80, 0xC5, 0xFF)
 
@@ -87,7 +89,8 @@ def filled_set(height, weight, a0, a, c0, c, gain, offset, pivots, dz, slope, of
 def steep_set(rng, height, sign):
     """Large a2 and c7 of one sign, with every luma piece on the tangent of S = 16384 x at its middle.
 
-    The prediction then stays within 100 of Y on the linear table, so EL follows it one for one.
+    The prediction then stays within 100 of Y on the linear table wherever the base layer is not
+    clipped, so EL follows it one for one.
     """
     regs = sane_set(rng, height, 0)
     regs[CB_SCALE] = scale(4096, 0)
@@ -118,7 +121,8 @@ def steep_set(rng, height, sign):
     regs[RESQ_CR] = resq(0, 128, 128)
     coefficients = Coefficients(regs)
     table = linear_table()
-    assert all(abs(y - predict_luma(coefficients, reshape_luma(table, y))) <= 100 for y in range(4096))
+    assert all(abs(y - predict_luma(coefficients, reshape_luma(table, y))) <= 100
+               for y in range(4 * LUMA_LOW, 4 * LUMA_HIGH))
     return regs
 
 
@@ -905,6 +909,252 @@ def run_cropped(rng):
     return sc
 
 
+# clip bounds of the base layer
+
+LUMA_TARGETS = (LUMA_LOW - 1, LUMA_LOW, LUMA_HIGH, LUMA_HIGH + 1)
+CHROMA_TARGETS = (CHROMA_LOW - 1, CHROMA_LOW, CHROMA_HIGH, CHROMA_HIGH + 1)
+LUMA_NEAR = (range(LUMA_LOW - 8, LUMA_LOW + 9), range(LUMA_HIGH - 8, LUMA_HIGH + 11))
+CHROMA_NEAR = (range(CHROMA_LOW - 8, CHROMA_LOW + 9), range(CHROMA_HIGH - 8, CHROMA_HIGH + 9))
+# levels with bit 12 or bit 13 as the only set bit above bit 5, which only large gains reach
+CHROMA_FAR = (range(4096, 4160), range(8192, 8256))
+
+
+def narrow_set(rng, height, weight, cb=(16384, 0), cr=(16384, 0)):
+    """Predictors close to the inverse of the linear table and of the chroma scaling.
+
+    A base-layer luma step of one then moves luma EL by about four and a chroma step chroma EL
+    by about one half, so a level taken before the clip shows in EL as well as in BL. The
+    chroma predictors add a quarter of the 2x2 average less 500, so that the average shows too.
+    `cb` and `cr` are (gain, offset).
+    """
+    regs = sane_set(rng, height, weight)
+    regs[CB_SCALE] = scale(*cb)
+    regs[CR_SCALE] = scale(*cr)
+    for i in range(8):
+        regs[LUMA_A0 + i] = field(rng.randint(-300, 300), 24)
+        regs[LUMA_A1 + i] = field(16384 + rng.randint(-40, 40), 16)
+        regs[LUMA_A2 + i] = field(rng.randint(-20, 20), 16)
+    for base, main, (gain, offset) in ((CB_C0, 2, cb), (CR_C0, 3, cr)):
+        regs[base] = field(round((2048 - (512 + offset) * 16384 / gain - 125) * 4096), 24)
+        regs[base + 1] = field(1024, 16)
+        for k in range(2, 8):
+            regs[base + k] = field(round(4096 * 16384 / gain) if k == main else rng.randint(-30, 30), 16)
+    regs[RESQ_Y] = resq(0, 1024, 128)
+    regs[RESQ_CB] = resq(0, 512, 128)
+    regs[RESQ_CR] = resq(0, 512, 128)
+    return regs
+
+
+def luma_probes(table):
+    """Luma codes that take the clip decisions close to their bounds, and what they cover.
+
+    A code is a probe when its level is near a bound, or when its entry's code and ramp lie on
+    either side of a bound. A feature is a level one below or one above a bound, reached from
+    an entry whose code, ramp or slope has a given bit at a given value (slope with the
+    fraction, and also its two low bits together). A bit stuck or inverted in either clip
+    decision moves that decision by the bit's weight, and a level next to the bound with the
+    bit at the other value shows it. Steep ramps are features of their own: ramps of 32 or
+    more across the lower bound, whose top bit a lower level never sees, and ramps of 45 or
+    more next to the upper bound, because the RTL takes the upper decision from the ramp plus
+    83, whose top bit only they set.
+    """
+    codes = []
+    features = set()
+    for y in range(4096):
+        code, slope = table[y >> 2]
+        fraction = y & 3
+        level = luma_level(table, y)
+        ramp = level - code
+        found = set()
+        if code < LUMA_LOW <= level or code <= LUMA_HIGH < level:
+            found.add(('crossing', code, ramp))
+        if level in (LUMA_LOW - 1, LUMA_LOW + 1) and code < LUMA_LOW or level in (LUMA_HIGH - 1, LUMA_HIGH + 1):
+            for name, value, bits in (('code', code, 10), ('ramp', ramp, 6), ('slope', slope, 6)):
+                for k in range(bits):
+                    found.add((level, name, k, (value >> k) & 1, fraction if name == 'slope' else 0))
+            found.add((level, 'slope', 'low', slope & 3, fraction))
+        if ramp >= 32 and code < LUMA_LOW <= level:
+            found.add(('steep', 'low'))
+        if ramp >= 45 and level >= LUMA_HIGH - 63:
+            found.add(('steep', 'high', level > LUMA_HIGH))
+        if found or any(level in near for near in LUMA_NEAR):
+            codes.append(y)
+        features |= found
+    return codes, features
+
+
+def chroma_probes(rng, gain, offset):
+    """Chroma codes whose level is near a clip bound or in a far window, an odd number of them."""
+    codes = [c for c in range(4096)
+             if any(chroma_level(c, gain, offset) in near for near in CHROMA_NEAR + CHROMA_FAR)]
+    if len(codes) % 2 == 0:
+        codes.append(rng.choice(codes))
+    rng.shuffle(codes)
+    return codes
+
+
+def shaping(rng, base, covered, trials=250):
+    """Extra luma codes and a blend weight for the next table, chosen for new clip features.
+
+    The counts go to one bin at each end of the range and to one in the middle. An end bin
+    that holds up to a quarter of the frame gives entries next to its clip bound with slopes
+    of up to 63. `base` is the histogram that the frame holds without them.
+    """
+    best = None
+    for _ in range(trials):
+        total = rng.randint(400, 1000)
+        low_share = rng.uniform(0, 0.27)
+        high_share = rng.uniform(0, 0.27)
+        counts = {rng.randint(60, 190): int(total * (1 - low_share - high_share))}
+        counts[rng.randint(0, 12)] = int(total * low_share)
+        high = rng.randint(222, 250)
+        counts[high] = counts.get(high, 0) + int(total * high_share)
+        weight = rng.choice((256, 256, 248, 240, 224))
+        histogram = list(base)
+        for b, count in counts.items():
+            histogram[b] += count
+        codes, features = luma_probes(build_table(histogram, weight))
+        new = features - covered
+        score = len(new) + 20 * sum(1 for f in new if f[0] == 'steep') - 0.01 * len(codes)
+        if best is None or score > best[0]:
+            best = (score, counts, weight)
+    _, counts, weight = best
+    samples = [16 * b + rng.getrandbits(4) for b, count in sorted(counts.items()) for _ in range(count)]
+    rng.shuffle(samples)
+    return samples, weight
+
+
+def buffer_beats(rng, table, coefficients, width=32):
+    """The first beats of an even and an odd line, which the clip reaches only through the line buffer.
+
+    The even line carries luma far outside the range, the odd line luma and chroma well inside
+    it at the same beats, so the odd beats' chroma EL moves with the clip only through the 2x2
+    average.
+    """
+    def inside(gain, offset):
+        return [c for c in range(4096) if 300 <= chroma_level(c, gain, offset) <= 700]
+
+    outside = [y for y in range(4096) if not LUMA_LOW - 16 <= luma_level(table, y) <= LUMA_HIGH + 16]
+    luma = [y for y in range(4096) if 300 <= luma_level(table, y) <= 700]
+    cb = inside(coefficients.cb_gain, coefficients.cb_offset)
+    cr = inside(coefficients.cr_gain, coefficients.cr_offset)
+    even = [(rng.choice(outside), rng.choice(outside), rng.getrandbits(12), rng.getrandbits(12))
+            for _ in range(width)]
+    odd = [(rng.choice(luma), rng.choice(luma), rng.choice(cb), rng.choice(cr)) for _ in range(width)]
+    return even, odd
+
+
+def probe_beats(luma, cb, cr):
+    """Every luma probe in both lanes, every chroma probe on even and odd beats, then the range ends."""
+    width = max(len(luma), 2 * len(cb), 2 * len(cr))
+    half = len(luma) // 2
+    beats = [(luma[i % len(luma)], luma[(i + half) % len(luma)], cb[i % len(cb)], cr[(i + 1) % len(cr)])
+             for i in range(width)]
+    return beats + [(0, 4095, 0, 4095), (4095, 0, 4095, 0), (1, 4094, 1, 4094), (4094, 1, 4094, 1)]
+
+
+def sample_beats(rng, samples):
+    """Luma samples two to a beat, with random chroma."""
+    return [(samples[i], samples[i + 1], rng.getrandbits(12), rng.getrandbits(12))
+            for i in range(0, len(samples) - 1, 2)]
+
+
+def luma_histogram(lines):
+    histogram = [0] * 256
+    for beats in lines:
+        for y0, y1, _, _ in beats:
+            histogram[y0 >> 4] += 1
+            histogram[y1 >> 4] += 1
+    return histogram
+
+
+def run_narrow(rng):
+    sc = Scenario('narrow')
+    frames = 12
+    # unity chroma gains, then others from frame 6, then large ones from frame 9
+    sets = [narrow_set(rng, 2, 0), narrow_set(rng, 2, 0, cb=(12288, -37), cr=(20000, 45)),
+            narrow_set(rng, 2, 0, cb=(40000, 0), cr=(65535, 0))]
+    changes = (6, 9)
+    table = linear_table()
+    covered = set()
+
+    # an even and an odd line: beats for the line buffer, probes for the table in use, a sweep,
+    # and samples that shape the next table
+    def plan(table, regs):
+        luma, features = luma_probes(table)
+        covered.update(features)
+        coefficients = Coefficients(regs)
+        cb = chroma_probes(rng, coefficients.cb_gain, coefficients.cb_offset)
+        cr = chroma_probes(rng, coefficients.cr_gain, coefficients.cr_offset)
+        lines = list(buffer_beats(rng, table, coefficients))
+        for beats in lines:
+            rng.shuffle(luma)
+            beats += probe_beats(luma, cb, cr)
+        # one code from every 64, so that mid-range levels pass the clip as well
+        for beats in lines:
+            codes = [64 * k + rng.getrandbits(6) for k in range(64)]
+            beats += sample_beats(rng, codes)
+        samples, weight = shaping(rng, luma_histogram(lines), covered)
+        half = len(samples) // 2
+        lines[0] += sample_beats(rng, samples[:half])
+        lines[1] += sample_beats(rng, samples[half:])
+        return lines, weight
+
+    lines, weight = plan(table, sets[0])
+    regs = dict(sets[0])
+    regs[BLEND_WEIGHT] = weight
+    start(sc, regs)
+    settle(sc, 330)
+    for index in range(frames):
+        frame(sc, [len(beats) for beats in lines], lambda line, beat: lines[line][beat])
+        end = sc.now - 1
+        table = build_table(luma_histogram(lines), weight)
+        if index == frames - 1:
+            break
+
+        # the weight is latched when this frame's build starts, so the one written now builds the
+        # table of the frame after next. the last two frames run on the linear table of weight 0.
+        regs = sets[sum(index + 1 >= change for change in changes)]
+        lines, weight = plan(table, regs)
+        if index + 1 >= frames - 3:
+            weight = 0
+        sc.at(end + 60)
+        if index + 1 in changes:
+            for addr in [CB_SCALE, CR_SCALE] + [CB_C0 + k for k in range(8)] + [CR_C0 + k for k in range(8)]:
+                sc.write(addr, regs[addr])
+        sc.write(BLEND_WEIGHT, weight)
+        sc.commit()
+        sc.extend_to(end + 1300)
+    sc.idle(LATENCY + 8)
+    sc.features = covered
+    return sc
+
+
+def check_narrow(sc, result):
+    """Every level at and next to the clip bounds is reached in each lane, and every steep ramp.
+
+    Luma in both lanes on even and odd lines, Cb and Cr in both chroma lanes (beat parity) on odd
+    lines, which alone carry chroma. The levels come from the model's run; the steep ramps from
+    the tables that the generator expects the builds to give.
+    """
+    hits = set()
+    for t, (odd, beat, y0, y1, cb, cr) in result.levels.items():
+        if not result.accepted[t]:
+            continue
+        hits.update({('y', 0, odd, y0), ('y', 1, odd, y1)})
+        if odd:
+            hits.update({('cb', beat % 2, odd, cb), ('cr', beat % 2, odd, cr)})
+    wanted = [('y', lane, odd, level) for lane in (0, 1) for odd in (0, 1) for level in LUMA_TARGETS]
+    wanted += [(name, lane, 1, level) for name in ('cb', 'cr') for lane in (0, 1) for level in CHROMA_TARGETS]
+    missing = [w for w in wanted if w not in hits]
+    assert not missing, (sc.name, 'levels not reached (component, lane, odd line, level)', missing)
+    kinds = [f[0] if isinstance(f[0], str) else 'bit' for f in sc.features]
+    assert kinds.count('steep') == 3, (sc.name, 'steep ramps missing', [f for f in sc.features if f[0] == 'steep'])
+    return ('narrow       %d of %d bound levels reached; luma: %d clip crossings, %d bits next to a bound, '
+            '%d of 3 steep' % (len(wanted) - len(missing), len(wanted), kinds.count('crossing'), kinds.count('bit'),
+                               kinds.count('steep')))
+
+
 RUNS = {
     'workload': (run_workload, 1),
     'pix_reset': (run_pix_reset, 2),
@@ -916,6 +1166,11 @@ RUNS = {
     'extremes': (run_extremes, 8),
     'tables': (run_tables, 9),
     'cropped': (run_cropped, 10),
+    'narrow': (run_narrow, 11),
+}
+
+CHECKS = {
+    'narrow': check_narrow,
 }
 
 
@@ -972,9 +1227,9 @@ BENCH_DEPTH = 65536
 BENCH_OPS = 1024
 
 
-def write_case(sc, result, workload):
+def write_case(sc, result, workload, out):
     assert sc.now <= BENCH_DEPTH and len(sc.ops) < BENCH_OPS, (sc.name, 'case larger than the bench memories')
-    folder = os.path.join(ROOT, 'tests', 'cases', sc.name)
+    folder = os.path.join(out, sc.name)
     os.makedirs(folder, exist_ok=True)
     write_sparse(os.path.join(folder, 'pix.hex'), pix_words(sc, result), 33)
     alt = ((t, bl | (el << 40)) for t, (bl, el) in sorted(result.alt.items()))
@@ -1003,6 +1258,7 @@ def summary(sc, result):
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument('runs', nargs='*', default=list(RUNS))
+    parser.add_argument('--out', default=os.path.join(ROOT, CASES), help='folder of the run folders')
     parser.add_argument('--seed', type=int, default=2026)
     parser.add_argument('--events', action='store_true', help='print the model events of each run')
     args = parser.parse_args()
@@ -1012,7 +1268,9 @@ def main():
         sc = build(rng)
         result = Model(sc).run()
         lay_startup_probes(sc, result)
-        write_case(sc, result, name == 'workload')
+        if name in CHECKS:
+            print(CHECKS[name](sc, result))
+        write_case(sc, result, name == 'workload', args.out)
         print(summary(sc, result))
         if args.events:
             for t, text in result.events:
diff --git a/rtl/fre_chroma_gain.sv b/rtl/fre_chroma_gain.sv
index 582fb7f..16bf37b 100644
--- a/rtl/fre_chroma_gain.sv
+++ b/rtl/fre_chroma_gain.sv
@@ -45,10 +45,10 @@ module fre_chroma_gain (
 
     // clip
     always_ff @(posedge clk) begin
-        if (level_s3[15])
-            scaled <= 10'd0;
-        else if (level_s3[14:10] != 5'd0)
-            scaled <= 10'd1023;
+        if (level_s3[15] || level_s3[14:6] == 9'd0)
+            scaled <= 10'd64;
+        else if (level_s3[14:10] != 5'd0 || level_s3[9:6] == 4'hf)
+            scaled <= 10'd960;
         else
             scaled <= level_s3[9:0];
     end
diff --git a/rtl/fre_reshape.sv b/rtl/fre_reshape.sv
index 91c7ee8..4d2a777 100644
--- a/rtl/fre_reshape.sv
+++ b/rtl/fre_reshape.sv
@@ -20,6 +20,11 @@ module fre_reshape (
     logic [1:0]  fraction_s3;
     logic [7:0]  ramp;
     logic [10:0] sum;
+    logic [9:0]  ramp_high;
+    logic [6:0]  low_carry;
+    logic [10:0] high_carry;
+    logic        below;
+    logic        above;
 
     // table halves, the idle one open to the builder
     fre_ram_sp256x64 u_half0 (
@@ -59,8 +64,17 @@ module fre_reshape (
     assign ramp = 8'(slope_s3 * fraction_s3) + 8'd2;
     assign sum = {1'b0, code_s3} + {5'd0, ramp[7:2]};
 
+    // the clip conditions are carries formed beside the sum from the stage registers, not
+    // compares of the sum, so only the select follows the adder. ramp_high is the ramp with 83
+    // added above its fraction, and code plus it carries out of 10 bits when the sum is above 940.
+    assign ramp_high = 10'(slope_s3 * fraction_s3) + 10'd334;
+    assign low_carry = {1'b0, code_s3[5:0]} + {1'b0, ramp[7:2]};
+    assign high_carry = {1'b0, code_s3} + {3'd0, ramp_high[9:2]};
+    assign below = code_s3[9:6] == 4'd0 && !low_carry[6];
+    assign above = high_carry[10];
+
     always_ff @(posedge clk) begin
-        bl_y <= sum[10] ? 10'd1023 : sum[9:0];
+        bl_y <= below ? 10'd64 : above ? 10'd940 : sum[9:0];
     end
 
 endmodule
diff --git a/tb/jorhat_fre_tb.sv b/tb/jorhat_fre_tb.sv
index 47df850..2a24ee0 100644
--- a/tb/jorhat_fre_tb.sv
+++ b/tb/jorhat_fre_tb.sv
@@ -211,7 +211,7 @@ module jorhat_fre_tb;
       max_errors = 1;
     end
     period_ps = int'(period_ns * 1000.0);
-    folder = {"tests/cases/", test, "/"};
+    folder = {"tests/cases/narrow_range/", test, "/"};
     $readmemh({folder, "meta.hex"}, meta_mem);
     $readmemh({folder, "pix.hex"}, pix_mem);
     $readmemh({folder, "alt.hex"}, alt_mem);
