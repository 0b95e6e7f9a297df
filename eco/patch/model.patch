diff --git a/model/cfr_model.py b/model/cfr_model.py
index f40762f..859b2cd 100644
--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -14,6 +14,7 @@ BEATS = 256
 LANES = 4
 LATENCY = 11
 MAX_ITERATIONS = 6
+UNIT_SCALE = 0x4000
 
 FFT_SHIFTS = (1, 1, 1, 1, 1)
 IFFT_SHIFTS = (0, 0, 0, 0, 1)
@@ -306,7 +307,12 @@ def gather(image, tones):
     return [(int(image[rev(k), 0]), int(image[rev(k), 1])) for k in tones]
 
 
-def update(gradient, previous):
+def scaled_step(mu, scale):
+    """The step times the step scale, unsigned Q2.14, limited to 16 bits"""
+    return min(rnd(mu * scale, 14), 0xFFFF)
+
+
+def update(gradient, previous, scale=UNIT_SCALE):
     """One conjugate-gradient step; previous is None in iteration 1"""
     rho = energy(gradient)
 
@@ -323,7 +329,7 @@ def update(gradient, previous):
         coefficients = previous.coefficients
 
     # step along it
-    mu = div(rho, energy(direction))
+    mu = scaled_step(div(rho, energy(direction)), scale)
     coefficients = [
         tuple(sat(c - rnd(mu * d, 14), 18) for c, d in zip(c_tone, d_tone))
         for c_tone, d_tone in zip(coefficients, direction)
@@ -341,7 +347,7 @@ def coefficient_image(tones, coefficients):
 
 # Symbol
 
-def process_symbol(x, tones, threshold, iterations, table=DEFAULT_TABLE):
+def process_symbol(x, tones, threshold, iterations, table=DEFAULT_TABLE, scale=UNIT_SCALE):
     """Output symbol, scaler wait cycles and iterations done"""
     count = min(iterations, MAX_ITERATIONS)
     mask = tone_mask(tones)
@@ -356,7 +362,7 @@ def process_symbol(x, tones, threshold, iterations, table=DEFAULT_TABLE):
         residual, stall = peak_pass(x, c, threshold)
         wait += stall
         gradient = gather(fft(residual, mask, table), tones)
-        state = update(gradient, state)
+        state = update(gradient, state, scale)
 
     if state is None:
         c = new_image()
diff --git a/model/test_model.py b/model/test_model.py
index 81dad8f..1467dbc 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -453,3 +453,56 @@ def test_case_check_catches_flipped_bit(say):
     mismatches = case_mismatches("short", beats)
     say(f"case short with one output bit flipped: {mismatches} mismatches")
     assert mismatches == 1
+
+
+# Step scale
+
+HIGH_CLIP_THRESHOLD = 0x1FBC
+STATED_SCALE = 0x0C00
+
+
+def test_unit_scale_keeps_the_step(say):
+    changed = [mu for mu in range(1 << 16) if model.scaled_step(mu, model.UNIT_SCALE) != mu]
+    say(f"steps that the unit scale changes: {len(changed)} of 65536")
+    assert not changed
+
+
+def test_scale_limit(say):
+    steps = [model.scaled_step(mu, 0xFFFF) for mu in (16384, 16388, 65535)]
+    say(f"largest scale: mu 16384, 16388, 65535 give {steps}")
+    assert steps == [65535, 65535, 65535] and model.scaled_step(16380, 0xFFFF) < 65535
+
+
+def test_zero_scale_passes_the_symbol(say):
+    beats = read_hex(CASES / "workload" / "in.hex")[:model.BEATS]
+    threshold = read_hex(CASES / "workload" / "settings.hex")[0]
+    x = model.beats_to_symbol(beats)
+    out, _, done = model.process_symbol(x, case_tones("workload"), threshold, 6, scale=0)
+    differ = int((out != x).any(axis=1).sum())
+    say(f"scale 0, six iterations: {differ} samples differ from the input")
+    assert done == 6 and differ == 0
+
+
+def high_clip_growth(scale):
+    """Output peak minus input peak, in magnitude, of each workload symbol at the high-clip threshold"""
+    beats = read_hex(CASES / "workload" / "in.hex")
+    tones = case_tones("workload")
+    growth = []
+    for start in range(0, len(beats), model.BEATS):
+        x = model.beats_to_symbol(beats[start:start + model.BEATS])
+        out, _, _ = model.process_symbol(x, tones, HIGH_CLIP_THRESHOLD, 6, scale=scale)
+        peak = [max(math.isqrt(int(re) ** 2 + int(im) ** 2) for re, im in image) for image in (x, out)]
+        growth.append(peak[1] - peak[0])
+    return growth
+
+
+def test_stated_scale_stops_growth(say):
+    growth = high_clip_growth(STATED_SCALE)
+    say(f"high-clip case at scale 0x{STATED_SCALE:04x}: peak growth {growth}")
+    assert max(growth) <= 0
+
+
+def test_growth_check_catches_full_step(say):
+    growth = high_clip_growth(model.UNIT_SCALE)
+    say(f"high-clip case at the unit scale: peak growth {growth}")
+    assert max(growth) > 0
