#!/usr/bin/env python3
"""Copy a DEF with its first placed standard cell moved one database unit east."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
placed = re.compile(r"^(\s*- \S+ \S+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.M)
match = placed.search(text, start)
if match is None:
    sys.exit("no placed component in %s" % source)
moved = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 1) + match.group(3) + text[match.end():]
open(target, "w").write(moved)
print("moved %s one unit east" % match.group(1).split()[1])
