#!/usr/bin/env python3
"""Copy a hand-off LEF with the pin of coef_valid one track taller, in place."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"(\n *PIN coef_valid\n.*?RECT +)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
if pin is None:
    sys.exit("%s: no shape of pin coef_valid" % source)
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
resized = "%s%g %g %g %g%s" % (pin.group(1), x0, y0, x1, y1 + 0.144, pin.group(6))
open(target, "w").write(text[:pin.start()] + resized + text[pin.end():])
print("coef_valid grown by 0.144 um at its upper edge")
