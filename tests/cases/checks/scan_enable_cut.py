#!/usr/bin/env python3
"""Copy a netlist with the scan enable of one scan flop tied low, so that it captures D in shift."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The 500th scan flop of the file, well inside some chain. Spare flops
# (spare_*) are on no chain and are passed over.
flops = [flop for flop in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S)
         if not flop.group(1).startswith("spare_")]
if len(flops) < 500:
    sys.exit("fewer than 500 scan flops in %s" % source)
flop = flops[499]
body, count = re.subn(r"\.SE\((.*?)\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit("no SE pin on %s" % flop.group(1))
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print("scan enable of %s tied low" % flop.group(1).lstrip("\\"))
