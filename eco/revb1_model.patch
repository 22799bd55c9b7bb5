diff -ruN -x __pycache__ a/model/dde_model.py b/model/dde_model.py
--- a/model/dde_model.py	2026-12-26 12:41:04.789620439 +0000
+++ b/model/dde_model.py	2026-12-26 12:57:46.168280553 +0000
@@ -33,6 +33,7 @@
 RESET_GAIN      = 0x10
 RESET_LIMIT     = 0x100
 RESET_PLATEAU   = 0
+RESET_CORING    = 0
 
 # ==============================================================
 # Frame settings
@@ -49,6 +50,7 @@
     gain: int = RESET_GAIN
     limit: int = RESET_LIMIT
     plateau: int = RESET_PLATEAU
+    coring: int = RESET_CORING
 
     def __post_init__(self):
         checks = [
@@ -60,6 +62,7 @@
             ("gain",    0 <= self.gain < 1 << 8),
             ("limit",   0 <= self.limit < 1 << 12),
             ("plateau", 0 <= self.plateau < 1 << 24),
+            ("coring",  0 <= self.coring < 1 << 12),
         ]
         for name, legal in checks:
             if not legal:
@@ -76,6 +79,7 @@
             self.gain,
             self.limit,
             self.plateau,
+            self.coring,
         ]
 
 
@@ -207,17 +211,30 @@
 # ==============================================================
 
 
-def output_pixel(pixel, q, tone, gain, limit):
-    detail = 16 * pixel - q
-    gained = (detail * gain) >> 6
+def gained_detail(pixel, q, gain):
+    return ((16 * pixel - q) * gain) >> 6
+
+
+def limited_detail(gained, limit, coring):
+    threshold = 16 * coring
+    if gained > threshold:
+        cored = gained - threshold
+    elif gained < -threshold:
+        cored = gained + threshold
+    else:
+        cored = 0
     bound = 16 * limit
-    limited = min(bound, max(-bound, gained))
+    return min(bound, max(-bound, cored))
+
+
+def output_pixel(pixel, q, tone, gain, limit, coring=RESET_CORING):
+    limited = limited_detail(gained_detail(pixel, q, gain), limit, coring)
     return min(OUTPUT_MAX, max(0, (tone + limited + 8) >> 4))
 
 
-def enhance_strip(strip, q, curve, gain, limit):
+def enhance_strip(strip, q, curve, gain, limit, coring):
     return map_planes(
-        lambda pixel, base: output_pixel(pixel, base, tone_lookup(curve, base), gain, limit),
+        lambda pixel, base: output_pixel(pixel, base, tone_lookup(curve, base), gain, limit, coring),
         strip,
         q,
     )
@@ -275,7 +292,7 @@
 
         base = [guided_filter(strip, settings.epsilon) for strip in strips]
         output = [
-            enhance_strip(strip, q, curve, settings.gain, settings.limit)
+            enhance_strip(strip, q, curve, settings.gain, settings.limit, settings.coring)
             for strip, q in zip(strips, base)
         ]
 
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 12:41:04.789688607 +0000
+++ b/model/gen_cases.py	2026-12-26 13:25:26.670400831 +0000
@@ -11,7 +11,7 @@
 from math import isqrt
 from pathlib import Path
 
-from dde_model import PIXEL_MASK, Session, Settings
+from dde_model import OUTPUT_MAX, PIXEL_MASK, Session, Settings, gained_detail, limited_detail, tone_lookup
 
 ROOT = Path(__file__).resolve().parent.parent
 PIXEL_TOP = PIXEL_MASK
@@ -259,16 +259,21 @@
     ]
 
 
+def mixed_scene(rng, width, height):
+    image = visible_scene(rng, width, height)
+    for row in image:
+        for x in range(0, width, 3):
+            row[x] = PIXEL_TOP - row[x]
+    return image
+
+
 def case_extremes(rng):
     checkers = Settings(0, 32, 16, 2, epsilon=0)
     widest = Settings(1, 32, 16, 1, epsilon=0xFFFFFF)
     loudest = Settings(0, 32, 16, 2, gain=0xFF, limit=0xFFF)
     silent = Settings(1, 32, 16, 1, gain=0, limit=0)
 
