#!/usr/bin/env python3
"""Census of the hold buffers of a flat netlist: where they sit, what they bridge and which stage added them.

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
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
KINDS = ("scan link", "flop data", "other logic", "RAM input")
BRIDGES = ("same clock leaf", "same branch, other leaf", "different branches",
           "from a port or logic", "to a port or logic")
BIN = 10.0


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


def read_holds(path):
    """Master and placement (origin in um, orientation) of every hold buffer in a DEF."""
    scale = declared = None
    holds = {}
    count = 0
    statement = ""
    with open(path) as stream:
        for line in stream:
            if declared is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = 1.0 / int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    if scale is None:
                        raise ValueError("%s has no UNITS ahead of its COMPONENTS" % path)
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.replace(";", " ").split()
            if len(words) < 3 or words[0] != "-":
                raise ValueError("%s: cannot read the component %r" % (path, statement.strip()[:80]))
            count += 1
            name = words[1].replace("\\", "")
            if HOLD.match(name):
                place = PLACEMENT.search(statement)
                if place:
                    place = (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4))
                holds[name] = (words[2], place)
            statement = ""
        else:
            raise ValueError("%s has no complete COMPONENTS section" % path)
    if statement.strip():
        raise ValueError("%s: cannot read the component %r" % (path, statement.strip()[:80]))
    if count != declared:
        raise ValueError("%s declares %d components and lists %d" % (path, declared, count))

    # Look at the tail alone, so that a DEF cut short is caught without reading the routing
    with open(path, "rb") as stream:
        stream.seek(max(0, stream.seek(0, 2) - 200))
        if b"END DESIGN" not in stream.read():
            raise ValueError("%s does not end with END DESIGN" % path)
    return holds


def centre(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    elif orientation not in ("N", "S", "FN", "FS"):
        raise ValueError("unknown orientation %s" % orientation)
    return x + width / 2, y + height / 2


def named_value(text, what):
    name, equals, value = text.partition("=")
    if not equals or not name.strip() or not value.strip():
        raise ValueError("cannot read the %s %r (NAME=...)" % (what, text))
    return name.strip(), value.strip()


def read_box(text):
    name, value = named_value(text, "region")
    try:
        box = [float(number) for number in value.split(",")]
    except ValueError:
        box = []
    if len(box) != 4 or box[0] >= box[2] or box[1] >= box[3]:
        raise ValueError("cannot read the region %r (NAME=x0,y0,x1,y1 in um)" % text)
    return name, box


def true_driver(netlist, net):
    for _ in range(64):
        source, pin = netlist.driver.get(net, (None, None))
        if source != "ASSIGN":
            return source, pin
        net = pin
    raise NetlistError("the net %s is assigned in a loop" % net)


# The path ahead of a hold buffer and after it often runs through an inverter
# or buffer (a QN restored, an input or load buffer), so both ends look past
# plain repeaters to the cells that launch and capture.

def launch_pin(netlist, name):
    """Driver ahead of a hold buffer, past hold buffers, buffers and inverters."""
    current = name
    for _ in range(256):
        source, pin = true_driver(netlist, netlist.pin_net(current, "A"))
        if source is None:
            raise NetlistError("nothing drives the input of %s" % current)
        if source == "PORT" or not (HOLD.match(source) or netlist.is_repeater(source)):
            return source, pin
        current = source
    raise NetlistError("repeaters ahead of %s run in a loop" % name)


def capture_pins(netlist, name):
    """Pins after a hold buffer, past hold buffers, buffers and inverters."""
    pins = set()
    seen = set()
    pending = list(netlist.output_nets(name))
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.loads.get(net, []):
            if inst == "ASSIGN":
                pending.append(pin)
            elif inst == "PORT":
                pins.add((inst, pin))
            elif HOLD.match(inst) or netlist.is_repeater(inst):
                pending.extend(netlist.output_nets(inst))
            else:
                pins.add((inst, pin))
    return pins


def clock_branch(netlist, net, traced):
    """First clock gate above a clock net, or the branch of its port when no gate lies on the way."""
    if net in traced:
        return traced[net]
    start = net
    gate = None
    for _ in range(64):
        if net is None:
            raise NetlistError("the clock net %s does not trace to a port" % start)
        source, pin = netlist.driver.get(net, (None, None))
        if source == "PORT":
            traced[start] = gate or ("clk free" if net == "clk" else net)
            return traced[start]
        if source == "ASSIGN":
            net = pin
        elif source and netlist.cell(source).startswith("ICG"):
            gate = gate or source
            net = netlist.pin_net(source, "CLK")
        elif source and netlist.is_repeater(source):
            net = netlist.pin_net(source, "A")
        else:
            raise NetlistError("the clock net %s does not trace to a port (it stops at %s)" % (start, source or net))
    raise NetlistError("the clock net %s runs in a loop" % start)


def branch_of(netlist, inst, traced):
    """Clock branch and leaf net of the cell that launches or captures at a pin."""
    if inst == "PORT":
        return "port", None
    cell = netlist.cell(inst)
    if RAM.match(cell):
        clock = "clk"
    elif FLOP.match(cell) or cell.startswith("ICG"):
        clock = "CLK"
    else:
        return "logic", None
    net = netlist.pin_net(inst, clock)
    if net is None:
        raise NetlistError("%s has nothing on its %s pin" % (inst, clock))
    try:
        return clock_branch(netlist, net, traced), net
    except NetlistError as error:
        raise NetlistError("%s: %s" % (inst, error))


def bridge(source, targets):
    branch, leaf = source
    clocked = [target for target in targets if target[0] not in ("port", "logic")]
    if branch in ("port", "logic"):
        return "from a port or logic"
    if not clocked:
        return "to a port or logic"
    if any(target_branch != branch for target_branch, _ in clocked):
        return "different branches"
    if any(target_leaf != leaf for _, target_leaf in clocked):
        return "same branch, other leaf"
    return "same clock leaf"


def buffer_row(name, kind_of, places, stage_of, ends, bridged):
    row = {"name": name, "kind": kind_of[name]}
    if places:
        row["x"], row["y"] = (round(value, 3) for value in places[name])
    if stage_of:
        row["stage"] = stage_of[name]
    if ends:
        (source_branch, source_leaf), captures = ends[name]
        row.update({"source_branch": source_branch, "target_branches": sorted({branch for branch, _ in captures}),
                    "source_leaf": source_leaf, "target_leaves": sorted({leaf for _, leaf in captures if leaf}),
                    "bridge": bridged[name]})
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--json", help="write the counts and the buffered scan links here")
    parser.add_argument("--def", dest="final_def", help="final DEF, for the place of every hold buffer")
    parser.add_argument("--region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="count the hold buffers in this box, in um (with --def)")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage and the DEF it writes, in flow order")
    parser.add_argument("--branches", action="store_true",
                        help="count the clock branches and leaves that the hold buffers bridge")
    arguments = parser.parse_args()
    try:
        regions = [read_box(text) for text in arguments.region]
        stages = [named_value(text, "stage") for text in arguments.stage]
        stage_names = [stage for stage, _ in stages] + ["later"]
        if len(set(stage_names)) != len(stage_names):
            raise ValueError("stage names must differ from each other and from 'later'")
        region_names = [region for region, _ in regions] + ["elsewhere"]
        if len(set(region_names)) != len(region_names):
            raise ValueError("region names must differ from each other and from 'elsewhere'")
        if regions and not arguments.final_def:
            raise ValueError("a region needs the final DEF (--def)")
        directions, sizes = read_lef_pins(arguments.lef)
        netlist = Netlist(arguments.netlist, directions)
    except (OSError, NetlistError, ValueError) as error:
        print("FAIL the census could not run:", error)
        return 2

    cells = [name for name, (cell, _) in netlist.instances.items() if not cell.startswith(PHYSICAL)]
    holds = [name for name in cells if HOLD.match(name)]
    kinds = Counter()
    kind_of = {}
    links = defaultdict(int)
    places = {}
    stage_of = {}
    gone = set()
    ends = {}
    reach_ram = set()
    try:
        for name in holds:
            pins = served_pins(netlist, name)
            kind = classify(netlist, pins)
            kinds[kind] += 1
            kind_of[name] = kind
            if kind == "scan link":
                source, _ = first_source(netlist, name)
                for inst, pin, _ in pins:
                    links[(source, inst)] += 1

        # Places from the final DEF
        if arguments.final_def:
            placed = read_holds(arguments.final_def)
            for name in holds:
                if name not in placed:
                    raise ValueError("%s is missing from the final DEF" % name)
                master, place = placed.pop(name)
                if master != netlist.cell(name):
                    raise ValueError("%s is %s in the netlist and %s in the final DEF"
                                     % (name, netlist.cell(name), master))
                if place is None:
                    raise ValueError("%s is not placed in the final DEF" % name)
                if master not in sizes:
                    raise ValueError("no LEF size for %s" % master)
                try:
                    places[name] = centre(place, sizes[master])
                except ValueError as error:
                    raise ValueError("%s has an %s" % (name, error))
            if placed:
                raise ValueError("the final DEF holds %d hold buffers that the netlist lacks, %s among them"
                                 % (len(placed), min(placed)))

        # Stage of each buffer, the first whose DEF holds it
        if stages:
            for stage, stage_def in stages:
                for name in read_holds(stage_def):
                    if name in kind_of:
                        stage_of.setdefault(name, stage)
                    else:
                        gone.add(name)
            for name in holds:
                stage_of.setdefault(name, "later")

        # Branches at the launching and capturing ends
        if arguments.branches:
            traced = {}
            for name in holds:
                source, _ = launch_pin(netlist, name)
                launch = branch_of(netlist, source, traced)
                captured = capture_pins(netlist, name)
                captures = {branch_of(netlist, inst, traced) for inst, _ in captured}
                ends[name] = (launch, sorted(captures, key=str))
                if any(inst != "PORT" and RAM.match(netlist.cell(inst)) for inst, _ in captured):
                    reach_ram.add(name)
    except (OSError, NetlistError, ValueError) as error:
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

    by_stage = {stage: Counter() for stage in stage_names} if stages else {}
    for name, stage in stage_of.items():
        by_stage[stage][kind_of[name]] += 1

    by_region = {}
    bins = Counter()
    if places:
        by_region = {region: 0 for region, _ in regions}
        by_region["elsewhere"] = 0
        for x, y in places.values():
            inside = [region for region, box in regions if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            for region in inside or ["elsewhere"]:
                by_region[region] += 1
            bins[(int(x // BIN), int(y // BIN))] += 1
    busiest = [{"x0": column * BIN, "y0": row * BIN, "x1": (column + 1) * BIN, "y1": (row + 1) * BIN,
                "buffers": count}
               for (column, row), count in sorted(bins.items(), key=lambda item: (-item[1], item[0]))[:10]]

    bridged = {}
    pairs = Counter()
    for name, (launch, captures) in ends.items():
        bridged[name] = bridge(launch, captures)
        if bridged[name] == "different branches":
            for branch in sorted({branch for branch, _ in captures} - {launch[0], "port", "logic"}):
                pairs[(launch[0], branch)] += 1
    by_bridge = Counter(bridged.values())
    pair_rows = [{"from": source, "to": target, "buffers": count}
                 for (source, target), count in sorted(pairs.items(), key=lambda item: (-item[1], item[0]))]

    print("cells %d (taps and fill apart), hold buffers %d" % (len(cells), len(holds)))
    for kind in KINDS:
        print("  %-12s %5d" % (kind, kinds[kind]))
    print("buffered scan links %d, of them within one clock leaf %d" % (len(link_rows), same_leaf))
    for row in link_rows[:10]:
        print("  %d on %s -> %s (%s -> %s)" % (row["buffers"], row["from"], row["to"],
                                              row["from_leaf"], row["to_leaf"]))
    if by_stage:
        width = max(len(stage) for stage in by_stage)
        print("hold buffers by stage")
        print("  %-*s %5s  %s" % (width, "stage", "all", "  ".join(KINDS)))
        for stage, counts in by_stage.items():
            print("  %-*s %5d  %s" % (width, stage, sum(counts.values()), "  ".join(
                "%*d" % (len(kind), counts[kind]) for kind in KINDS)))
        print("hold buffers in the stages' DEFs but not in the netlist %d" % len(gone))
    if places:
        print("hold buffers by region (um)")
        for (region, box), count in zip(regions + [("elsewhere", None)], by_region.values()):
            where = "  x %g to %g, y %g to %g" % (box[0], box[2], box[1], box[3]) if box else ""
            print("  %-14s %5d%s" % (region, count, where))
        print("busiest bins of %g x %g um" % (BIN, BIN))
        for row in busiest:
            print("  x %5.0f to %5.0f, y %5.0f to %5.0f  %5d" % (row["x0"], row["x1"], row["y0"], row["y1"],
                                                               row["buffers"]))
    if ends:
        print("clock branches that the hold buffers bridge")
        for relation in BRIDGES:
            print("  %-24s %5d" % (relation, by_bridge[relation]))
        print("hold buffers whose path reaches a RAM pin past inverters and buffers %d" % len(reach_ram))
        print("branch pairs bridged %d, the most buffered" % len(pair_rows))
        for row in pair_rows[:10]:
            print("  %5d %s -> %s" % (row["buffers"], row["from"], row["to"]))

    if arguments.json:
        report = {"cells": len(cells), "hold_buffers": len(holds), "by_kind": dict(kinds),
                  "scan_links": link_rows}
        if by_stage:
            report["by_stage"] = {stage: {"buffers": sum(counts.values()), "by_kind": dict(counts)}
                                  for stage, counts in by_stage.items()}
            report["not_in_netlist"] = sorted(gone)
        if places:
            report["by_region"] = by_region
            report["busiest_bins"] = busiest
        if ends:
            report["by_bridge"] = dict(by_bridge)
            report["reaching_ram"] = len(reach_ram)
            report["bridges"] = pair_rows
        if by_stage or places or ends:
            report["buffers"] = [buffer_row(name, kind_of, places, stage_of, ends, bridged) for name in holds]
        Path(arguments.json).write_text(json.dumps(report, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
