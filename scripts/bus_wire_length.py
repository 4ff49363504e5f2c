#!/usr/bin/env python3
"""Routed wire length of the capture RAMs' read and write buses and of the basis bus, repeaters included.

The basis bus is every net into the lanes' bus registers, which take the basis generator's terms.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    components = {}
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        raise ValueError("no COMPONENTS in %s" % path)
    for component in re.finditer(r"^\s*- (\S+) (\S+)", match.group(1), re.M):
        components[unescape(component.group(1))] = component.group(2)
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if match is None:
        raise ValueError("no NETS in %s" % path)
    nets = {}
    for entry in match.group(1).split(";"):
        head = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if head is None:
            continue
        name, body = unescape(head.group(1)), head.group(2)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])]
        length = 0
        for segment in re.findall(r"(?:ROUTED|NEW) \S+ (.*?)(?=\n|$)", body):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    length += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
        nets[name] = (connections, length / 1000.0)
    return components, nets


def bus_nets(seeds, components, nets, directions):
    """The seed nets and every net through repeaters on either side of them."""
    net_of = {}
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    found = set()
    pending = list(seeds)
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in nets[net][0]:
            if inst == "PIN":
                continue
            master = components[inst]
            if not REPEATER.match(master):
                continue
            for other_pin, direction in directions[master].items():
                if other_pin != pin and direction in ("INPUT", "OUTPUT") and (inst, other_pin) in net_of:
                    pending.append(net_of[(inst, other_pin)])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--capture", default="u_capture.*u_macro", help="capture RAM instances (regular expression)")
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        components, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print("bus wire length: FAIL, could not run:", repr(error))
        return 2
    capture = re.compile(arguments.capture)
    rams = [name for name, master in components.items() if master.startswith("fakeram") and capture.fullmatch(name)]
    if not rams:
        print("bus wire length: FAIL, no capture RAM matches %s" % arguments.capture)
        return 2
    seeds = {"read": set(), "write": set(), "basis": set()}
    for net, (connections, _) in nets.items():
        for inst, pin in connections:
            if inst in rams and pin.startswith("rd_out"):
                seeds["read"].add(net)
            elif inst in rams and pin.startswith("wd_in"):
                seeds["write"].add(net)
            if pin == "D" and re.match(r"u_lane_\d\.u_lane\.bus\[\d+\]", inst):
                seeds["basis"].add(net)
    total = sum(length for _, length in nets.values())
    print("capture RAMs: %s" % " ".join(sorted(rams)))
    for bus, start in seeds.items():
        if not start:
            print("bus wire length: FAIL, no net of the %s bus" % bus)
            return 1
        members = bus_nets(start, components, nets, directions)
        length = sum(nets[net][1] for net in members)
        print("%-6s bus %4d nets at the RAM or the lanes' registers, %5d with repeaters, %9.0f um"
              % (bus, len(start), len(members), length))
    print("all nets %d, %.0f um" % (len(nets), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
