#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# Edge of every port, from the floorplan of the specification
PIN_EDGES = [
    (r"^(clk|rst_n|cap_.*)$", "notch_south"),
    (r"^coef_.*$", "notch_west"),
    (r"^(ring_in_.*|ring_clk|ring_rst_n)$", "west"),
    (r"^(ring_out_.*|scan_.*|test_mode)$", "south"),
]
CORNER_PINS = ("clk", "rst_n")
CORNER_REACH = 10.0
SCAN_CHAINS = {**{k: "clk" for k in range(8)}, 8: "ring_clk"}
TOP_SIGNAL_LAYER = 7
RAM_HALO = 2.0
NOTCH_GAP_MAX = 0.1
SYNCHRONIZER = re.compile(r"(^|[./])u_(rst_)?sync_[^./]*[./]")
DEF_WIRE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "ROUTED", "FIXED",
                  "COVER", "NOSHIELD", "SHAPE", "USE", "SOURCE", "WEIGHT", "PROPERTY"}
FILL_MASTERS = ("FILLER", "DECAP")
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Layout:
    pass


def unescape(name):
    return name.replace("\\", "")


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef_pins(paths):
    """Pin directions and sizes of every master in the LEF files."""
    directions = {}
    sizes = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return directions, sizes


def read_lef_vias(paths):
    """Metal layers of every fixed via in the LEF files."""
    vias = {}
    for path in paths:
        via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER" and re.match(r"^M\d+$", words[1]):
                vias[via].add(words[1])
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return vias


def section(text, name):
    match = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    layout = Layout()
    layout.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / layout.dbu
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError("no rectangular DIEAREA")
    layout.die = [int(value) * scale for value in die.groups()]

    layout.rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout.rows.append((x * scale, y * scale, (x + count * step) * scale, y * scale + 0.27))

    layout.components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4))
        layout.components[unescape(name)] = (master, location)

    layout.pins = {}
    layout.supply_pin_layers = {}
    layout.outputs = set()
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        name, _, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            layout.supply_pin_layers[unescape(name)] = set(re.findall(r"\+ LAYER (\S+)", rest))
            continue
        if "+ DIRECTION OUTPUT" in rest:
            layout.outputs.add(unescape(name))
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not layer or not place:
            layout.pins[unescape(name)] = None
            continue
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(2)), int(place.group(3))
        if place.group(4) != "N":
            raise ValueError("pin %s has orientation %s" % (name, place.group(4)))
        layout.pins[unescape(name)] = (layer.group(1), (px + x0) * scale, (py + y0) * scale,
                                       (px + x1) * scale, (py + y1) * scale)

    layout.placement_blockages = []
    layout.routing_blockages = defaultdict(list)
    for line in section(text, "BLOCKAGES").splitlines():
        match = re.search(r"- (LAYER (\S+)|PLACEMENT).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        box = [int(value) * scale for value in match.groups()[2:]]
        if match.group(2):
            layout.routing_blockages[match.group(2)].append(box)
        elif "+ SOFT" not in line and "+ PARTIAL" not in line:
            layout.placement_blockages.append(box)

    # Metal layers of the vias that the DEF itself defines
    layout.vias = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        name, rest = match.groups()
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", rest)
        metals = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (M\d+)", rest))
        if not metals:
            raise ValueError("cannot read the layers of via %s" % name)
        layout.vias[name] = metals

    layout.nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        body = rest.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
        wires = re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+)", rest)
        # A via follows a point of the wire, so a word after ")" that is
        # no DEF keyword names one
        vias = [word for word in re.findall(r"\)\s+([A-Za-z_][\w$]*)", rest) if word not in DEF_WIRE_WORDS]
        layout.nets[unescape(name)] = (connections, wires + vias)

    layout.supply_wires = []
    for match in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)",
                             section(text, "SPECIALNETS")):
        layer, width, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        half = int(width) / 2
        layout.supply_wires.append((layer, (min(x0, x1) - half) * scale, (min(y0, y1) - half) * scale,
                                    (max(x0, x1) + half) * scale, (max(y0, y1) + half) * scale))
    return layout


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


class Checker:
    def __init__(self):
        self.failures = 0
        self.utilization = None

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print("FAIL", message)
        return condition

    def report(self, message):
        print("     ", message)


def l_shape(outline):
    die_width = float(outline["die_width"])
    die_height = float(outline["die_height"])
    notch_x = float(outline["notch_x"])
    notch_y = float(outline["notch_y"])
    margin = float(outline["core_margin"])
    core = (margin, margin, die_width - margin, die_height - margin)
    cut = (notch_x - margin, notch_y - margin, die_width - margin, die_height - margin)
    notch = (notch_x, notch_y, die_width, die_height)
    return core, cut, notch, area(core) - area(cut)