-    mixed = visible_scene(rng, 32, 16)
-    for row in mixed:
-        for x in range(0, 32, 3):
-            row[x] = PIXEL_TOP - row[x]
+    mixed = mixed_scene(rng, 32, 16)
 
     return [
         (checkers, [checker_scene(32, 16), step_scene(32, 16)]),
@@ -317,6 +322,44 @@
     ]
 
 
+def case_coring(rng):
+    edges = Settings(0, 64, 32, 2, gain=0x04, limit=0x003, coring=0x002)
+    above = Settings(1, 64, 32, 2, gain=0x03, limit=0x001, coring=0x002)
+    smallest = Settings(0, 32, 16, 2, coring=0x001)
+    # the widest EPSILON keeps the base smooth, so details reach 4095 CORING
+    middle = Settings(1, 32, 16, 2, epsilon=0xFFFFFF, gain=0x80, limit=0x400, coring=0x5A5)
+    largest = Settings(0, 32, 16, 2, epsilon=0xFFFFFF, gain=0xFF, limit=0xFFF, coring=0xFFF)
+    return [
+        scene_frame(edges, visible_scene, rng),
+        scene_frame(above, visible_scene, rng),
+        scene_frame(smallest, visible_scene, rng),
+        scene_frame(middle, mixed_scene, rng),
+        scene_frame(largest, visible_scene, rng),
+    ]
+
+
+def case_coring_streams(rng):
+    plan = [
+        (Settings(0, 64, 16, 1, gain=0x18, limit=0x0C0, coring=0x000), visible_scene),
+        (Settings(1, 64, 16, 1, gain=0x40, limit=0x100, coring=0x008), thermal_scene),
+        (Settings(0, 64, 16, 1, gain=0x18, limit=0x0C0, coring=0x030), visible_scene),
+        (Settings(1, 64, 16, 1, gain=0x40, limit=0x100, coring=0x000), thermal_scene),
+        (Settings(0, 64, 16, 1, gain=0x18, limit=0x0C0, coring=0x00B), visible_scene),
+        (Settings(1, 64, 16, 1, gain=0x40, limit=0x100, coring=0x003), thermal_scene),
+    ]
+    return [scene_frame(settings, scene, rng) for settings, scene in plan]
+
+
+def case_coring_reset(rng):
+    # one image, first at reset settings and then with every CORING bit
+    # set, each the first frame of its stream
+    image = visible_scene(rng, 256, 64)
+    return [
+        frame(Settings(0, 256, 64, 1), image),
+        frame(Settings(1, 256, 64, 1, coring=0xFFF), image),
+    ]
+
+
 CASES = [
     ("workload", 101, case_workload,
      "two visible frames of one 256-wide strip"),
@@ -338,13 +381,103 @@
      "a frame of 65,536 pixels, whose curve build shifts the total"),
     ("counters", 110, case_counters,
      "a 4096-row strip, 64 strips with two bins over 2^18, a frame to repeat"),
+    ("coring", 111, case_coring,
+     "coring at every threshold edge, CORING 1, 0x5A5, 4095 and above LIMIT"),
+    ("coring_streams", 112, case_coring_streams,
+     "alternating streams with CORING new every frame"),
+    ("coring_reset", 113, case_coring_reset,
+     "one image at reset settings, then with CORING 4095"),
 ]
 
 # ==============================================================
