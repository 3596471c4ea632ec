"""Selection against a brute-force best 32 by exact score."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mismi_model as mm  # noqa: E402


def full_margin(query):
    return -(-15 * int(np.abs(np.asarray(query)).sum()) // 16)


def brute_force(keys, live, query):
    exact = keys.astype(np.int64) @ np.asarray(query, dtype=np.int64)
    slots = sorted((s for s in range(mm.SLOTS) if live[s]), key=lambda s: (-int(exact[s]), s))
    return slots[:mm.LIST_ENTRIES]


# Tile makers

def uniform_tile(rng, query=None):
    return rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS), dtype=np.int64)


def near_cut_tile(rng, query):
    high = rng.integers(-3, 4, size=(mm.SLOTS, mm.DIMS))
    return 16 * high + rng.choice([0, 15], size=(mm.SLOTS, mm.DIMS))


def margin_tile(rng, query):
    # Leaders share one high-nibble vector and take the smallest L for this query.
    # Challengers sit m below them in H with the largest L, so every m short of M
    # must be refetched to be found.
    query = np.asarray(query)
    sign = np.where(query >= 0, 1, -1)
    keys = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
    top = np.where(query >= 0, 6, -7)
    largest = np.where(query > 0, 15, 0)
    smallest = np.where(query > 0, 0, 15)
    slots = rng.permutation(mm.SLOTS)
    for slot in slots[:36]:
        keys[slot] = 16 * top + smallest
    limit = full_margin(query)
    for slot in slots[36:70]:
        target = rng.integers(limit // 2, limit + 2)
        lowered = np.zeros(mm.DIMS, dtype=bool)
        depth = 0
        for d in rng.permutation(mm.DIMS):
            if depth + abs(query[d]) <= target:
                lowered[d] = True
                depth += abs(query[d])
        keys[slot] = 16 * (top - sign * lowered) + largest
    return keys


def repeated_tile(rng, query=None):
    patterns = rng.integers(-128, 128, size=(3, mm.DIMS))
    return patterns[rng.integers(0, 3, size=mm.SLOTS)]


def random_live(rng, count):
    live = np.zeros(mm.SLOTS, dtype=bool)
    live[rng.choice(mm.SLOTS, size=count, replace=False)] = True
    return live


class RefetchTest(unittest.TestCase):
    def setUp(self):
        self.rng = np.random.default_rng(2024)
        self.depth = 0.0

    def check(self, keys, live, query):
        high, exact = mm.scores(keys, query)
        listed, refetched = mm.select(live, high, exact, query)
        expected = brute_force(keys, live, query)
        self.assertEqual([int(s) for s in listed], expected)
        self.assertLessEqual(len(refetched), int(live.sum()))

        # How far below the 32nd high score a listed token was found, in margins
        high_list = mm.rank(np.flatnonzero(live), high)[:mm.LIST_ENTRIES]
        if len(high_list) == mm.LIST_ENTRIES and full_margin(query) > 0:
            lowest = min(int(high[s]) for s in expected)
            depth = (int(high[high_list[-1]]) - lowest) / full_margin(query)
            self.depth = max(self.depth, depth)

    def run_tiles(self, make_tile, trials, query_maker, live_counts=(mm.SLOTS,)):
        for trial in range(trials):
            query = query_maker(self.rng)
            keys = make_tile(self.rng, query)
            count = live_counts[trial % len(live_counts)]
            self.check(keys, random_live(self.rng, count), query)

    def test_uniform(self):
        self.run_tiles(uniform_tile, 60, lambda r: r.integers(-128, 128, mm.DIMS),
                       live_counts=(1024, 700, 200, 33, 32))

    def test_near_cut(self):
        query = lambda r: r.integers(-128, 128, mm.DIMS)
        self.run_tiles(near_cut_tile, 60, query, live_counts=(1024, 500, 100, 40))
        self.run_tiles(margin_tile, 60, query, live_counts=(1024, 900))
        self.assertGreater(self.depth, 0.95)

    def test_all_minus_128(self):
        query = lambda r: np.full(mm.DIMS, -128)
        self.run_tiles(margin_tile, 30, query, live_counts=(1024, 900))
        self.assertGreater(self.depth, 0.95)
        self.run_tiles(near_cut_tile, 30, query, live_counts=(1024, 300, 32, 20))
        self.run_tiles(uniform_tile, 30, query, live_counts=(1024, 64))

    def test_few_or_no_live(self):
        query = lambda r: r.integers(-128, 128, mm.DIMS)
        self.run_tiles(uniform_tile, 64, query, live_counts=tuple(range(32)))
        keys = uniform_tile(self.rng)
        vector = query(self.rng)
        high, exact = mm.scores(keys, vector)
        listed, refetched = mm.select(np.zeros(mm.SLOTS, dtype=bool), high, exact, vector)
        self.assertEqual(len(listed), 0)
        self.assertEqual(len(refetched), 0)

    def test_equal_scores(self):
        self.run_tiles(repeated_tile, 60, lambda r: r.integers(-128, 128, mm.DIMS),
                       live_counts=(1024, 90, 33, 10))
        self.run_tiles(uniform_tile, 10, lambda r: np.zeros(mm.DIMS, dtype=np.int64))

    def test_extreme_keys(self):
        keys = np.zeros((mm.SLOTS, mm.DIMS), dtype=np.int64)
        keys[0::4] = -128
        keys[1::4] = 127
        keys[2::4] = np.where(np.arange(mm.DIMS) % 2, 127, -128)
        for query in (np.full(mm.DIMS, -128), np.full(mm.DIMS, 127),
                      np.where(np.arange(mm.DIMS) % 2, -128, 127)):
            self.check(keys, np.ones(mm.SLOTS, dtype=bool), query)
        high, exact = mm.scores(keys, np.full(mm.DIMS, -128))
        self.assertEqual(int(high.max()), 65536)
        self.assertEqual(int(exact.max()), 1 << 20)


if __name__ == "__main__":
    unittest.main()