def utilization(layout, sizes, l_area):
    used = 0.0
    for master, _ in layout.components.values():
        if master.startswith(FILL_MASTERS):
            continue
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        width, height = sizes[master]
        used += width * height
    return used / l_area


def check_outline(check, layout, outline, sizes, start_layout):
    core, cut, notch, l_area = l_shape(outline)
    die = (0.0, 0.0, float(outline["die_width"]), float(outline["die_height"]))
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(layout.die, die)),
                 "die %s is not the outline %s" % (layout.die, die))

    target = float(outline["utilization_target"])
    tolerance = float(outline["utilization_tolerance"])
    start = utilization(start_layout, sizes, l_area)
    check.report("L-shaped core %.0f um2, utilization at the start %.1f%%" % (l_area, 100 * start))
    check.expect(abs(start - target) <= tolerance,
                 "starting utilization %.1f%% over the L is outside %.0f +- %.0f%%"
                 % (100 * start, 100 * target, 100 * tolerance))
    placed = utilization(layout, sizes, l_area)
    check.report("utilization placed %.1f%%" % (100 * placed))
    check.utilization = placed
    check.expect(placed <= float(outline["utilization_placed_max"]),
                 "placed utilization %.1f%% over the L is above %.0f%%"
                 % (100 * placed, 100 * float(outline["utilization_placed_max"])))

    # Nothing of the block in the notch
    check.expect(any(covers(box, notch, 1e-6) for box in layout.placement_blockages),
                 "no hard placement blockage covers the notch")
    shrunk = (notch[0] + NOTCH_GAP_MAX, notch[1] + NOTCH_GAP_MAX, notch[2], notch[3])
    for level in range(1, 10):
        layer = "M%d" % level
        check.expect(any(covers(box, shrunk) for box in layout.routing_blockages.get(layer, [])),
                     "no routing blockage on %s covers the notch" % layer)
    rows_in = [row for row in layout.rows if overlap(row, cut)]
    check.expect(not rows_in, "%d rows reach into the notch or its pin band" % len(rows_in))
    straps_in = [wire for wire in layout.supply_wires if overlap(wire[1:], notch)]
    check.expect(not straps_in, "%d supply wires lie over the notch" % len(straps_in))
    cells_in = [name for name, (master, location) in layout.components.items()
                if location and overlap((location[0], location[1], location[0] + 1e-3, location[1] + 1e-3), notch)]
    check.expect(not cells_in, "%d instances stand in the notch" % len(cells_in))
    unplaced = [name for name, (_, location) in layout.components.items() if location is None]
    check.expect(not unplaced, "%d instances are unplaced" % len(unplaced))


def check_pins(check, layout, outline):
    die_width = float(outline["die_width"])
    notch_x = float(outline["notch_x"])
    notch_y = float(outline["notch_y"])
    die_height = float(outline["die_height"])
    tolerance = 0.001
    for name, shape in sorted(layout.pins.items()):
        if not check.expect(shape is not None, "pin %s is not placed" % name):
            continue
        layer, x0, y0, x1, y1 = shape
        port = name.split("[")[0]
        edge = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, port)), None)
        if edge is None:
            check.expect(False, "pin %s has no planned edge" % name)
            continue
        check.expect(x0 >= -tolerance and y0 >= -tolerance and x1 <= die_width + tolerance
                     and y1 <= die_height + tolerance, "pin %s is not inside the die" % name)
        check.expect(int(layer[1:]) <= TOP_SIGNAL_LAYER, "pin %s is on %s" % (name, layer))
        if edge == "notch_south":
            placed = abs(y1 - notch_y) < tolerance and notch_x < x0 and x1 < die_width
        elif edge == "notch_west":
            placed = abs(x1 - notch_x) < tolerance and notch_y < y0 and y1 < die_height
        elif edge == "west":
            placed = abs(x0) < tolerance
        else:
            placed = abs(y0) < tolerance
        check.expect(placed, "pin %s at (%.3f %.3f) is not on the %s edge" % (name, x0, y0, edge))
        if name in CORNER_PINS:
            check.expect(x0 - notch_x <= CORNER_REACH,
                         "pin %s is %.1f um from the inner corner" % (name, x0 - notch_x))
    for name in ("VDD", "VSS"):
        layers = layout.supply_pin_layers.get(name)
        check.expect(layers == {"M9"}, "supply pin %s is on %s, not M9 alone" % (name, layers))


