#!/usr/bin/env python3
"""Breaks a patched revision B RTL copy in one named way, for the bench's --test.

round_late: the rounding register takes fixed[0] one cycle late, so E4
reads a bit that E3 did not make.
spared_counted: the spared slots are counted in the histogram and take
their share of the slice's quota, but are never cleared, which is review
row S1 of the design review.
"""

import argparse
import sys
from pathlib import Path

MUTANTS = {
    "round_late": ("rounding", "exp2_unit.sv", [
        ("  always_ff @(posedge clk) round <= fixed[0];\n",
         "  logic round_early;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    round_early <= fixed[0];\n"
         "    round       <= round_early;\n"
         "  end\n"),
    ]),
    "spared_counted": ("spared", "importance_unit.sv", [
        ("live[{sweep_entry, 1'b0}] && !spared;", "live[{sweep_entry, 1'b0}];"),
        ("live[{sweep_entry, 1'b1}] && !spared;", "live[{sweep_entry, 1'b1}];"),
        ("if (evict_even) live_next", "if (evict_even && !(slice_id == 3'd0 && swept_entry < 6'd2)) live_next"),
        ("if (evict_odd)  live_next", "if (evict_odd && !(slice_id == 3'd0 && swept_entry < 6'd2)) live_next"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", type=Path, help="folder of the patched RTL")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    args = parser.parse_args()

    change, name, edits = MUTANTS[args.mutant]
    path = args.rtl / name
    text = path.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"mutate_revision_b: {args.mutant} does not find its line in {path}")
        text = text.replace(old, new)
    path.write_text(text)


if __name__ == "__main__":
    main()
