#!/usr/bin/env python3
"""Copy a netlist with one functional scan flop taken off its chain, optionally renamed as a spare."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_floorplan import read_lef_pins  # noqa: E402
from gate_netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--rename", metavar="NAME", help="new name of the flop, such as one that fits the spare pattern")
parser.add_argument("--flop", metavar="NAME", help="the flop to take off, in place of the first one found")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist, read_lef_pins(arguments.lef)[0])
text = Path(arguments.netlist).read_text()


def written(name):
    return name if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name) else "\\" + name + " "


def statement_of(name):
    match = re.search(r"^\s*\w+\s+%s\s*\(" % re.escape(written(name)), text, re.M)
    if match is None:
        sys.exit("instance %s not found in the text" % name)
    return match.start(), text.index(";", match.start())


# From the 500th scan flop of the file on, the first whose QN feeds the next
# flop's scan input directly, so that the chain can close over the gap
scan_flops = [name for name, (cell, _) in netlist.instances.items()
              if cell.startswith("SDF") and not name.startswith("spare_")]
if len(scan_flops) < 500:
    sys.exit("fewer than 500 scan flops in %s" % arguments.netlist)
flop = successor = None
candidates = scan_flops[499:]
if arguments.flop:
    if arguments.flop not in netlist.instances:
        sys.exit("no flop %s in %s" % (arguments.flop, arguments.netlist))
    candidates = [arguments.flop]
for name in candidates:
    scan_in, output = netlist.pin_net(name, "SI"), netlist.pin_net(name, "QN")
    if scan_in is None or output is None:
        continue
    loads = [inst for inst, pin in netlist.loads.get(output, [])
             if pin == "SI" and inst in netlist.instances and netlist.cell(inst).startswith("SDF")]
    if len(loads) == 1:
        flop, successor = name, loads[0]
        break
if flop is None:
    sys.exit("no scan flop with a direct link to the next one")

# The successor takes the flop's scan input, and the flop's own is tied low
edits = []
start, end = statement_of(successor)
body, count = re.subn(r"\.SI\((.*?)\)", lambda _: ".SI(%s)" % written(scan_in), text[start:end])
edits.append((start, end, body, count))
start, end = statement_of(flop)
body, count = re.subn(r"\.SI\((.*?)\)", ".SI(1'b0)", text[start:end])
if arguments.rename:
    body = body.replace(written(flop), written(arguments.rename), 1)
edits.append((start, end, body, count))
if any(count != 1 for *_, count in edits):
    sys.exit("no SI pin on %s or %s" % (flop, successor))
for start, end, body, _ in sorted(edits, reverse=True):
    text = text[:start] + body + text[end:]
Path(arguments.out).write_text(text)
print("%s taken off its chain%s, %s now follows the flop ahead of it"
      % (flop, " and renamed %s" % arguments.rename if arguments.rename else "", successor))
