#!/usr/bin/env python3
"""The spare names in ECO 2's sign-off configuration against the plan: moved clock pins and the held crossing bit."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def plan_names(report):
    text = Path(report).read_text()
    moved = re.search(r"^Clock pins moved.*?\n((?:  \S+ \S+ \S+\n)*)", text, re.M)
    mapping = re.search(r"^  hold\s+SDFH\S+\s+(\S+)", text, re.M)
    if moved is None or mapping is None:
        raise ValueError("%s has no moved clock pins or no flop for the held bit" % report)
    return sorted(line.split()[0] for line in moved.group(1).splitlines()), mapping.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan-report", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--config", required=True)
    arguments = parser.parse_args()
    try:
        moved, held = plan_names(arguments.plan_report)
        frozen = tomllib.loads(Path(arguments.frozen).read_text())["frozen"]
        crossings = tomllib.loads(Path(arguments.config).read_text()).get("crossing", [])
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print("eco2 frozen: FAIL, %s" % error)
        return 1
    failed = False
    if sorted(frozen.get("except", [])) != moved:
        print("eco2 frozen: FAIL, except lists %s, the plan moves %s" % (sorted(frozen.get("except", [])), moved))
        failed = True
    qualified = [entry for entry in crossings if entry.get("scheme") == "qualified"]
    if not any(held in entry.get("from", []) for entry in qualified):
        print("eco2 frozen: FAIL, no qualified crossing names %s, the held COEF_WAIT bit" % held)
        failed = True
    if failed:
        return 1
    print("eco2 frozen: except names the %d moved spare flops, and the crossing names %s" % (len(moved), held))
    return 0


if __name__ == "__main__":
    sys.exit(main())
