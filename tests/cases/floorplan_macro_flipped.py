#!/usr/bin/env python3
"""Copy a placed DEF with the wide capture RAM turned from FN (MY) to N (R0), its pins facing west."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
macro = re.compile(r"(- \S+ fakeram7_256x256 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;)")
flipped, count = macro.subn(lambda match: match.group(1) + "N" + match.group(2), text)
if count != 1:
    sys.exit("no fakeram7_256x256 placed FN in %s" % source)
open(target, "w").write(flipped)
