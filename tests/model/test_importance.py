"""Importance updates, halving and eviction."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mismi_model as mm  # noqa: E402


def clip(a):
    return np.clip(np.rint(a), -128, 127).astype(np.int64)


def small_tile(revision="A", count=40, seed=1):
    rng = np.random.default_rng(seed)
    model = mm.MismiModel(revision)
    slots = sorted(rng.choice(np.arange(8, mm.SLOTS), size=count, replace=False).tolist())
    for slot in slots:
        model.fill_token(slot, clip(rng.normal(0, 30, mm.DIMS)), rng.integers(-128, 128, mm.DIMS))
    model.configure(mm.settings_word(8, 0))
    return model, slots


def leading_query(model, slot):
    return clip(1.5 * model.keys[slot].astype(np.int64)).tolist()


def full_tile(rng, revision="A"):
    model = mm.MismiModel(revision)
    model.keys[:] = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
    model.values[:] = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
    model.live[:] = True
    return model


class HalvingTest(unittest.TestCase):
    def test_halving_follows_previous_histogram(self):
        model, slots = small_tile()
        lead, parked = slots[10], slots[20]

        result = model.query(leading_query(model, parked))
        self.assertEqual((result.listed[0], result.adds[0]), (parked, 256))
        model.fill(parked * mm.PARTS, 0)
        self.assertFalse(model.live[parked])
        self.assertEqual(model.importance[parked], 256)

        for expected in (256, 512):
            result = model.query(leading_query(model, lead))
            self.assertFalse(result.halved)
            self.assertEqual(model.importance[lead], expected)

        before = model.importance.copy()
        result = model.query(leading_query(model, lead))
        self.assertTrue(result.halved)
        expected = before.copy()
        for slot, add in zip(result.listed, result.adds):
            expected[slot] = min(1023, expected[slot] + add)
        np.testing.assert_array_equal(model.importance, expected >> 1)
        self.assertEqual(model.importance[lead], 384)
        self.assertEqual(model.importance[parked], 128)

        result = model.query(leading_query(model, lead))
        self.assertFalse(result.halved)
        self.assertEqual(model.importance[lead], 640)

    def test_only_live_tokens_count(self):
        model, slots = small_tile()
        model.fill(slots[0] * mm.PARTS, 0)
        model.importance[slots[0]] = 1000
        model.query(leading_query(model, slots[5]))
        result = model.query(leading_query(model, slots[5]))
        self.assertFalse(result.halved)
        self.assertEqual(model.importance[slots[0]], 1000)

    def test_saturation(self):
        model, slots = small_tile()
        lead = slots[3]
        model.importance[lead] = 900
        result = model.query(leading_query(model, lead))
        self.assertEqual((result.listed[0], result.adds[0]), (lead, 256))
        self.assertEqual(model.importance[lead], 1023)
        self.assertTrue(model.halve_next)

    def test_shared_probability(self):
        model, slots = small_tile()
        twins = slots[:32]
        for slot in twins:
            model.keys[slot] = model.keys[twins[0]]
        result = model.query(leading_query(model, twins[0]))
        self.assertEqual(result.listed, twins)
        self.assertEqual(result.adds, [8] * 32)


class EvictionTest(unittest.TestCase):
    def expected(self, model, live_before, budget, revision):
        first = mm.PROTECTED_SLOTS if revision == "B" else 0
        slots = [s for s in range(first, mm.SLOTS) if live_before[s]]
        slots.sort(key=lambda s: (int(model.importance[s]) >> 6, s))
        return slots[:budget]

    def run_budgets(self, revision, live_fraction):
        rng = np.random.default_rng(11)
        for budget in (0, 1, 7, 150, 333, 500, 611, 900, 1000, 1024, 2047):
            model = full_tile(rng, revision)
            model.live[:] = rng.random(mm.SLOTS) < live_fraction
            crowded = rng.random(mm.SLOTS) < 0.6
            model.importance[:] = np.where(crowded, rng.integers(128, 192, mm.SLOTS),
                                           rng.integers(0, 1024, mm.SLOTS))
            model.exp_shift, model.budget = 16, budget
            live_before = model.live.copy()
            result = model.query(rng.integers(-128, 128, mm.DIMS).tolist())
            expected = self.expected(model, live_before, budget, revision)
            self.assertEqual(result.evicted, sorted(expected), f"budget {budget}")
            eligible = int(live_before[mm.PROTECTED_SLOTS if revision == "B" else 0:].sum())
            self.assertEqual(len(result.evicted), min(budget, eligible))
            np.testing.assert_array_equal(model.live, live_before & ~np.isin(
                np.arange(mm.SLOTS), expected))

    def test_budget_met_in_crowded_bin(self):
        self.run_budgets("A", 1.0)
        self.run_budgets("A", 0.4)

    def test_revision_b(self):
        self.run_budgets("B", 1.0)
        rng = np.random.default_rng(5)
        model = full_tile(rng, "B")
        model.configure(mm.settings_word(16, 1024))
        result = model.query(rng.integers(-128, 128, mm.DIMS).tolist())
        self.assertEqual(sum(result.counts), mm.SLOTS - mm.PROTECTED_SLOTS)
        self.assertEqual([s for s in range(mm.SLOTS) if model.live[s]], [0, 1, 2, 3])

        model = full_tile(rng, "B")
        model.configure(mm.settings_word(16, 10))
        self.assertEqual(model.query([0] * mm.DIMS).evicted, list(range(4, 14)))
        model = full_tile(rng, "A")
        model.configure(mm.settings_word(16, 10))
        self.assertEqual(model.query([0] * mm.DIMS).evicted, list(range(0, 10)))

    def test_threshold_bin(self):
        counts = np.array([3, 0, 5, 2] + [0] * 12)
        self.assertEqual(mm.threshold_bin(counts, 0), 0)
        self.assertEqual(mm.threshold_bin(counts, 3), 0)
        self.assertEqual(mm.threshold_bin(counts, 4), 2)
        self.assertEqual(mm.threshold_bin(counts, 10), 3)
        self.assertEqual(mm.threshold_bin(counts, 11), 15)
        self.assertEqual(mm.slice_quotas([4, 0, 9, 2], 7), [4, 0, 3, 0])


if __name__ == "__main__":
    unittest.main()
