#!/usr/bin/env python3
"""Gap between two timings of one layout, endpoint by endpoint.

Reads two endpoint reports of the timer (report_checks -format end), the
flow's and a reference (sign-off's extraction of the same database), and
gives, over the endpoints that both list and whose flow slack lies under
a window, the reference slack minus the flow slack: its least, mean and
largest value and the share of endpoints where the reference is the
worse. A negative gap means that the reference finds less slack than the
flow did, so that a repair aiming at the flow's figure must keep that
much in hand.
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT_LINE = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_endpoints(path):
    slacks = {}
    lines = Path(path).read_text().splitlines()
    for line in lines:
        line = line.strip()
        if not line or line.startswith(("min_delay", "max_delay", "Endpoint", "---", "Required", "Delay", "[INFO", "[WARNING")):
            continue
        match = LINE.match(line) or PORT_LINE.match(line)
        if match is None:
            if re.match(r"^(\s*$|[A-Za-z ]+Delay|group )", line):
                continue
            raise ValueError("%s: cannot read %r" % (path, line))
        endpoint, slack = match.group(1), float(match.group(4))
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise ValueError("%s lists no endpoint" % path)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="the flow's endpoint report")
    parser.add_argument("reference", help="the reference endpoint report")
    parser.add_argument("--window", type=float, default=30.0,
                        help="endpoints whose flow slack is under this, in ps")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()
    try:
        flow = read_endpoints(arguments.flow)
        reference = read_endpoints(arguments.reference)
    except (OSError, ValueError) as error:
        print("FAIL", error)
        return 2
    common = [end for end, slack in flow.items() if slack < arguments.window and end in reference]
    if not common:
        print("FAIL no endpoint under %.1f ps is in both reports" % arguments.window)
        return 1
    gaps = sorted(reference[end] - flow[end] for end in common)
    worse = sum(1 for gap in gaps if gap < 0)
    least = min(common, key=lambda end: reference[end] - flow[end])
    def percentile(share):
        return gaps[min(len(gaps) - 1, int(share * len(gaps)))]
    print("%s endpoints %d under %.1f ps: gap least %.2f, 1%% %.2f, 5%% %.2f, mean %.2f, largest %.2f ps; "
          "reference worse at %d; worst flow %.2f, worst reference %.2f; least gap at %s" % (
              arguments.label, len(common), arguments.window, gaps[0], percentile(0.01), percentile(0.05),
              sum(gaps) / len(gaps), gaps[-1], worse, min(flow.values()), min(reference.values()), least))
    return 0


if __name__ == "__main__":
    sys.exit(main())