def check_macros(check, layout, outline, sizes):
    notch_x = float(outline["notch_x"])
    notch_y = float(outline["notch_y"])
    die_height = float(outline["die_height"])
    margin = float(outline["core_margin"])
    macros = defaultdict(list)
    boxes = []
    for name, (master, location) in sorted(layout.components.items()):
        if master.startswith("fakeram"):
            width, height = sizes[master]
            orient = ORIENT.get(location[2], location[2]) if location else None
            box = (location[0], location[1], location[0] + width, location[1] + height)
            macros[master].append((name, orient, box))
            boxes.append(box)
            # Pins of the RAMs are on M4 at a 0.048 um pitch from the origin
            check.expect(round(location[1] * 1000) % 48 == 0,
                         "macro %s at y %.3f is off the M4 track pitch" % (name, location[1]))

    capture_master = outline.get("capture_master", "fakeram_256x64")
    capture = macros.get(capture_master, [])
    if capture_master != "fakeram_256x64":
        check_wide_capture(check, capture, outline)
    elif check.expect(len(capture) == 4, "%d capture RAMs, not four" % len(capture)):
        pairs = [capture[0:2], capture[2:4]]
        east = [pair for pair in pairs if pair[0][2][0] > notch_x]
        west = [pair for pair in pairs if pair[1][2][2] < notch_x]
        check.expect(len(east) == 1 and len(west) == 1,
                     "capture pairs are not one east and one west of x = %.1f" % notch_x)
        for pair in pairs:
            left, right = sorted(pair, key=lambda macro: macro[2][0])
            check.expect(left[1] == "MY" and right[1] == "R0",
                         "capture pair %s %s is %s %s, not MY R0" % (left[0], right[0], left[1], right[1]))
            channel = right[2][0] - left[2][2]
            check.expect(abs(channel - float(outline["channel_width"])) < 0.5,
                         "capture pair %s %s has a %.2f um channel" % (left[0], right[0], channel))
            for name, _, box in pair:
                check.expect(box[1] <= margin + 0.1, "capture RAM %s is not on the south edge" % name)

    workspace = macros.get("fakeram_256x128", [])
    if check.expect(len(workspace) == 1, "%d workspace RAMs, not one" % len(workspace)):
        name, orient, box = workspace[0]
        check.expect(orient == "MY", "workspace RAM %s is %s, not MY" % (name, orient))
        check.expect(box[0] <= margin + 0.1 and box[1] < die_height / 2 < box[3],
                     "workspace RAM %s is not on the west edge across the middle" % name)
        if capture_master != "fakeram_256x64" and len(capture) == 1:
            channel = capture[0][2][0] - box[2]
            check.expect(channel >= float(outline["channel_width"]) - 0.01,
                         "channel between workspace RAM %s and capture RAM %s is %.2f um, under %s"
                         % (name, capture[0][0], channel, outline["channel_width"]))

    coefficient = macros.get("fakeram7_128x64", [])
    if check.expect(len(coefficient) == 1, "%d coefficient RAMs, not one" % len(coefficient)):
        name, orient, box = coefficient[0]
        check.expect(orient == "MY", "coefficient RAM %s is %s, not MY" % (name, orient))
        check.expect(box[2] < notch_x and box[1] > notch_y,
                     "coefficient RAM %s is not in the northwest quarter" % name)

    # Halos: no row and no standard cell within the keep-out of a RAM
    for box in boxes:
        halo = (box[0] - RAM_HALO + 0.01, box[1] - RAM_HALO + 0.01, box[2] + RAM_HALO - 0.01, box[3] + RAM_HALO - 0.01)
        rows = [row for row in layout.rows if overlap(row, halo)]
        check.expect(not rows, "%d rows inside the keep-out of the RAM at (%.2f %.2f)" % (len(rows), box[0], box[1]))
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            check.expect(not overlap(boxes[first], boxes[second]), "RAMs overlap at %s" % (boxes[first],))


