# ==============================================================
# test_model.py : self-checks of the reference model
# ==============================================================

import random
import sys
import unittest
from pathlib import Path
from unittest import mock

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dde_model as model  # noqa: E402


def flat_strip(level, width=32, height=16):
    return [[level] * width for _ in range(height)]


def random_strip(rng, width=32, height=16, low=0, high=16383):
    return [[rng.randint(low, high) for _ in range(width)] for _ in range(height)]


def flip_columns(plane):
    return [row[::-1] for row in plane]


# ==============================================================
# Window sums and mirroring
# ==============================================================


class WindowTest(unittest.TestCase):
    def test_mirror_indices(self):
        self.assertEqual([model.mirror(i, 16) for i in (-3, -1, 0, 15, 16, 18)], [3, 1, 0, 15, 14, 12])

    def test_edge_sum_by_hand(self):
        # rows -3..3 read rows 3, 2, 1, 0, 1, 2, 3 of a vertical ramp I = y
        ramp = [[y] * 32 for y in range(16)]
        s1, _, _ = model.first_pass(ramp)
        self.assertEqual(s1[0][0], 7 * 12)
        self.assertEqual(s1[15][31], 7 * (12 + 13 + 14 + 15 + 14 + 13 + 12))

    def test_flip_symmetry(self):
        rng = random.Random(1)
        strip = random_strip(rng)
        q = model.guided_filter(strip, 0x010000)
        self.assertEqual(model.guided_filter(flip_columns(strip), 0x010000), flip_columns(q))
        self.assertEqual(model.guided_filter(strip[::-1], 0x010000), q[::-1])

    def test_wrong_mirror_rule_is_seen(self):
        # reflect with the edge repeated (row -1 reads row 0) must change the result
        def repeated_edge(index, size):
            if index < 0:
                return -index - 1
            if index > size - 1:
                return 2 * size - 1 - index
            return index

        strip = [[(97 * x + 389 * y) % 16384 for x in range(32)] for y in range(16)]
        expected = model.guided_filter(strip, 0x000100)
        with mock.patch.object(model, "mirror", repeated_edge):
            wrong = model.guided_filter(strip, 0x000100)
        self.assertNotEqual(wrong[0], expected[0])
        self.assertEqual(wrong[8][8:24], expected[8][8:24])


# ==============================================================
# Guided filter
# ==============================================================


