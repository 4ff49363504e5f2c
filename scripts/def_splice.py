#!/usr/bin/env python3
"""Routing of some nets of one DEF put into another, whose nets and cells are the same."""

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"^ *- (\S+) .*?;\n", re.M | re.S)


def nets_section(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if section is None:
        raise ValueError("%s has no NETS section" % path)
    return section


def entries(body):
    return {match.group(1): match.group(0) for match in ENTRY.finditer(body)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="DEF whose other nets stay as they are")
    parser.add_argument("source", help="DEF that holds the routing to take")
    parser.add_argument("--held", required=True, help="file of the nets whose routing stays, one a line; all others are taken")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        target = Path(arguments.target).read_text()
        source = Path(arguments.source).read_text()
        target_section = nets_section(target, arguments.target)
        source_nets = entries(nets_section(source, arguments.source).group(2))
        held = set(Path(arguments.held).read_text().split())
        target_nets = entries(target_section.group(2))
    except (OSError, ValueError) as error:
        print("def splice: FAIL, %s" % error)
        return 1
    wanted = set(target_nets) - held
    if not target_nets or not wanted:
        print("def splice: FAIL, no nets to take from %s" % arguments.source)
        return 1
    missing = sorted(wanted - set(source_nets))
    if missing:
        print("def splice: FAIL, %d nets to take are not in %s, such as %s" % (len(missing), arguments.source, missing[0]))
        return 1
    taken = 0

    def replace(match):
        nonlocal taken
        if match.group(1) in wanted:
            taken += 1
            return source_nets[match.group(1)]
        return match.group(0)

    body = ENTRY.sub(replace, target_section.group(2))
    if taken != len(wanted):
        print("def splice: FAIL, %d of %d nets found in %s" % (taken, len(wanted), arguments.target))
        return 1
    spliced = target[:target_section.start(2)] + body + target[target_section.end(2):]
    Path(arguments.out).write_text(spliced)
    print("def splice: routing of %d nets taken from %s" % (taken, arguments.source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
