#!/usr/bin/env python3
"""SAIF of a time window: the run to the window's end less the same run stopped at its start."""

import argparse
import re
import sys

# The simulator counts every net from time 0 and writes the same tree for
# both runs of one build, so the two files are walked line by line.
NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print("saif_window: %s" % message, file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("end", help="SAIF of the run to the end of the window")
    parser.add_argument("start", help="SAIF of the run stopped at the start of the window")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    nets = toggling = 0
    duration = None
    with open(arguments.end) as end, open(arguments.start) as start, open(arguments.out, "w") as out:
        for number, (line, earlier) in enumerate(zip(end, start), 1):
            match = NET.match(line)
            if match:
                before = NET.match(earlier)
                if not before or before.group(2) != match.group(2):
                    fail("line %d: net %s against %r" % (number, match.group(2), earlier.strip()))
                if duration is None:
                    fail("line %d: a net before the duration" % number)
                high = int(match.group(4)) - int(before.group(4))
                toggles = int(match.group(5)) - int(before.group(5))
                if toggles < 0 or high < 0 or high > duration:
                    fail("line %d: %s gives %d toggles and %d high in %d" % (number, match.group(2), toggles, high, duration))
                out.write("%s%s (T0 %d) (T1 %d) (TZ 0) (TX 0) (TB 0) (TC %d))\n"
                          % (match.group(1), match.group(2), duration - high, high, toggles))
                nets += 1
                toggling += toggles > 0
                continue
            match = DURATION.match(line)
            if match:
                before = DURATION.match(earlier)
                if not before:
                    fail("line %d: no duration in %s" % (number, arguments.start))
                duration = int(match.group(1)) - int(before.group(1))
                if duration <= 0:
                    fail("line %d: the window is %d long" % (number, duration))
                out.write("(DURATION %d)\n" % duration)
                continue
            if "(T0 " in line or "DURATION" in line:
                fail("line %d: unparsed %r" % (number, line.strip()))
            if line != earlier:
                fail("line %d: the files differ (%r, %r)" % (number, line.strip(), earlier.strip()))
            out.write(line)
        if end.readline() or start.readline():
            fail("the files differ in length")
    if duration is None or nets == 0:
        fail("no duration or no nets")
    print("saif_window: %d nets, %d toggling, window %d time units" % (nets, toggling, duration))
    return 0


if __name__ == "__main__":
    sys.exit(main())