def check_wide_capture(check, capture, outline):
    """One capture RAM on the south edge, pins east, its pin edge the outline's gap west of the notch line."""
    notch_x = float(outline["notch_x"])
    margin = float(outline["core_margin"])
    gap = float(outline["capture_pin_gap"])
    if not check.expect(len(capture) == 1, "%d capture RAMs %s, not one" % (len(capture), outline["capture_master"])):
        return
    name, orient, box = capture[0]
    # The kit's RAMs have their pins on the west edge, so MY turns them east
    check.expect(orient == "MY", "capture RAM %s is %s, not MY with its pins east" % (name, orient))
    check.expect(box[1] <= margin + 0.1, "capture RAM %s is not on the south edge" % name)
    check.expect(abs((notch_x - box[2]) - gap) < 0.1,
                 "capture RAM %s has its pin edge %.2f um west of the notch line, not %.1f" % (name, notch_x - box[2], gap))
    rows_east = notch_x - margin - (box[2] + RAM_HALO)
    check.expect(rows_east >= 10.0,
                 "capture RAM %s leaves %.2f um of rows east of its pins below the notch line's corner" % (name, rows_east))
    check.report("capture RAM %s %s, pin edge at x %.2f um, %.2f um of rows east of its keep-out"
                 % (name, orient, box[2], rows_east))


