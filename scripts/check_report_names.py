#!/usr/bin/env python3
"""Every congestion report name that the flow gives the global router is
one that congestion_report_file (flow/common/report.tcl) holds for the
session. The router keeps a pointer to the name, not a copy, so a name made
in the call is freed when the call returns and later reports of the
session go to freed memory.

usage: scripts/check_report_names.py [FILE_OR_FOLDER ...]   (default: flow eco)
Exits 0 when every -congestion_report_file argument is
[congestion_report_file ...], 1 when one is not or no call was found,
and 2 when a file cannot be read.
"""
import pathlib
import re
import sys

OPTION = "-congestion_report_file"
KEPT = re.compile(r"\s+\[congestion_report_file\s")


def tcl_files(args):
    for arg in args:
        path = pathlib.Path(arg)
        if path.is_dir():
            yield from sorted(path.rglob("*.tcl"))
        else:
            yield path


def main(argv):
    args = argv[1:] or ["flow", "eco"]
    calls = 0
    bad = []
    for path in tcl_files(args):
        try:
            lines = path.read_text().splitlines()
        except OSError as error:
            print(f"check_report_names: cannot read {path}: {error}")
            return 2
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            start = 0
            while (index := code.find(OPTION, start)) >= 0:
                start = index + len(OPTION)
                calls += 1
                if not KEPT.match(code, start):
                    bad.append(f"{path}:{number}: {line.strip()}")
    for entry in bad:
        print(f"check_report_names: name not held for the session: {entry}")
    if calls == 0:
        print(f"check_report_names: FAIL, no {OPTION} found in {' '.join(args)}")
        return 1
    if bad:
        print(f"check_report_names: FAIL, {len(bad)} of {calls} names not held for the session")
        return 1
    print(f"check_report_names: PASS, {calls} names, each held for the session")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
