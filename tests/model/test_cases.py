"""The committed cases match the model and follow the case format."""

import re
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import mismi_model as mm  # noqa: E402

LINE = re.compile(r"^([0-9a-f]{2})([0-9a-f]{4})00([0-9a-f]{32})$")
FOLDERS = {"A": ROOT / "tests" / "cases", "B": ROOT / "tests" / "cases" / "revision_b"}


class CaseFileTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.built = {revision: gen_cases.build(revision) for revision in FOLDERS}

    def test_committed_cases_current(self):
        for revision, folder in FOLDERS.items():
            names = {path.stem for path in folder.glob("*.hex")}
            self.assertEqual(names, set(self.built[revision]))
            for name, (text, _) in self.built[revision].items():
                self.assertEqual((folder / f"{name}.hex").read_text(), text,
                                 f"{revision} {name} is stale")

    def test_format(self):
        for revision in FOLDERS:
            for name, (text, case) in self.built[revision].items():
                lines = text.splitlines()
                self.assertEqual(lines[0], gen_cases.HEADER)
                words = [LINE.match(line) for line in lines if not line.startswith("//")]
                self.assertTrue(all(words), f"{name} has a malformed line")
                ops = [int(w.group(1), 16) for w in words]
                self.assertEqual(ops[-1], gen_cases.OP_END)
                self.assertEqual(ops.count(gen_cases.OP_END), 1)

                expects = [w for w in words if int(w.group(1), 16) == gen_cases.OP_EXPECT]
                self.assertEqual(len(expects), mm.OUTPUT_BEATS * case.queries)
                last = [int(w.group(2), 16) & 1 for w in expects]
                self.assertEqual(last, ([0] * 15 + [1]) * case.queries)

    def test_size(self):
        queries = fills = 0
        for _, case in self.built["A"].values():
            queries += case.queries
            fills += case.counts.get(gen_cases.OP_FILL, 0)
        self.assertLessEqual(len(self.built["A"]), 12)
        # At 8 lanes the whole set simulates in about 17 s, against 40 s allowed
        self.assertLessEqual(queries, 120)
        self.assertLessEqual(fills, 24000)


if __name__ == "__main__":
    unittest.main()
