diff --git a/model/mlse_model.py b/model/mlse_model.py
index 62872c1..29aba7e 100644
--- a/model/mlse_model.py
+++ b/model/mlse_model.py
@@ -2,6 +2,7 @@
 """Bit-exact, cycle-level model of the Linz-MLSE tile and top at their pins."""
 
 import argparse
+import collections
 import functools
 import os
 import re
@@ -209,7 +210,10 @@ def best_state(path_metrics):
 # LLR formation
 
 def scale_llr(value, scale):
-    return min(max((value * scale) >> 4, -LLR_MAX), LLR_MAX)
+    # Round half away from zero. The bias is 8 less the sign bit of the
+    # value, which is the sign of the product wherever the product is not 0.
+    bias = 8 - (value < 0)
+    return min(max((value * scale + bias) >> 4, -LLR_MAX), LLR_MAX)
 
 
 def pack_llrs(values):
@@ -253,6 +257,7 @@ class Tile:
         self.survivors = [[t] * depth for t in range(STATES)]
         self.window = [Stage(False, [[0, 0, 0]] * STATES, [(0, 0)] * STATES)] * depth
         self.former = [IDLE] * FORMER_STAGES
+        self.scaled_values = collections.Counter()
 
     def load(self, coefficients):
         self.coefficients = coefficients
@@ -346,10 +351,12 @@ class Tile:
             value = following.reliabilities[next_label][bit]
             if (label >> bit) & 1:
                 value = -value
-            interferer.append(scale_llr(value, self.scale))
+            interferer.append(value)
         wanted_bit1, wanted_bit0 = oldest.soft[label]
-        wanted = [scale_llr(wanted_bit0, self.scale), scale_llr(wanted_bit1, self.scale)]
-        return Output(True, pack_llrs(wanted), pack_llrs(interferer))
+        wanted = [wanted_bit0, wanted_bit1]
+        self.scaled_values.update(wanted + interferer)
+        return Output(True, pack_llrs([scale_llr(value, self.scale) for value in wanted]),
+                      pack_llrs([scale_llr(value, self.scale) for value in interferer]))
 
 
 class Top:
diff --git a/model/check_model.py b/model/check_model.py
index da48127..a79f567 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -68,6 +68,13 @@ def sign_counts(outputs, labels):
     return counts
 
 
+def rounded_llr(value, scale):
+    """Half away from zero on the magnitude, then the sign, then the clamp."""
+    product = value * scale
+    magnitude = (abs(product) + 8) >> 4
+    return max(-31, min(31, -magnitude if product < 0 else magnitude))
+
+
 def traceback_decoder(stimulus, depth, scale):
     """Second decoder: unbounded metrics and traceback, no pipeline, no register exchange."""
     metrics = [0] * 8
@@ -118,8 +125,8 @@ def traceback_decoder(stimulus, depth, scale):
             values = [stages[-depth + 1][1][next_label][bit] * (-1 if (label >> bit) & 1 else 1)
                       for bit in range(3)]
             wanted = [oldest[2][label][1], oldest[2][label][0]]
-            clamp = [min(max((value * scale) >> 4, -31), 31) for value in wanted + values]
-            outputs.append((cycle + 10, clamp[:2], clamp[2:]))
+            scaled = [rounded_llr(value, scale) for value in wanted + values]
+            outputs.append((cycle + 10, scaled[:2], scaled[2:]))
     return outputs, largest
 
 
@@ -315,9 +322,25 @@ def main():
           leaving[-1] == 106 and leaving[-8:] == list(range(99, 107)), f"last LLR {leaving[-1]}")
 
     # LLR scaling, saturation and packing