class Netlist:
    def __init__(self, layout, directions):
        self.masters = {name: master for name, (master, _) in layout.components.items()}
        self.output_ports = layout.outputs
        self.directions = directions
        self.net_of = {}
        self.ports_of = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = defaultdict(list)
        for net, (connections, _) in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports_of[net].append(pin)
                    continue
                self.net_of[(inst, pin)] = net
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        master = self.masters.get(inst)
        if master is None:
            raise ValueError("net names unknown instance %s" % inst)
        return self.directions.get(master, {}).get(pin, "INPUT")

    def is_repeater(self, inst):
        return re.match(r"^(BUF|INV|HB)", self.masters[inst]) is not None

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if self.ports_of.get(net):
                return self.ports_of[net][0]
            source = self.driver.get(net)
            if source is None:
                return None
            master = self.masters[source[0]]
            if master.startswith("ICG"):
                net = self.net_of.get((source[0], "CLK"))
            elif self.is_repeater(source[0]):
                net = self.net_of.get((source[0], "A"))
            else:
                return None
        return None

    def scan_successors(self, net):
        """Scan inputs and scan ports fed by a net, through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found += [("PIN", port) for port in self.ports_of.get(current, [])
                      if port in self.output_ports and port.startswith("scan_out")]
            for inst, pin in self.loads.get(current, []):
                if pin == "SI":
                    found.append((inst, pin))
                elif self.is_repeater(inst):
                    pending += self.outputs.get(inst, [])
        return found

    def source_flop(self, net):
        """Flop behind a net, through buffers and inverters."""
        for _ in range(16):
            source = self.driver.get(net)
            if source is None:
                return None
            if self.is_repeater(source[0]):
                net = self.net_of.get((source[0], "A"))
            else:
                return source[0]
        return None


def synchronizer_group(name):
    match = SYNCHRONIZER.search(name)
    return name[:match.end()] if match else None


def idle_spare(netlist, name):
    """A spare flop is idle while D, SI and SE come from tie cells and QN drives nothing."""
    for pin in ("D", "SI", "SE"):
        source = netlist.driver.get(netlist.net_of.get((name, pin)))
        if source is None or not re.match(r"^TIE(LO|HI)", netlist.masters[source[0]]):
            return False
    output = netlist.net_of.get((name, "QN"))
    return output is None or not netlist.loads.get(output)


def check_scan(check, layout, directions, spread_pct, spare_pattern=None):
    netlist = Netlist(layout, directions)

    scan_flops = {name for name, master in netlist.masters.items() if master.startswith("SDFH")}
    flops = {name for name, master in netlist.masters.items() if re.match(r"^(DFF|SDF|DHL|DLL)", master)}
    synchronizers = {name for name in flops if synchronizer_group(name)}
    plain = flops - scan_flops - synchronizers
    check.expect(not plain, "%d flops are neither scan flops nor synchronizers, such as %s"
                 % (len(plain), sorted(plain)[:3]))
    scanned_syncs = scan_flops & synchronizers
    check.expect(not scanned_syncs, "%d synchronizer flops were made scan flops" % len(scanned_syncs))

    first_stages = set()
    for name in synchronizers:
        feeder = netlist.source_flop(netlist.net_of.get((name, "D")))
        if feeder is None or synchronizer_group(feeder) != synchronizer_group(name):
            first_stages.add(name)

    chained = set()
    lengths = {}
    for chain, clock in sorted(SCAN_CHAINS.items()):
        net = next((net for net, ports in netlist.ports_of.items() if "scan_in[%d]" % chain in ports), None)
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            successors = netlist.scan_successors(net)
            if not check.expect(len(successors) == 1, "chain %d branches or stops after %d flops (%s)"
                                % (chain, len(members), successors[:3])):
                break
            inst, pin = successors[0]
            if inst == "PIN":
                end = pin
                break
            members.append(inst)
            outputs = netlist.outputs.get(inst, [])
            net = outputs[0] if outputs else None
        lengths[chain] = len(members)
        check.expect(end == "scan_out[%d]" % chain, "chain %d ends at %s, not scan_out[%d]" % (chain, end, chain))
        wrong = [name for name in members if netlist.clock_root(name) != clock]
        check.expect(not wrong, "chain %d has %d flops not clocked from %s, such as %s"
                     % (chain, len(wrong), clock, wrong[:2]))
        if members:
            check.expect(members[-1] not in first_stages,
                         "chain %d ends on the synchronizer first stage %s" % (chain, members[-1]))
        check.expect(not set(members) & synchronizers, "chain %d holds synchronizer flops" % chain)
        chained |= set(members)
        check.report("chain %d on %s: %d flops" % (chain, clock, len(members)))

    missing = scan_flops - chained
    if spare_pattern is not None:
        spares = {name for name in missing if fnmatch.fnmatchcase(name, spare_pattern) and idle_spare(netlist, name)}
        missing -= spares
        check.report("left out: %d spare flops %s, idle and on no chain" % (len(spares), spare_pattern))
    check.expect(not missing, "%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    core_lengths = [lengths[chain] for chain, clock in SCAN_CHAINS.items() if clock == "clk"]
    check.expect(max(core_lengths) - min(core_lengths) <= 1 + max(core_lengths) * spread_pct // 100,
                 "clk chains are unbalanced: %s" % core_lengths)


def check_layers(check, layout, outline, lef_vias, routed_layout=False):
    for key in ("signal_layers", "clock_layers"):
        match = re.match(r"^M(\d+)-M(\d+)$", outline.get(key, ""))
        if check.expect(match is not None, "flow setting %s is missing or unread" % key):
            check.expect(int(match.group(2)) <= TOP_SIGNAL_LAYER,
                         "flow setting %s reaches M%s" % (key, match.group(2)))
    high = []
    bare = []
    routed = 0
    for net, (connections, shapes) in layout.nets.items():
        if not shapes and len(connections) > 1:
            bare.append(net)
        metals = set()
        for shape in shapes:
            if re.match(r"^M\d+$", shape):
                metals.add(shape)
            elif shape in layout.vias:
                metals |= layout.vias[shape]
            elif shape in lef_vias:
                metals |= lef_vias[shape]
            else:
                raise ValueError("net %s uses via %s, which neither the DEF nor the LEF defines" % (net, shape))
        routed += bool(metals)
        if any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in metals):
            high.append(net)
    check.report("%d of %d signal nets carry wires" % (routed, len(layout.nets)))
    if routed_layout:
        check.expect(not bare, "%d nets of two pins or more carry no wire, such as %s" % (len(bare), bare[:3]))
    check.expect(not high, "%d signal nets are routed above M%d, such as %s"
                 % (len(high), TOP_SIGNAL_LAYER, high[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--outline", required=True, help="the flow's outline settings")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--routed", action="store_true", help="every net of two pins or more must carry wires")
    parser.add_argument("--verdict", default="floorplan check", help="name on the last line")
    parser.add_argument("--chain-spread-pct", type=int, default=2,
                        help="longest clk chain less the shortest, at most one flop and this share of the longest")
    parser.add_argument("--spares", metavar="PATTERN",
                        help="name pattern (glob) of spare flops, which may stay off the chains while idle")
    arguments = parser.parse_args()

    check = Checker()
    try:
        outline = read_outline(arguments.outline)
        directions, sizes = read_lef_pins(arguments.lef)
        lef_vias = read_lef_vias(arguments.lef)
        layout = read_def(arguments.placed)
        start = read_def(arguments.start_def)
        print("outline and keep-outs")
        check_outline(check, layout, outline, sizes, start)
        print("pins")
        check_pins(check, layout, outline)
        print("macros")
        check_macros(check, layout, outline, sizes)
        print("scan chains")
        check_scan(check, layout, directions, arguments.chain_spread_pct, arguments.spares)
        print("routing layers")
        check_layers(check, layout, outline, lef_vias, arguments.routed)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print("FAIL the check could not run:", repr(error))
        print("%s: FAIL, could not run" % arguments.verdict)
        return 2

    figure = "utilization %.1f%% over the L" % (100 * check.utilization)
    if check.failures:
        print("%s: FAIL, %d faults, %s" % (arguments.verdict, check.failures, figure))
        return 1
    print("%s: pass, %s" % (arguments.verdict, figure))
    return 0


if __name__ == "__main__":
    sys.exit(main())