class FilterTest(unittest.TestCase):
    def test_flat_field_by_hand(self):
        strip = flat_strip(5000)
        s1, _, v = model.first_pass(strip)
        a, b = model.coefficients(s1, v, 0x010000)
        q = model.second_pass(a, b, strip)[4]

        # S1 = 245000, mean = 245000 * 21400 >> 16 = 80001, mb = 49 * 80001 * 21400 >> 20 = 80002
        self.assertEqual({value for row in v for value in row}, {0})
        self.assertEqual({value for row in a for value in row}, {0})
        self.assertEqual({value for row in b for value in row}, {80001})
        self.assertEqual({value for row in q for value in row}, {80002})
        self.assertEqual(80002 >> 4, 5000)

    def test_gain_coefficient_by_hand(self):
        self.assertEqual(model.gain_coefficient(0, 0), 0)
        self.assertEqual(model.gain_coefficient(7203, 1), 12288)
        self.assertEqual(model.gain_coefficient(123456789, 0), 16383)

        # EPSILON 1 is lost in the normalizing shift, so the quotient reaches 16384
        self.assertEqual(model.gain_coefficient(1 << 30, 1), 16383)

    def test_ranges(self):
        rng = random.Random(2)
        strips = [
            random_strip(rng),
            random_strip(rng, low=16000),
            [[16383 * ((x + y) % 2) for x in range(32)] for y in range(16)],
            [[16383 * (x // 4 % 2) for x in range(32)] for y in range(16)],
        ]
        for strip in strips:
            for epsilon in (0, 1, 0x010000, 0xFFFFFF):
                s1, s2, v = model.first_pass(strip)
                a, b = model.coefficients(s1, v, epsilon)
                sa, sb, ma, mb, q = model.second_pass(a, b, strip)
                for plane, limit in [(s1, 1 << 20), (s2, 1 << 34), (v, 1 << 40), (a, 1 << 14),
                                     (b, 1 << 18), (sa, 1 << 20), (sb, 1 << 24), (ma, 1 << 14),
                                     (mb, 1 << 18), (q, 1 << 18)]:
                    self.assertTrue(all(0 <= value < limit for row in plane for value in row))


# ==============================================================
# Tone, detail and output
# ==============================================================


class ToneTest(unittest.TestCase):
    def test_identity_curve(self):
        curve = model.identity_curve()
        for q in list(range(0, 262144, 37)) + [2047, 2048, 262143]:
            self.assertEqual(model.tone_lookup(curve, q), q >> 2)

    def test_flat_output_by_hand(self):
        # d = 80000 - 80002 = -2, dg = -32 >> 6 = -1, out = (20000 - 1 + 8) >> 4
        self.assertEqual(model.output_pixel(5000, 80002, 20000, 0x10, 0x100), 1250)

    def test_negative_detail_floors(self):
        # d = -1 and gain 1/16 give dg = -1, where a truncating shift would give 0
        self.assertEqual(model.output_pixel(0, 1, 8, 0x01, 0x100), 0)
        self.assertEqual(model.output_pixel(0, 0, 8, 0x01, 0x100), 1)

    def test_output_clamps(self):
        self.assertEqual(model.output_pixel(0, 262143, 0, 0xFF, 0xFFF), 0)
        self.assertEqual(model.output_pixel(16383, 0, 65520, 0xFF, 0xFFF), 4095)
        self.assertEqual(model.output_pixel(16383, 0, 1600, 0xFF, 0x001), (1600 + 16 + 8) >> 4)
        self.assertEqual(model.output_pixel(16383, 0, 1600, 0x00, 0xFFF), (1600 + 8) >> 4)


# ==============================================================
# Histogram and curve build
# ==============================================================


class CurveTest(unittest.TestCase):
    def test_empty_total_gives_identity(self):
        for plateau in (0, 1, 40):
            self.assertEqual(model.build_curve([0] * 256, plateau), model.identity_curve())

    def test_plateau_by_hand(self):
        bins = [0] * 256
        bins[10] = 3
        bins[200] = 1
        unclipped = model.build_curve(bins, 0)
        clipped = model.build_curve(bins, 1)
        self.assertEqual([unclipped[k][0] for k in (0, 5, 6, 100, 101, 127)], [0, 0, 49140, 49140, 65520, 65520])
        self.assertEqual([clipped[k][0] for k in (5, 6, 100, 101)], [0, 32760, 32760, 65520])
        self.assertEqual(unclipped[5][1], 49140)

    def test_flat_frame_curve(self):
        bins = model.histogram([[[80002] * 64 for _ in range(16)]])
        self.assertEqual(bins[78], 1024)
        curve = model.build_curve(bins, 0)
        self.assertEqual(curve[39], (0, 65520))
        self.assertEqual(curve[40], (65520, 0))

    def test_curve_never_falls(self):
        rng = random.Random(3)
        for trial in range(200):
            scale = rng.choice([1, 100, 1 << 16, 1 << 26])
            bins = [rng.randrange(scale) if rng.random() < 0.3 else 0 for _ in range(256)]
            curve = model.build_curve(bins, rng.choice([0, 0, 1, rng.randrange(1 << 24)]))
            values = [value for value, _ in curve] + [curve[-1][0] + curve[-1][1]]
            self.assertTrue(all(later >= earlier for earlier, later in zip(values, values[1:])))
            self.assertTrue(all(0 <= value < 1 << 16 and 0 <= slope < 1 << 16 for value, slope in curve))
            self.assertLessEqual(values[-1], 65536 if sum(bins) == 0 else 65520)


# ==============================================================
# Frames and sessions
# ==============================================================


class SessionTest(unittest.TestCase):
    def test_streams_keep_own_curves(self):
        rng = random.Random(4)
        session = model.Session()
        visible = model.Settings(0, 32, 16, 1)
        thermal = model.Settings(1, 32, 16, 1)
        first = session.run_frame(visible, [random_strip(rng)])
        second = session.run_frame(thermal, [random_strip(rng)])
        third = session.run_frame(visible, [random_strip(rng)])
        self.assertEqual(first.curve, model.identity_curve())
        self.assertEqual(second.curve, model.identity_curve())
        self.assertEqual(third.curve, model.build_curve(first.bins, 0))

    def test_beats_and_ignored_bits(self):
        rng = random.Random(5)
        strips = [random_strip(rng) for _ in range(2)]
        noisy = [[[pixel | rng.randrange(4) << 14 for pixel in row] for row in strip] for strip in strips]
        settings = model.Settings(1, 32, 16, 2)
        clean = model.Session().run_frame(settings, strips)
        dirty = model.Session().run_frame(settings, noisy)
        self.assertEqual(clean.output_beats, dirty.output_beats)

        beats = clean.output_beats
        self.assertEqual(len(beats), 2 * 16 * 8)
        self.assertEqual(beats[0] >> 65, 3)
        self.assertTrue(all(beat >> 65 == 0 for beat in beats[1:]))
        self.assertEqual([index for index, beat in enumerate(beats) if beat >> 64 & 1], list(range(7, 256, 8)))
        self.assertEqual(beats[0] & 0xFFF, clean.output[0][0][0])
        self.assertEqual(beats[0] >> 48 & 0xFFFF, clean.output[0][0][3])

    def test_illegal_settings(self):
        for fields in [(0, 30, 16, 1), (0, 34, 16, 1), (0, 32, 15, 1), (0, 32, 16, 65), (2, 32, 16, 1)]:
            with self.assertRaises(ValueError):
                model.Settings(*fields)
        self.assertEqual(model.Settings(0, 256, 4096, 64).register_fields()[:4], [0, 256, 0, 0])


if __name__ == "__main__":
    unittest.main()