-    cases = {(63, 255): 31, (-63, 255): -31, (-1, 1): -1, (5, 16): 5, (-32, 16): -31, (21, 8): 10}
-    check("LLR scale and saturation",
-          all(model.scale_llr(value, scale) == result for (value, scale), result in cases.items()))
+    cases = {(63, 255): 31, (-63, 255): -31, (-1, 1): 0, (-1, 8): -1, (1, 8): 1, (5, 16): 5,
+             (-32, 16): -31, (21, 8): 11, (1, 24): 2, (-1, 24): -2, (-20, 24): -30, (-21, 24): -31,
+             (0, 255): 0}
+    wrong = {key: model.scale_llr(*key) for key, result in cases.items()
+             if model.scale_llr(*key) != result}
+    check("LLR scale, rounding and saturation", not wrong, str(wrong) if wrong else "")
+
+    # rounding over every scale and value
+    pairs = [(value, scale) for scale in range(256) for value in range(-63, 64)]
+    odd = [pair for pair in pairs if model.scale_llr(-pair[0], pair[1]) != -model.scale_llr(*pair)]
+    check("LLR(-v) = -LLR(v) for every scale and every v in [-63, 63]", not odd,
+          f"first exception v = {odd[0][0]}, g = {odd[0][1]}" if odd else f"{len(pairs)} pairs")
+    other = [pair for pair in pairs if model.scale_llr(*pair) != rounded_llr(*pair)]
+    check("scaling equals clamp(sign(p) ((|p| + 8) >> 4))", not other,
+          f"first exception v = {other[0][0]}, g = {other[0][1]}" if other else "")
+    changed = [pair for pair in pairs if pair[1] % 16 == 0
+               and model.scale_llr(*pair) != min(max((pair[0] * pair[1]) >> 4, -31), 31)]
+    check("scales that are multiples of 16 keep the floor-shift LLRs", not changed,
+          f"first exception v = {changed[0][0]}, g = {changed[0][1]}" if changed else "")
     check("coefficient and LLR packing",
           model.unpack_coefficients(model.pack_coefficients(gen_cases.EXTREME_SETS[1]))
           == gen_cases.EXTREME_SETS[1]
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 682a5d7..0eb8233 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 
 import argparse
 import cmath
+import collections
 import itertools
 import math
 import os
@@ -19,6 +20,12 @@ ALTERNATIVES = 32
 QUIET_AFTER_RESET = 201
 TAIL_CYCLES = 40
 
+# Every run at a scale that is not a multiple of 16 must bring at least this
+# many values of each sign whose product lies halfway between two LLRs, short
+# of saturation. Only there do the two rounding rules differ, and only the
+# negative ones see the sign bit in the bias.
+MIN_ROUNDING_TIES = 50
+
 # With a commit list the top bench applies stimulus line 0 at a falling clk
 # edge at a multiple of 1,470 ns, the common period of both clocks, so every
 # ring_clk edge falls in a known core cycle.
@@ -164,7 +171,31 @@ def run_tile(run, depth):
         output = tile.step(**cycle)
         if output.valid:
             expected.append((index << 32) | (output.llri << 12) | output.llrw)
-    return expected
+    return expected, tile.scaled_values
+
+
+def rounding_ties(scaled_values, scale):
+    """Scaled values whose product is 8 mod 16 and short of saturation, as (positive, negative)."""
+    ties = [0, 0]
+    for value, count in scaled_values.items():
+        product = value * scale
+        if product % 16 == 8 and (abs(product) + 8) >> 4 <= model.LLR_MAX:
+            ties[value < 0] += count
+    return tuple(ties)
+
+
+def ties_possible(scale):
+    return any(rounding_ties({value: 1}, scale) != (0, 0)
+               for value in range(-model.RELIABILITY_MAX, model.RELIABILITY_MAX + 1))
+
+
+def check_ties(name, control, scaled_values):
+    scale = (control >> 8) & 0xFF
+    ties = rounding_ties(scaled_values, scale)
+    if ties_possible(scale) and min(ties) < MIN_ROUNDING_TIES:
+        raise AssertionError(f"{name}: scale {scale} gives {ties[0]} positive and {ties[1]} "
+                             f"negative rounding ties, fewer than {MIN_ROUNDING_TIES}")
+    return f", ties {ties[0]}/{ties[1]}" if ties_possible(scale) else ""
 
 
 def tile_workload(depth):
@@ -438,9 +469,22 @@ def tile_disabled(depth):
     return run, carriers
 
 
+def tile_rounding(depth):
+    # At scale 24 every odd value has a product of 8 mod 16, and the low-SNR
+    # stream keeps most values below 21, where the LLR does not saturate.
+    run = TileRun("rounding", 1112, control=(24 << 8) | 1)
+    channel = random_channel(run.rng)
+    carriers = Carriers(run.rng, channel, noise_sigma(channel.amplitude, LOW_SNR_DB))
+    run.load(channel)
+    for _ in range(2000 - 1 - TAIL_CYCLES):
+        run.add(1, carriers.next()[0])
+    run.idle(TAIL_CYCLES)
+    return run, carriers
+
+
 TILE_RUNS = (tile_workload, tile_high_snr, tile_gaps, tile_core_reset, tile_ring_reset,
              tile_coef_midstream, tile_registers, tile_extremes, tile_amplitudes, tile_disabled,
-             tile_rotation)
+             tile_rotation, tile_rounding)
 
 
 # top runs