+# Coring checks
+# ==============================================================
+# A coring case is of use only if a fault in the coring logic changes an
+# output pixel, so the generator refuses cases that cannot show one.
+
+
+def frame_pixels(result, strips):
+    for strip, base in zip(strips, result.base):
+        for fields, bases in zip(strip, base):
+            for field, q in zip(fields, bases):
+                yield field & PIXEL_MASK, q, tone_lookup(result.curve, q)
+
+
+def output_with(tone, limited):
+    return min(OUTPUT_MAX, max(0, (tone + limited + 8) >> 4))
+
+
+def visible_edges(result, strips):
+    # gained details whose output moves when the limited detail moves by one
+    settings = result.settings
+    found = set()
+    for pixel, q, tone in frame_pixels(result, strips):
+        gained = gained_detail(pixel, q, settings.gain)
+        limited = limited_detail(gained, settings.limit, settings.coring)
+        if len({output_with(tone, limited + step) for step in (-1, 0, 1)}) > 1:
+            found.add(gained)
+    return found
+
+
+def outputs_with_coring(result, strips, coring):
+    settings = result.settings
+    return [
+        output_with(tone, limited_detail(gained_detail(pixel, q, settings.gain), settings.limit, coring))
+        for pixel, q, tone in frame_pixels(result, strips)
+    ]
+
+
+def check_edges(name, results, frames, indices):
+    for index in indices:
+        settings = results[index].settings
+        threshold = 16 * settings.coring
+        top = threshold + 16 * settings.limit
+        edges = {sign * value for sign in (1, -1) for value in (threshold, threshold + 1, top, top + 1)}
+        missing = edges - visible_edges(results[index], frames[index][1])
+        if missing:
+            raise ValueError(f"{name} frame {index}: no visible pixel at details {sorted(missing)}")
+
+
+def check_coring_bits(name, results, frames):
+    # each bit of CORING both set and cleared in some frame
+    for bit in range(12):
+        for value in (0, 1):
+            if not any(
+                result.settings.coring >> bit & 1 == value
+                and outputs_with_coring(result, strips, result.settings.coring ^ 1 << bit)
+                != outputs_with_coring(result, strips, result.settings.coring)
+                for result, (_, strips) in zip(results, frames)
+            ):
+                raise ValueError(f"{name}: CORING bit {bit} at {value} changes no output when flipped")
+
+
+def check_coring_values(name, results, frames, rows=None):
+    values = {result.settings.coring for result in results}
+    for index, (result, (_, strips)) in enumerate(zip(results, frames)):
+        pixels = len(strips[0][0]) * rows if rows else None
+        expected = outputs_with_coring(result, strips, result.settings.coring)[:pixels]
+        for coring in values - {result.settings.coring}:
+            if outputs_with_coring(result, strips, coring)[:pixels] == expected:
+                raise ValueError(f"{name} frame {index}: CORING 0x{coring:03X} gives the same output")
+
+
+def check_case(name, results, frames):
+    if name == "coring":
+        check_edges(name, results, frames, [0, 1])
+        check_coring_bits(name, results, frames)
+    elif name == "coring_streams":
+        check_coring_values(name, results, frames)
+    elif name == "coring_reset":
+        check_coring_values(name, results, frames, rows=2)
+    elif any(result.settings.coring for result in results):
+        raise ValueError(f"{name}: a case from before coring has CORING set")
+
+
+# ==============================================================
 # Case files
 # ==============================================================
 
-SETTING_NAMES = ["Stream", "W", "H", "Count", "EPSILON", "GAIN", "LIMIT", "PLATEAU"]
+SETTING_NAMES = ["Stream", "W", "H", "Count", "EPSILON", "GAIN", "LIMIT", "PLATEAU", "CORING"]
 
 
 def write_words(path, words, digits):
