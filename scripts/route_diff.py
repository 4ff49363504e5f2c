#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEF files, with the clock nets among them."""

import argparse
import re
import sys
from pathlib import Path


def net_wiring(path):
    """Routing of every regular net, as a sorted tuple of its segments, and its USE."""
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise ValueError("%s has no NETS section" % path)
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry[2:].split(None, 1)[0]
        use = re.search(r"\+ USE (\w+)", entry)
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", entry, maxsplit=1)
        segments = ()
        if len(routed) > 1:
            body = re.split(r"\+ (?:USE|PROPERTY|SOURCE|WEIGHT|NONDEFAULTRULE)\b", routed[1])[0]
            segments = tuple(sorted(" ".join(part.split()) for part in re.split(r"\bNEW\b", body)))
        nets[name] = (segments, use.group(1) if use else "SIGNAL")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="file of net names that the ECO changed, one a line")
    parser.add_argument("--list", help="write the names of the changed nets here")
    arguments = parser.parse_args()
    try:
        before = net_wiring(arguments.before)
        after = net_wiring(arguments.after)
    except (OSError, ValueError) as error:
        print("route diff: FAIL, %s" % error)
        return 1
    touched = set()
    if arguments.touched:
        touched = set(Path(arguments.touched).read_text().split())
    common = set(before) & set(after)
    changed = sorted(name for name in common if before[name][0] != after[name][0])
    clocks = [name for name in changed if after[name][1] == "CLOCK"]
    untouched = [name for name in changed if name not in touched]
    print("nets before %d, after %d, in both %d" % (len(before), len(after), len(common)))
    print("nets only after: %d; only before: %d" % (len(set(after) - common), len(set(before) - common)))
    print("nets in both with other wiring: %d, clock nets among them %d" % (len(changed), len(clocks)))
    if arguments.touched:
        print("of them not touched by the edit: %d, clock nets %d"
              % (len(untouched), len([name for name in untouched if after[name][1] == "CLOCK"])))
    for name in clocks:
        print("clock net rerouted: %s%s" % (name, "" if name in touched else " (not touched)"))
    if arguments.list:
        Path(arguments.list).write_text("".join(name + "\n" for name in changed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
