#!/usr/bin/env python3
"""Copy a DEF with its first hold buffer taken out of the COMPONENTS section."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
if header is None:
    sys.exit("no COMPONENTS section in %s" % source)
end = text.index("\nEND COMPONENTS", header.end())
match = re.compile(r"^\s*- (hold\d+) [^;]*;\n", re.M).search(text, header.end(), end)
if match is None:
    sys.exit("no hold buffer in %s" % source)

# The count goes down with it, so that only the missing buffer is wrong
count = "COMPONENTS %d ;" % (int(header.group(1)) - 1)
open(target, "w").write(text[:header.start()] + count + text[header.end():match.start()] + text[match.end():])
print("took %s out" % match.group(1))
