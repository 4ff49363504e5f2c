#!/usr/bin/env python3
"""Copy a hand-off LEF with pin coef_valid renamed to coef_vld."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if re.search(r"\n *PIN coef_vld\n", text):
    sys.exit("%s: already has a pin coef_vld" % source)
text, count = re.subn(r"(\n *(?:PIN|END) )coef_valid\n", r"\1coef_vld\n", text)
if count != 2:
    sys.exit("%s: found %d PIN and END lines of coef_valid, expected two" % (source, count))
open(target, "w").write(text)
print("coef_valid renamed to coef_vld")
