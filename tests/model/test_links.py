"""Fill, query beats, settings ring and status."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import mismi_model as mm  # noqa: E402


def quarter(seed):
    return [(seed * 7 + i * 13) % 256 - 128 for i in range(16)]


class FillTest(unittest.TestCase):
    def test_parts(self):
        model = mm.MismiModel()
        slot = 517
        for part in range(mm.PARTS):
            model.fill(slot * mm.PARTS + part, mm.pack_bytes(quarter(part)))
            self.assertEqual(bool(model.live[slot]), part == 7)
        for part in range(4):
            self.assertEqual(model.keys[slot, 16 * part:16 * part + 16].tolist(), quarter(part))
            self.assertEqual(model.values[slot, 16 * part:16 * part + 16].tolist(), quarter(part + 4))

        model.importance[slot] = 300
        model.fill(slot * mm.PARTS + 0, mm.pack_bytes(quarter(9)))
        self.assertFalse(model.live[slot])
        self.assertEqual(model.importance[slot], 300)
        model.fill(slot * mm.PARTS + 7, mm.pack_bytes(quarter(10)))
        self.assertTrue(model.live[slot])
        self.assertEqual(model.importance[slot], 0)
        self.assertEqual(model.keys[slot, 16:32].tolist(), quarter(1))
        self.assertEqual(model.keys[slot, 0:16].tolist(), quarter(9))

    def test_live_map_beats(self):
        model = mm.MismiModel()
        for slot in (0, 127, 128, 700, 1023):
            model.fill(slot * mm.PARTS + 7, 0)
        result = model.query([0] * mm.DIMS)
        self.assertEqual(result.beats[8], 1 | (1 << 127))
        self.assertEqual(result.beats[9], 1)
        self.assertEqual(result.beats[13], 1 << (700 - 640))
        self.assertEqual(result.beats[15], 1 << 127)


class QueryBeatTest(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(3)
        self.model = mm.MismiModel()
        self.model.keys[:] = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
        self.model.values[:] = rng.integers(-128, 128, size=(mm.SLOTS, mm.DIMS))
        self.model.live[:300] = True
        self.queries = [rng.integers(-128, 128, mm.DIMS).tolist() for _ in range(2)]

    def beat(self, query, index, first):
        return self.model.query_beat(first, mm.pack_bytes(query[16 * index:16 * index + 16]))

    def reference(self, query):
        model = mm.MismiModel()
        model.keys, model.values, model.live = self.model.keys, self.model.values, self.model.live.copy()
        return model.query(query)

    def test_stray_beats_dropped(self):
        expected = self.reference(self.queries[1])
        for index in (1, 2, 3, 0):
            self.assertIsNone(self.beat(self.queries[0], index, False))
        result = self.model.query(self.queries[1])
        self.assertEqual(result.beats, expected.beats)
        self.assertEqual(self.model.query_beat(False, 0), None)

    def test_first_restarts(self):
        expected = self.reference(self.queries[1])
        self.beat(self.queries[0], 0, True)
        self.beat(self.queries[0], 1, False)
        self.beat(self.queries[0], 2, False)
        result = self.model.query(self.queries[1])
        self.assertEqual(result.query, self.queries[1])
        self.assertEqual(result.beats, expected.beats)

    def test_core_reset_clears(self):
        self.model.configure(mm.settings_word(9, 5))
        self.beat(self.queries[0], 0, True)
        self.beat(self.queries[0], 1, False)
        self.model.core_reset()
        self.assertIsNone(self.beat(self.queries[0], 2, False))
        self.assertIsNone(self.beat(self.queries[0], 3, False))
        result = self.model.query(self.queries[1])
        self.assertEqual((result.exp_shift, result.budget), (13, 0))
        self.assertEqual(result.results, [0] * mm.DIMS)
        self.assertEqual(result.beats[8:], [0] * 8)

    def test_output_layout(self):
        result = self.model.query(self.queries[0])
        self.assertEqual(len(result.beats), mm.OUTPUT_BEATS)
        for k in range(8):
            self.assertEqual(mm.unpack_halfwords(result.beats[k]), result.results[8 * k:8 * k + 8])


class RingTest(unittest.TestCase):
    def test_settings_word(self):
        model = mm.MismiModel()
        self.assertEqual((model.exp_shift, model.budget), (13, 0))
        model.configure(mm.settings_word(21, 1024))
        self.assertEqual((model.exp_shift, model.budget), (21, 1024))
        self.assertEqual(mm.settings_word(21, 1024), (1024 << 5) | 21)

    def test_status_after_two_updates(self):
        model = mm.MismiModel()
        model.live[:] = True
        word = mm.settings_word(13, 0)
        model.configure(word)
        model.query([1] * mm.DIMS)
        model.configure(word)
        self.assertEqual(model.ring, mm.status_word(0, 16))
        model.configure(word)
        self.assertEqual(model.ring, mm.status_word(512, 16))
        self.assertEqual(model.read_status(word), 0x8200)

    def test_pass_cycles(self):
        live = np.zeros(mm.SLOTS, dtype=bool)
        live[[0, 1023]] = True
        self.assertEqual(mm.pass_cycles(live, 16), 512)
        self.assertEqual(mm.pass_cycles(live, 8), 1024)
        live[:] = False
        live[[0, 19]] = True
        self.assertEqual(mm.pass_cycles(live, 16), 77)
        live[:] = False
        live[[384, 896]] = True
        self.assertEqual(mm.pass_cycles(live, 16), 1)
        self.assertEqual(mm.pass_cycles(np.zeros(mm.SLOTS, dtype=bool), 16), 0)

    def test_ring_reset_keeps_core_settings(self):
        model = mm.MismiModel()
        model.configure(mm.settings_word(15, 4))
        model.ring_reset()
        self.assertEqual((model.exp_shift, model.budget), (15, 4))
        self.assertEqual(model.ring, mm.SETTINGS_DEFAULT)


if __name__ == "__main__":
    unittest.main()
