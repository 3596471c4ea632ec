#!/usr/bin/env python3
"""Static IR drop of each level against its share of the supply budget."""

import argparse
import json
import math
import sys

# The slice's share and the top's, in percent of the supply
LEVELS = (("token_slice", 0.8), ("mismi_sae", 1.2))
VERDICTS = {"PASS", "OPEN", "PARTIAL", "FAIL"}


def read_drop(path, design):
    """Drop in percent from one sign-off report, or raises ValueError."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    if not isinstance(report, dict):
        raise ValueError(f"{path} holds no report")

    verdict = report.get("verdict")
    if verdict not in VERDICTS:
        raise ValueError(f"{path}: verdict {verdict!r} is none of {', '.join(sorted(VERDICTS))}")
    if report.get("top") != design:
        raise ValueError(f"{path} is a report of {report.get('top')!r}, not {design}")

    figures = report.get("figures")
    value = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path} has no ir_drop_pct figure (verdict {verdict}), so the ir check did not run")
    return verdict, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", nargs="?", default="build/signoff/token_slice/report.json")
    parser.add_argument("top_report", nargs="?", default="build/signoff/mismi_sae/report.json")
    args = parser.parse_args()

    failures = 0
    drops = []
    print(f"{'level':<12} {'verdict':<8} {'drop %':>7} {'limit %':>8}  result  report")
    for (design, limit), path in zip(LEVELS, (args.slice_report, args.top_report)):
        try:
            verdict, drop = read_drop(path, design)
        except ValueError as error:
            failures += 1
            print(f"{design:<12} {'-':<8} {'-':>7} {limit:>8.2f}  FAIL    {error}")
            continue
        result = "pass" if drop <= limit else "FAIL"
        failures += result == "FAIL"
        drops.append(drop)
        print(f"{design:<12} {verdict:<8} {drop:>7.3f} {limit:>8.2f}  {result:<6}  {path}")

    if len(drops) == len(LEVELS):
        total = sum(limit for _, limit in LEVELS)
        print(f"a slice cell sees up to {sum(drops):.3f}% of the supply, against {total:.1f}% for both levels")
    if failures:
        print(f"check_ir: FAIL, {failures} of {len(LEVELS)} levels")
        return 1
    print("check_ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
