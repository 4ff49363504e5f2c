#!/usr/bin/env python3
"""Census of the hold buffers of a flat netlist: where they sit and which clock leaves they bridge.

A hold buffer is a cell that hold repair added, named hold<N>. Each one is
followed forward through further hold buffers to the pins that its padding
serves. The buffer then counts as

- scan link: every pin served is a scan input (SI) or a scan_out port,
- flop data: every pin served is a flop's D input,
- RAM input: a pin served belongs to a RAM,
- other logic: the rest.

For the scan links the report also gives, link by link, the clock leaf
net of the driving flop and of the receiving flop, so that a link that
stays within one leaf is told from one that bridges two.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_pins  # noqa: E402
from gate_netlist import PHYSICAL, Netlist, NetlistError  # noqa: E402

HOLD = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
RAM = re.compile(r"^fakeram")


def served_pins(netlist, name):
    """Pins fed by a hold buffer, through any hold buffers after it, and
    the number of hold buffers on the way (itself included)."""
    pins = []
    buffers = set()
    pending = [name]
    while pending:
        current = pending.pop()
        if current in buffers:
            continue
        buffers.add(current)
        for net in netlist.output_nets(current):
            for inst, pin in netlist.loads.get(net, []):
                if inst not in ("PORT", "ASSIGN") and HOLD.match(inst):
                    pending.append(inst)
                else:
                    pins.append((inst, pin, net))
    return pins


def first_source(netlist, name):
    """The driver ahead of a run of hold buffers."""
    current = name
    for _ in range(256):
        cell, pins = netlist.instances[current]
        net = pins.get("A")
        source, pin = netlist.driver.get(net, (None, None))
        if source is None or source in ("PORT", "ASSIGN") or not HOLD.match(source):
            return source, pin
        current = source
    raise NetlistError("hold buffers from %s run in a loop" % name)


def classify(netlist, pins):
    kinds = set()
    for inst, pin, _ in pins:
        if inst == "PORT":
            kinds.add("scan link" if pin.startswith("scan_out[") else "other logic")
        elif inst == "ASSIGN":
            kinds.add("other logic")
        else:
            cell = netlist.cell(inst)
            if RAM.match(cell):
                kinds.add("RAM input")
            elif FLOP.match(cell) and pin == "SI":
                kinds.add("scan link")
            elif FLOP.match(cell) and pin == "D":
                kinds.add("flop data")
            else:
                kinds.add("other logic")
    for kind in ("RAM input", "other logic", "flop data"):
        if kind in kinds:
            return kind
    return "scan link"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--json", help="write the counts and the buffered scan links here")
    arguments = parser.parse_args()
    try:
        directions, _ = read_lef_pins(arguments.lef)
        netlist = Netlist(arguments.netlist, directions)
    except (OSError, NetlistError) as error:
        print("FAIL the census could not run:", error)
        return 2

    cells = [name for name, (cell, _) in netlist.instances.items() if not cell.startswith(PHYSICAL)]
    holds = [name for name in cells if HOLD.match(name)]
    kinds = Counter()
    links = defaultdict(int)
    try:
        for name in holds:
            pins = served_pins(netlist, name)
            kind = classify(netlist, pins)
            kinds[kind] += 1
            if kind == "scan link":
                source, _ = first_source(netlist, name)
                for inst, pin, _ in pins:
                    links[(source, inst)] += 1
    except NetlistError as error:
        print("FAIL the census could not run:", error)
        return 2

    def leaf(inst):
        if inst in (None, "PORT", "ASSIGN"):
            return inst or "none"
        return netlist.pin_net(inst, "CLK") or "none"

    # A run of buffers serves one link; count each buffer once per link it serves
    link_rows = []
    same_leaf = 0
    for (source, target), count in sorted(links.items(), key=lambda item: -item[1]):
        source_leaf, target_leaf = leaf(source), leaf(target)
        if source_leaf == target_leaf:
            same_leaf += 1
        link_rows.append({"from": source, "to": target, "buffers": count,
                          "from_leaf": source_leaf, "to_leaf": target_leaf})

    print("cells %d (taps and fill apart), hold buffers %d" % (len(cells), len(holds)))
    for kind in ("scan link", "flop data", "other logic", "RAM input"):
        print("  %-12s %5d" % (kind, kinds[kind]))
    print("buffered scan links %d, of them within one clock leaf %d" % (len(link_rows), same_leaf))
    for row in link_rows[:10]:
        print("  %d on %s -> %s (%s -> %s)" % (row["buffers"], row["from"], row["to"],
                                              row["from_leaf"], row["to_leaf"]))
    if arguments.json:
        Path(arguments.json).write_text(json.dumps(
            {"cells": len(cells), "hold_buffers": len(holds), "by_kind": dict(kinds),
             "scan_links": link_rows}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
