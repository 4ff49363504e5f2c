#!/usr/bin/env python3
"""Design file of a speed grade: another design file with new clock periods, or with more bench files."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file to start from")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock port in ns")
    parser.add_argument("--bench-file", action="append", default=[], metavar="FILE",
                        help="a file compiled with the bench, such as a probe bound into it")
    arguments = parser.parse_args()
    design = json.loads(Path(arguments.design).read_text())
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in arguments.clock:
        port, _, period = setting.partition("=")
        if port not in clocks:
            print("grade design: no clock port %s in %s" % (port, arguments.design), file=sys.stderr)
            return 1
        clocks[port]["period_ns"] = float(period)
        clocks[port]["target_ns"] = float(period)
    for path in arguments.bench_file:
        if not Path(path).is_file():
            print("grade design: no bench file %s" % path, file=sys.stderr)
            return 1
        design["bench"]["files"].append(path)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