@@ -405,7 +538,7 @@
             frame_rows.append((
                 name, index, settings.stream, settings.width, settings.height, settings.count,
                 f"0x{settings.epsilon:06X}", f"0x{settings.gain:02X}", f"0x{settings.limit:03X}",
-                settings.plateau,
+                settings.plateau, f"0x{settings.coring:03X}",
             ))
 
     return f"""\
@@ -438,6 +571,17 @@
 
 {table(["Case", "Frames", "Beats", "Content"], case_rows)}
 
+The generator refuses a coring case that cannot show a fault. With c = 16
+CORING and lim = 16 DETAIL_LIMIT, the threshold edges are the gained details
+c, c + 1, c + lim and c + lim + 1 and their negatives. Frames 0 and 1 of the
+coring case have a pixel at every edge whose output moves when its limited
+detail moves by one, and every bit of CORING changes an output of that case
+when it is set in a frame that has it clear, and when it is cleared in a frame
+that has it set. Every frame of coring_streams, and the first two output rows
+of each frame of coring_reset, change when the frame takes the CORING of
+another frame of its case. coring_reset holds one image twice, so that the
+testbench can accept either outcome of an APB reset during a copy handshake.
+
 2 Frame settings
 ================
 
@@ -465,8 +609,8 @@
 .. table:: Case files
 
 {table(["File", "Content"], [
-    ("settings.hex", "8 words a frame: stream, STRIP_WIDTH, STRIP_HEIGHT, STRIP_COUNT fields,"),
-    ("", "EPSILON, DETAIL_GAIN, DETAIL_LIMIT, PLATEAU"),
+    ("settings.hex", "9 words a frame: stream, STRIP_WIDTH, STRIP_HEIGHT, STRIP_COUNT fields,"),
+    ("", "EPSILON, DETAIL_GAIN, DETAIL_LIMIT, PLATEAU, CORING"),
     ("lengths.hex", "frame count, then input and output beat counts of each frame"),
     ("input.hex", "every input beat of every frame in order"),
     ("output.hex", "every expected output beat of every frame in order"),
@@ -478,7 +622,9 @@
     summary = []
     for name, seed, build, description in CASES:
         frames = build(random.Random(seed))
-        summary.append((name, description, write_case(out / name, frames)))
+        results = write_case(out / name, frames)
+        check_case(name, results, frames)
+        summary.append((name, description, results))
     (out / "README.rst").write_text(readme_text(summary))
 
 
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 12:41:04.789793253 +0000
+++ b/model/test_model.py	2026-12-26 13:28:29.661585030 +0000
@@ -139,6 +139,109 @@
 
 
 # ==============================================================
+# Detail coring
+# ==============================================================
+
+GAINED_MIN = (-262143 * 255) >> 6
+GAINED_MAX = (262128 * 255) >> 6
+
+
+def register18(value):
+    value &= (1 << 18) - 1
+    return value - (1 << 18) if value >> 17 else value
+
+
+def selected_detail(gained, limit, coring):
+    # Limit stage as built: the four thresholds come from 18-bit signed
+    # registers of the stage before, and the stage picks one of five values.
+    threshold = register18(16 * coring)
+    below = register18(-16 * coring)
+    top = register18(16 * coring + 16 * limit)
+    bottom = register18(-16 * coring - 16 * limit)
+    if gained > top:
+        return 16 * limit
+    if gained > threshold:
+        return gained - threshold
+    if gained < bottom:
+        return -16 * limit
+    if gained < below:
+        return gained + threshold
+    return 0
+
+
+def threshold_edges(limit, coring):
+    threshold = 16 * coring
+    top = threshold + 16 * limit
+    edges = {0, 1, -1, GAINED_MIN, GAINED_MAX}
+    for value in (threshold, top):
+        for step in (-1, 0, 1, 2):
+            edges |= {value + step, -(value + step)}
+    return sorted(edges)
+
+
+def rev_b_output(pixel, q, tone, gain, limit):
+    gained = ((16 * pixel - q) * gain) >> 6
+    limited = min(16 * limit, max(-16 * limit, gained))
+    return min(4095, max(0, (tone + limited + 8) >> 4))
+
+
+class CoringTest(unittest.TestCase):
+    def test_select_at_every_edge(self):
+        for coring in (0, 1, 2, 3, 0x5A5, 0x800, 4095):
+            for limit in (0, 1, 2, 3, 0x100, 0x5A0, 4095):
+                for gained in threshold_edges(limit, coring):
+                    self.assertEqual(selected_detail(gained, limit, coring),
+                                     model.limited_detail(gained, limit, coring),
+                                     f"gained {gained}, LIMIT 0x{limit:03X}, CORING 0x{coring:03X}")
+
+    def test_select_random(self):
+        rng = random.Random(6)
+        for trial in range(50000):
+            limit = rng.choice([0, rng.randrange(16), rng.randrange(4096)])
+            coring = rng.choice([0, rng.randrange(16), rng.randrange(4096), 4095])
+            span = rng.choice([64, 16 * (coring + limit) + 64, GAINED_MAX])
+            gained = max(GAINED_MIN, min(GAINED_MAX, rng.randint(-span, span)))
+            self.assertEqual(selected_detail(gained, limit, coring), model.limited_detail(gained, limit, coring))
+
+    def test_coring_shape(self):
+        # no step at the thresholds and the sign kept
+        for coring in (1, 0x5A5, 4095):
+            threshold = 16 * coring
+            values = [model.limited_detail(gained, 4095, coring) for gained in range(-threshold - 40, threshold + 41)]
+            self.assertTrue(all(abs(later - earlier) <= 1 for earlier, later in zip(values, values[1:])))
+            self.assertEqual(model.limited_detail(threshold, 4095, coring), 0)
+            self.assertEqual(model.limited_detail(threshold + 1, 4095, coring), 1)
+            self.assertEqual(model.limited_detail(-threshold - 1, 4095, coring), -1)
+
+    def test_coring_zero_gives_rev_b(self):
+        rng = random.Random(7)
+        for trial in range(20000):
+            fields = (rng.randrange(16384), rng.randrange(262144), rng.randrange(65536),
+                      rng.randrange(256), rng.randrange(4096))
+            self.assertEqual(model.output_pixel(*fields), rev_b_output(*fields))
+            self.assertEqual(model.output_pixel(*fields, 0), rev_b_output(*fields))
+
+    def test_coring_by_hand(self):
+        # d = 1598 and -1602, dg = 399 and -401, c = 256
+        self.assertEqual(model.output_pixel(5100, 80002, 20000, 0x10, 0x100, 0x10), (20000 + 143 + 8) >> 4)
+        self.assertEqual(model.output_pixel(4900, 80002, 20000, 0x10, 0x100, 0x10), (20000 - 145 + 8) >> 4)
+        self.assertEqual(model.output_pixel(5100, 80002, 20000, 0x10, 0x100, 0x19), (20000 + 8) >> 4)
+        self.assertEqual(model.output_pixel(5100, 80002, 20000, 0x10, 0x008, 0x10), (20000 + 128 + 8) >> 4)
+        self.assertEqual(model.output_pixel(16383, 0, 0, 0xFF, 0xFFF, 0xFFF), 4095)
+
+    def test_coring_leaves_curve(self):
+        rng = random.Random(8)
+        strips = [random_strip(rng)]
+        plain = model.Session()
+        cored = model.Session()
+        first = plain.run_frame(model.Settings(0, 32, 16, 1), strips)
+        second = cored.run_frame(model.Settings(0, 32, 16, 1, coring=0x20), strips)
+        self.assertEqual((first.base, first.bins), (second.base, second.bins))
+        self.assertNotEqual(first.output, second.output)
+        self.assertEqual(plain.curves, cored.curves)
+
+
+# ==============================================================
 # Histogram and curve build
 # ==============================================================
 
@@ -216,7 +319,11 @@
         for fields in [(0, 30, 16, 1), (0, 34, 16, 1), (0, 32, 15, 1), (0, 32, 16, 65), (2, 32, 16, 1)]:
             with self.assertRaises(ValueError):
                 model.Settings(*fields)
+        for coring in (-1, 4096):
+            with self.assertRaises(ValueError):
+                model.Settings(0, 32, 16, 1, coring=coring)
         self.assertEqual(model.Settings(0, 256, 4096, 64).register_fields()[:4], [0, 256, 0, 0])
+        self.assertEqual(model.Settings(0, 32, 16, 1, coring=4095).register_fields()[8], 4095)
 
 
 if __name__ == "__main__":
