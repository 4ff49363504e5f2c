#!/usr/bin/env python3
"""Hold a block's new hand-off LEF to its released one: the same outline, pins and obstructions."""

import argparse
import re
import sys
from pathlib import Path


def read(path):
    """Macro size, class and origin, the OVERLAP outline, every pin and every obstruction."""
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise ValueError("%s has no macro" % path)
    body = macro.group(2)
    header = []
    for line in body.splitlines():
        words = line.split()
        if words and words[0] in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            header.append(" ".join(words))
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pins[match.group(1)] = sorted(" ".join(line.split()) for line in match.group(2).splitlines() if line.strip())
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    shapes = []
    if obstruction:
        shapes = [" ".join(line.split()) for line in obstruction.group(1).splitlines() if line.strip()]
    if not pins:
        raise ValueError("%s has no pins" % path)
    return {"header": header, "pins": pins, "obstructions": shapes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("new")
    arguments = parser.parse_args()
    try:
        old = read(arguments.released)
        new = read(arguments.new)
    except (OSError, ValueError) as error:
        print("FAIL %s" % error)
        return 1
    faults = 0
    if old["header"] != new["header"]:
        print("FAIL outline or class differs: %s against %s" % (new["header"], old["header"]))
        faults += 1
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            print("FAIL pin %s is missing" % name)
            faults += 1
        elif name not in old["pins"]:
            print("FAIL pin %s is new" % name)
            faults += 1
        elif old["pins"][name] != new["pins"][name]:
            print("FAIL pin %s differs in direction, use or shape" % name)
            faults += 1
    if old["obstructions"] != new["obstructions"]:
        print("FAIL the obstructions differ (%d lines against %d)" % (len(new["obstructions"]), len(old["obstructions"])))
        faults += 1
    if faults:
        print("handoff-lef-same: FAIL, %d differences from the released LEF" % faults)
        return 1
    print("handoff-lef-same: pass, outline, %d pins and %d obstruction lines equal the released LEF"
          % (len(new["pins"]), len(new["obstructions"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
