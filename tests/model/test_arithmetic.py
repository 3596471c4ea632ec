"""Exponent, reciprocal and results against floating point."""

import math
import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mismi_model as mm  # noqa: E402

# Largest overestimate of 2^-f by 1 - f/2 on [0, 1), at f = 2 - 1/ln 2
LINEAR_TERM_ERROR = 0.0615


class ReciprocalTest(unittest.TestCase):
    def test_every_sum(self):
        worst = 0.0
        for total in range(1, 1 << 17):
            inv, e = mm.reciprocal(total)
            self.assertEqual(e, total.bit_length() - 1)
            self.assertLess(inv, 1 << 13)
            error = abs(inv * total / 2.0 ** (12 + e) - 1.0)
            worst = max(worst, error)
            self.assertLessEqual(error, 0.005, f"sum {total}")
        self.assertGreater(worst, 0.003)

    def test_zero(self):
        self.assertEqual(mm.reciprocal(0), (0, 0))


class ExponentTest(unittest.TestCase):
    def test_argument_tracks_log2e(self):
        for exp_shift in range(8, 22):
            for d in list(range(0, 4096)) + list(range(4096, 1 << 21, 997)):
                x, _ = mm.exponent_argument(d, exp_shift)
                ideal = d * math.log2(math.e) * 256 / 2 ** exp_shift
                self.assertLessEqual(x, ideal + 1, f"d {d} shift {exp_shift}")
                self.assertGreaterEqual(x, ideal * (1 - 0.0037) - 2, f"d {d} shift {exp_shift}")

    def test_linear_term(self):
        for x in range(0, 17 * 256 + 512):
            p = mm.linear_exponent(x)
            ideal = 65536 * 2.0 ** (-x / 256)
            self.assertGreater(p, ideal - 1, f"x {x}")
            self.assertLessEqual(p, ideal * (1 + LINEAR_TERM_ERROR), f"x {x}")
        self.assertEqual(mm.linear_exponent(0), 65536)
        self.assertEqual(mm.weight(0, 13), 2048)

    def test_revision_b_rounds(self):
        for exp_shift in range(0, 24):
            for d in range(0, 40000, 7):
                t = d + d // 2 - d // 16
                rounded = (t * 512 + 2 ** exp_shift) // 2 ** (exp_shift + 1)
                p = mm.exponent(d, exp_shift, "B")
                self.assertEqual(p, mm.linear_exponent(rounded), f"d {d} shift {exp_shift}")
                truncated = (t * 256) // 2 ** exp_shift
                self.assertEqual(mm.exponent(d, exp_shift, "A"), mm.linear_exponent(truncated))

    def test_revision_b_carry(self):
        # f = 255 with the round bit set must equal the next power of two
        for i in range(0, 17):
            x = 256 * i + 255
            self.assertEqual(mm.linear_exponent(x, 1), mm.linear_exponent(x + 1))


def topic_tile(rng):
    centres = rng.normal(0, 30, size=(8, mm.DIMS))
    keys = centres[rng.integers(0, 8, size=mm.SLOTS)] + rng.normal(0, 18, size=(mm.SLOTS, mm.DIMS))
    values = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
    query = 1.2 * centres[rng.integers(0, 8)] + rng.normal(0, 25, size=mm.DIMS)
    clip = lambda a: np.clip(np.rint(a), -128, 127).astype(np.int8)
    return clip(keys), values.astype(np.int8), clip(query)


class ResultTest(unittest.TestCase):
    # Each weight is within 6.6% plus 0.002 of exp(-d / 2^exp_shift), counting the
    # linear term, log2 e as 1.4375 and the truncations. Over 32 weights that moves
    # the weighted mean by at most 0.14 of the largest value distance, and inv adds
    # 0.5%. The bound needs exp_shift of 8 or more, below which t's rounding shows.
    SPREAD = 0.14
    SCALE = 0.005

    def test_against_softmax(self):
        rng = np.random.default_rng(7)
        worst = 0.0
        for trial in range(120):
            model = mm.MismiModel()
            model.keys, model.values, query = topic_tile(rng)
            model.live[:] = rng.random(mm.SLOTS) < (0.9 if trial % 3 else 0.02)
            exp_shift = 8 + trial % 13
            model.exp_shift = exp_shift
            result = model.query(query.tolist())

            listed = result.listed
            scores = model.keys[listed].astype(np.int64) @ query.astype(np.int64)
            values = model.values[listed].astype(np.float64)
            u = np.exp((scores - scores.max()) / 2.0 ** exp_shift)
            mean = u @ values / u.sum()
            reference = np.clip(256 * mean, mm.RESULT_MIN, mm.RESULT_MAX)
            distance = np.abs(values - mean).max(axis=0)
            allowed = 256 * (self.SPREAD * distance + self.SCALE * np.abs(mean)) + 2
            error = np.abs(np.array(result.results) - reference)
            worst = max(worst, float((error / allowed).max()))
            self.assertTrue((error <= allowed).all(), f"trial {trial} shift {exp_shift}")
        self.assertGreater(worst, 0.05)

    def test_saturation(self):
        model = mm.MismiModel()
        model.keys[:4] = 1
        model.values[:4] = -128
        model.live[:4] = True
        result = model.query([0] * mm.DIMS)
        self.assertEqual(result.total, 4 * 2048)
        self.assertEqual(result.results, [-32768] * mm.DIMS)
        clipped = 0
        for total in range(2048, 1 << 16):
            inv, e = mm.reciprocal(total)
            raw = mm.normalise(-128 * total, inv, e)
            clipped += raw < -32768
            self.assertEqual(mm.saturate(raw), max(raw, -32768))
            self.assertLessEqual(mm.normalise(127 * total, inv, e), 32767)
        self.assertGreater(clipped, 0)

    def test_empty_list(self):
        model = mm.MismiModel()
        result = model.query([5] * mm.DIMS)
        self.assertEqual(result.results, [0] * mm.DIMS)
        self.assertEqual((result.total, result.inv, result.e, result.maximum), (0, 0, 0, 0))


if __name__ == "__main__":
    unittest.main()
