#!/usr/bin/env python3
"""Copy outline settings and DEFs onto a larger die and notch, cells left where they are."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--outline", required=True)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
parser.add_argument("--def", dest="defs", action="append", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

values = {"die_width": arguments.die[0], "die_height": arguments.die[1],
          "notch_x": arguments.notch[0], "notch_y": arguments.notch[1]}
text = Path(arguments.outline).read_text()
for name, value in values.items():
    text, count = re.subn(r"(?m)^set %s\s+\S+$" % name, "set %s %s" % (name, value), text)
    if count != 1:
        raise SystemExit("%s: no single setting %s" % (arguments.outline, name))
(out / "outline.tcl").write_text(text)

for path in arguments.defs:
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = "DIEAREA ( 0 0 ) ( %d %d ) ;" % (round(arguments.die[0] * units), round(arguments.die[1] * units))
    text, count = re.subn(r"DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", die, text)
    if count != 1:
        raise SystemExit("%s: no single rectangular DIEAREA" % path)
    (out / Path(path).name).write_text(text)