@@ -490,7 +534,7 @@ class TopRun:
                    | (cycle["smp_i"] << 64) | cycle["smp_q"])
 
 
-def simulate_top(run, depth, pairs=None, switch=None):
+def simulate_top(run, depth, pairs=None, switch=None, scaled_values=None):
     """Expected top lines; with pairs, only those tiles, and switch = (pair, set, cycle)."""
     pairs = list(range(PAIRS)) if pairs is None else pairs
     mask = 0
@@ -511,11 +555,15 @@ def simulate_top(run, depth, pairs=None, switch=None):
                                      smp_i, smp_q)
         if valid:
             lines.append((index, llrw, llri))
+    if scaled_values is not None:
+        for tile in top.tiles:
+            scaled_values.update(tile.scaled_values)
     return lines
 
 
 def run_top(run, depth):
-    lines = simulate_top(run, depth)
+    scaled_values = collections.Counter()
+    lines = simulate_top(run, depth, scaled_values=scaled_values)
     expected = []
     for index, llrw, llri in lines:
         if run.commit is not None:
@@ -523,7 +571,7 @@ def run_top(run, depth):
             llrw &= ~(0xFFF << (12 * pair))
             llri &= ~(0x3FFFF << (18 * pair))
         expected.append((index << 288) | (llrw << 144) | llri)
-    return expected
+    return expected, scaled_values
 
 
 def alternatives(run, depth):
@@ -848,17 +896,19 @@ def main():
 
     for build in TILE_RUNS:
         run, carriers = build(depth)
-        expected = run_tile(run, depth)
+        expected, scaled_values = run_tile(run, depth)
         check_stream(f"tile {run.name}", len(run.cycles), [word >> 32 for word in expected])
+        ties = check_ties(f"tile {run.name}", run.control, scaled_values)
         write_tile(os.path.join(arguments.output, "tile", run.name), run, expected, depth)
         clipped = f", {100 * carriers.clipped / carriers.count:.2f}% clipped" if carriers else ""
         print(f"tile {run.name}: {len(run.cycles)} cycles, {len(expected)} LLR lines, "
-              f"control {run.control:04x}{clipped}")
+              f"control {run.control:04x}{clipped}{ties}")
 
     for build in TOP_RUNS:
         run = build(depth)
-        expected = run_top(run, depth)
+        expected, scaled_values = run_top(run, depth)
         check_stream(f"top {run.name}", len(run.cycles), [word >> 288 for word in expected])
+        ties = check_ties(f"top {run.name}", run.control, scaled_values)
         streams = []
         if run.commit is not None:
             streams = alternatives(run, depth)
@@ -870,7 +920,7 @@ def main():
         count = sum(carriers.count for carriers in run.carriers)
         clipped_note = f", {100 * clipped / count:.2f}% clipped" if count else ""
         print(f"top {run.name}: {len(run.cycles)} cycles, {len(expected)} LLR lines, "
-              f"control {run.control:04x}, mask {run.enable_mask:02x}{clipped_note}")
+              f"control {run.control:04x}, mask {run.enable_mask:02x}{clipped_note}{ties}")
 
 
 if __name__ == "__main__":
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index b18514d..4102dbc 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -124,13 +124,21 @@ Runs
 
 Tile: ``workload`` (the low-SNR stream at full rate, the peak workload),
 ``high_snr``, ``gaps``, ``core_reset``, ``ring_reset``, ``coef_midstream``,
-``registers``, ``extremes``, ``amplitudes``, ``disabled``, ``rotation``.
+``registers``, ``extremes``, ``amplitudes``, ``disabled``, ``rotation``,
+``rounding``.
 
 Top: ``workload``, ``gaps``, ``core_reset``, ``ring_reset``,
 ``commit_midstream``, ``commit_during_reset``, ``ring_reset_after_commit``,
 ``registers``, ``extremes``, ``disabled``, ``commit_reset_sweep``,
 ``test_mode``.
 
+``rounding`` runs the low-SNR stream at scale 24 (``CONTROL`` 1801), where
+the product of every odd value lies halfway between two LLRs, so that rounding
+half away from zero shows in both signs. For every run at a scale that is not
+a multiple of 16, the generator counts the values of each sign whose product is
+8 mod 16 and whose LLR does not saturate, and stops with an error when either
+count is below 50 at a scale where such values exist.
+
 ``rotation`` loads many phasors, with both interferer gains at 0 and a wanted
 amplitude of 58 to 69, and places most samples where the rotation sum lies
 within 2 of a rounding step. Each rotated sample then shows on ``llrw`` without
