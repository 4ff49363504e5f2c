#!/usr/bin/env python3
"""Clock tree figures of two layouts side by side, from the clock tree reports of each corner and mode."""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(register|ram|all)\s+sinks\s+(\d+)\s+insertion min\s+([-\d.]+)\s+mean\s+([-\d.]+)"
                  r"\s+max\s+([-\d.]+)\s+skew\s+([-\d.]+)")
TITLE = re.compile(r"^Clock tree of (\S+) at (\S+) in (\S+),")


def read(path):
    text = Path(path).read_text()
    title = TITLE.match(text)
    if title is None:
        raise ValueError("%s is no clock tree report" % path)
    rows = {}
    for line in text.splitlines():
        found = LINE.match(line)
        if found:
            clock, group = found.group(1), found.group(2)
            rows[(clock, group)] = [int(found.group(3))] + [float(value) for value in found.group(4, 5, 6, 7)]
    if not rows:
        raise ValueError("%s has no clock lines" % path)
    return title.group(2), title.group(3), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BEFORE", "AFTER"))
    arguments = parser.parse_args()
    print("%-6s %-5s %-9s %-8s %13s %19s %19s %19s %17s"
          % ("corner", "mode", "clock", "sinks", "count", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"))
    for before_path, after_path in arguments.pair:
        try:
            corner, mode, before = read(before_path)
            after_corner, after_mode, after = read(after_path)
        except (OSError, ValueError) as error:
            print("clock compare: FAIL, %s" % error)
            return 1
        if (corner, mode) != (after_corner, after_mode):
            print("clock compare: FAIL, %s and %s are of different corners or modes" % (before_path, after_path))
            return 1
        for key in sorted(before):
            if key not in after:
                print("clock compare: FAIL, %s %s is missing from %s" % (key[0], key[1], after_path))
                return 1
            old, new = before[key], after[key]
            cells = ["%6.1f -> %6.1f" % (old[index], new[index]) for index in range(1, 5)]
            print("%-6s %-5s %-9s %-8s %5d -> %5d %s" % (corner, mode, key[0], key[1], old[0], new[0], " ".join(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
