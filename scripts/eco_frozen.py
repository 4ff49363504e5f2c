#!/usr/bin/env python3
"""The [frozen] table of an ECO's sign-off configuration, with the flops that the ECO adds and the cells it removes."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan-report", required=True, help="the plan's report, with its new registers")
    parser.add_argument("--removed", required=True, help="the edit stage's list of removed cells")
    parser.add_argument("--start", required=True)
    parser.add_argument("--check", help="compare with this committed file instead of printing")
    arguments = parser.parse_args()

    flops = re.findall(r"^new register (\S+) on ", Path(arguments.plan_report).read_text(), re.M)
    removed = [line.split()[0] for line in Path(arguments.removed).read_text().splitlines() if line.strip()]
    if not flops:
        print("eco frozen: FAIL, the plan report lists no new register")
        return 1
    lines = [
        "# Written by scripts/eco_frozen.py from the plan's report and the edit",
        "# stage's list of removed cells; make eco-frozen-check compares it with",
        "# a fresh build.",
        "",
        "[frozen]",
        'start = "%s"' % arguments.start,
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "ECO 1 adds %d flops of interface version 2 to the clock trees and removes %d cells that drove only the endpoints it rebuilt"'
        % (len(flops), len(removed)),
        "except = [",
    ]
    lines += ['    "%s",' % name for name in sorted(flops) + sorted(removed)]
    lines += ["]", ""]
    text = "\n".join(lines)
    if arguments.check:
        if Path(arguments.check).read_text() != text:
            print("eco frozen: FAIL, %s differs from what the build gives" % arguments.check)
            return 1
        print("eco frozen: %s lists the %d new flops and %d removed cells of the build"
              % (arguments.check, len(flops), len(removed)))
        return 0
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
