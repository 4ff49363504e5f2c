#!/usr/bin/env python3
"""Metal-only ECO plan: the mapped ECO logic put onto a released block's spare cells, with its nets and the chains.

Written for ECO 2 on release 1.2 and used again for ECO 3 on release 3.2
(--name eco3), whose new nets take the ECO's name as their prefix.
"""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_pins  # noqa: E402
from eco_plan import MASK, WIDTH, Logic, PlanError, read_functions, register_name, tcl_word  # noqa: E402
from gate_netlist import Netlist, NetlistError  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9]+_\d+)$")
SPARE_TIE = "spare_%s_%s_tie_low"
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
HIGH_LAYERS = re.compile(r"^(M[6-9]|V[5-8])$")
CLOCK_LEAF = "clknet_leaf_%d_%s"
# A new cell's connections may reach this far (um, Manhattan) before the
# plan gives up on it; the record lists the distances it keeps.
REACH = 150.0
# Prefix of the new nets, which --name sets
NET_PREFIX = ["eco2"]
# Registers held at a value in one half of the patterns (bindings file:
# focus REGISTER VALUE), the same half for all, so that a change that only
# a rare state of several registers shows is seen by the simulation. The
# other half stays random. With no focus every pattern is random.
FOCUS = {}
# Mapped cells that take their spares first, in this order (bindings file:
# priority CELL ...), such as the last gates before the registers on late
# paths. The others follow, the scarcest master first.
PRIORITY = []
# Released input pins that leave their net for an output of the mapped
# logic (bindings file: move PORT INSTANCE/PIN ...), such as the loads of a
# slow net that a spare buffer takes over. The simulation of the patched
# layout shows that each still sees the same function.
MOVES = []
# Spare flops that an earlier ECO put in use, each with the register that
# it holds (bindings file: held SPARE REGISTER), so that the simulation of
# the patched layout compares them with the patched netlist's registers.
HELD = {}
# Released nets that gain a branch but are routed whole (bindings file:
# whole NET ...), where the router moves a released wire to reach the
# branch. Their wires stay below M6.
WHOLE = []


def focused(key, value):
    parts = key.split(":")
    if not FOCUS or parts[0] != "reg" or parts[1] not in FOCUS or parts[2] not in ("Q", "QN"):
        return value
    import random
    half = random.Random("focus").getrandbits(WIDTH)
    held = FOCUS[parts[1]] ^ (parts[2] == "QN")
    return (value & ~half & MASK) | (half if held else 0)


class SpareLogic(Logic):
    """Random simulation in which tie cells are leaves of fixed value, so that tied spares evaluate."""

    def leaf_key(self, net):
        driver, _ = self.netlist.driver.get(net, (None, None))
        if driver not in (None, "PORT", "ASSIGN") and self.kind(driver) == "tie":
            return "tie:" + self.netlist.cell(driver)
        return super().leaf_key(net)

    def leaf_value(self, key):
        if key.startswith("tie:"):
            return MASK if key.startswith("tie:TIEHI") else 0
        return focused(key, super().leaf_value(key))


def leaf(key):
    import random
    return focused(key, random.Random(key).getrandbits(WIDTH))


# Binding file

def read_bindings(path):
    roles, flops, endpoints, delays = {}, [], [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "flop":
            if len(words) != 5:
                raise PlanError("%s:%d: flop NAME REGISTER CLOCK NEIGHBOUR" % (path, number))
            flops.append(dict(zip(("name", "register", "clock", "near"), words[1:])))
        elif words[0] == "delay":
            if len(words) != 3 or not words[2].isdigit():
                raise PlanError("%s:%d: delay INPUT BUFFERS" % (path, number))
            delays.append((words[1], int(words[2])))
        elif words[0] == "move":
            if len(words) < 3 or any("/" not in word for word in words[2:]):
                raise PlanError("%s:%d: move PORT INSTANCE/PIN ..." % (path, number))
            MOVES.extend((words[1],) + tuple(word.rsplit("/", 1)) for word in words[2:])
        elif words[0] == "priority":
            if len(words) < 2:
                raise PlanError("%s:%d: priority CELL ..." % (path, number))
            PRIORITY.extend(words[1:])
        elif words[0] == "focus":
            if len(words) != 3 or words[2] not in ("0", "1"):
                raise PlanError("%s:%d: focus REGISTER 0|1" % (path, number))
            FOCUS[words[1]] = int(words[2])
        elif words[0] == "held":
            if len(words) != 3 or not SPARE.match(words[1]):
                raise PlanError("%s:%d: held SPARE REGISTER" % (path, number))
            HELD[words[1]] = words[2]
        elif words[0] == "whole":
            if len(words) < 2:
                raise PlanError("%s:%d: whole NET ..." % (path, number))
            WHOLE.extend(words[1:])
        elif words[0] == "endpoint":
            if len(words) != 3:
                raise PlanError("%s:%d: endpoint PORT REGISTER" % (path, number))
            endpoints.append((words[1], words[2]))
        else:
            roles[words[0]] = line[len(words[0]):].strip()
    return roles, flops, endpoints, delays


def evaluate(expression, registers, ports):
    def register(name):
        key = "reg:%s:QN" % name
        if name not in registers:
            raise PlanError("no register %s in the layout" % name)
        return ~leaf(key) & MASK

    def port(name):
        if name not in ports:
            raise PlanError("no input port %s" % name)
        return leaf("port:" + name)

    def mux(select, one, zero):
        return (select & one) | (~select & zero & MASK)

    text = re.sub(r"\b(q|port)\(([^()]+)\)", lambda m: '%s("%s")' % ({"q": "R", "port": "P"}[m.group(1)], m.group(2)),
                  expression)
    if not re.fullmatch(r'[\sA-Za-z_()~&|,"\[\].0-9]*', text):
        raise PlanError("cannot read the binding %r" % expression)
    return eval(text, {"__builtins__": {}}, {"R": register, "P": port, "mux": mux}) & MASK


def expression_support(expression):
    keys = set()
    for kind, name in re.findall(r"\b(q|port)\(([^()]+)\)", expression):
        keys.add("reg:%s:QN" % name if kind == "q" else "port:" + name)
    if len(keys) > 12:
        raise PlanError("the binding %r reads %d registers and ports, too many to cover" % (expression, len(keys)))
    return frozenset(keys)


# Placement

def read_def_places(path, sizes):
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not (components and pins and units):
        raise PlanError("%s lacks COMPONENTS, PINS or UNITS" % path)
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
        name = match.group(1).replace("\\", "")
        width, height = sizes.get(match.group(2), (0.0, 0.0))
        places[name] = (int(match.group(3)) / scale + width / 2, int(match.group(4)) / scale + height / 2)
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins.group(1), re.M | re.S):
        ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places, ports


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Plan:
    def __init__(self, arguments):
        directions, sizes = read_lef_pins(arguments.lef)
        functions = read_functions(arguments.liberty)
        macros = set(arguments.macro)
        # The bindings come first, since their focus sets the patterns
        self.roles, self.flop_specs, self.endpoint_specs, self.delays = read_bindings(arguments.bindings)
        self.layout_netlist = Netlist(arguments.layout, directions)
        self.layout = SpareLogic(self.layout_netlist, functions, macros)
        self.released = SpareLogic(Netlist(arguments.released, directions), functions, macros)
        self.resynthesized = SpareLogic(Netlist(arguments.resynthesized, directions), functions, macros)
        self.mapped = Netlist(arguments.mapped, directions)
        self.functions = functions
        self.macros = macros
        self.add_delays()
        self.places, self.port_places = read_def_places(arguments.def_file, sizes)
        access = json.loads(Path(arguments.access).read_text())
        self.pin_cover = {key: {"nets": sorted({item if isinstance(item, str) else item["net"] for item in entry["foreign"]})}
                          for key, entry in access["pins"].items()}
        self.net_layers = {net: set(entry["metal"]) | set(entry["cut"]) for net, entry in access["nets"].items()}
        self.registers = {}
        for instance, (cell, _) in self.layout_netlist.instances.items():
            if re.match(r"^(DFF|SDF)", cell) and not SPARE.match(instance):
                self.registers[register_name(instance)] = instance
        self.report = []

    def add_delays(self):
        """Spare buffers in series between a bound input and its loads, for hold."""
        for role, count in self.delays:
            loads = [(instance, pin) for instance, (_, pins) in self.mapped.instances.items()
                     for pin, net in pins.items() if net == role]
            if not loads:
                raise PlanError("delay on %s, which no mapped cell reads" % role)
            source = role
            for number in range(1, count + 1):
                output = "%s_delayed_%d" % (role, number)
                self.mapped.instances["delay_%s_%d" % (role, number)] = ("BUFx2_ASAP7_75t_R", {"A": source, "Y": output})
                source = output
            for instance, pin in loads:
                self.mapped.instances[instance][1][pin] = source

    def high(self, net):
        """A net with wires or vias on M6 and up, which the ECO may neither free nor change."""
        if net not in self.net_layers:
            raise PlanError("net %s is not in the wiring report" % net)
        return any(HIGH_LAYERS.match(layer) for layer in self.net_layers[net])

    # Endpoints whose function differs between the two synthesized netlists

    def changed_endpoints(self):
        old = self.released.endpoints()
        new = self.resynthesized.endpoints()
        changed = []
        for key, (_, _, net) in sorted(new.items()):
            if key not in old:
                changed.append((key, "new"))
            elif self.resynthesized.value(net) != self.released.value(old[key][2]):
                changed.append((key, "differs"))
        gone = sorted(set(old) - set(new))
        if gone:
            raise PlanError("endpoints of the release missing from the patched netlist, such as %s" % gone[0])
        declared = {"reg:%s:D" % flop["register"] for flop in self.flop_specs}
        declared |= {"reg:%s:D" % register for _, register in self.endpoint_specs}
        found = {key for key, _ in changed}
        if found != declared:
            raise PlanError("the patched netlist changes %s, the ECO logic covers %s"
                            % (sorted(found - declared) or "no more", sorted(declared - found) or "no less"))
        self.changed = changed

    # Released nets for the logic's inputs

    def bind(self):
        ports = {name for name, kind in self.layout_netlist.ports.items() if kind == "input"}
        by_value = defaultdict(list)
        for net, value in self.layout.values.items():
            driver, _ = self.layout_netlist.driver.get(net, (None, None))
            if driver in (None, "ASSIGN") or (driver != "PORT" and SPARE.match(driver)):
                continue
            if net.startswith("clknet") or "_clk" in net:
                continue
            by_value[value].append(net)
        self.bound = {}
        self.skipped_high = {}
        self.supports = {}
        for role, expression in self.roles.items():
            found = re.fullmatch(r"d\(([^()]+)\)", expression)
            if found:
                instance = self.registers.get(found.group(1))
                if instance is None:
                    raise PlanError("no register %s in the layout" % found.group(1))
                net = self.layout_netlist.instances[instance][1]["D"]
                if self.high(net):
                    raise PlanError("the data net %s of %s has wires above M5" % (net, instance))
                self.bound[role] = [net]
                continue
            value = evaluate(expression, self.registers, ports)
            support = expression_support(expression)
            # A net of equal values can still hold a rare extra term, such
            # as a register's load condition beside its reset, that no
            # random pattern turns on. Its cone must therefore read exactly
            # the registers and ports of the role, few enough that the
            # patterns cover every combination of them.
            nets = sorted(net for net in by_value.get(value, []) if self.support(net) == support)
            if not nets:
                raise PlanError("no released net carries %s (%s) with exactly its support" % (role, expression))
            low = [net for net in nets if not self.high(net)]
            if not low:
                raise PlanError("every released net that carries %s has wires above M5: %s" % (role, " ".join(nets)))
            self.skipped_high[role] = len(nets) - len(low)
            self.bound[role] = low

    def support(self, net):
        """Registers and ports in the cone of a released net, as leaf keys."""
        if net in self.supports:
            return self.supports[net]
        found = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            key = self.layout.leaf_of.get(current)
            if key is not None:
                if not key.startswith("tie:"):
                    found.add(key)
                continue
            driver, _ = self.layout_netlist.driver.get(current, (None, None))
            if driver in (None, "PORT"):
                continue
            if driver == "ASSIGN":
                pending.append(self.layout_netlist.driver[current][1])
                continue
            for pin, source in self.layout_netlist.instances[driver][1].items():
                if self.layout_netlist.driver.get(source) != (driver, pin):
                    pending.append(source)
        self.supports[net] = frozenset(found)
        return self.supports[net]

    def net_points(self, net):
        points = []
        driver, pin = self.layout_netlist.driver.get(net, (None, None))
        ends = list(self.layout_netlist.loads.get(net, []))
        if driver is not None:
            ends.append((driver, pin))
        for instance, pin in ends:
            if instance == "PORT":
                if pin in self.port_places:
                    points.append(self.port_places[pin])
            elif instance in self.places:
                points.append(self.places[instance])
        return points

    # Spares

    def free_spares(self):
        """Spares whose pins, the clock pin aside, are all on their group's tie net.

        A spare that an earlier ECO connected is in use and is left out.
        """
        spares = defaultdict(list)
        for instance, (cell, pins) in self.layout_netlist.instances.items():
            found = SPARE.match(instance)
            if found and not found.group(3).startswith("tielo"):
                tie = SPARE_TIE % (found.group(1), found.group(2))
                if all(net == tie for pin, net in pins.items() if pin != "CLK" and net is not None):
                    spares[cell].append(instance)
        return spares

    def rejected(self, spare):
        """Why a spare may not be used: a net that its use would free or trim has wires above M5.

        Nets whose M1 or M2 covers the spare's pins are freed and routed
        whole. The group's tie net runs its M2 over the pins that it ties,
        so it is always among them.
        """
        row, column = SPARE.match(spare).group(1), SPARE.match(spare).group(2)
        freed = {SPARE_TIE % (row, column)}
        for key, entry in self.pin_cover.items():
            instance = key.rsplit("/", 1)[0]
            if instance == spare:
                freed.update(entry["nets"])
        changed = freed
        high = sorted(net for net in changed if any(HIGH_LAYERS.match(layer) for layer in self.net_layers.get(net, ())))
        return high, freed

    def assign(self):
        spares = self.free_spares()
        self.used = {}           # mapped instance or flop name -> spare
        self.freed = set()
        rejected = {}
        for cell in spares:
            for spare in spares[cell]:
                high, _ = self.rejected(spare)
                if high:
                    rejected[spare] = high
        self.rejected_spares = rejected
        self.leaf_rejected = set()

        def take(master, point, what):
            best = None
            for spare in spares[master]:
                if spare in self.used.values() or spare in rejected:
                    continue
                distance = manhattan(self.places[spare], point)
                if best is None or distance < best[0]:
                    best = (distance, spare)
            if best is None:
                raise PlanError("no free %s for %s" % (master, what))
            return best[1]

        # Flops beside their released neighbours
        for flop in self.flop_specs:
            near = self.registers.get(flop["near"])
            if near is None:
                raise PlanError("no register %s in the layout" % flop["near"])
            if flop["clock"] != "clk":
                for spare in spares[FLOP_MASTER]:
                    leaf = self.layout_netlist.instances[spare][1]["CLK"]
                    if spare not in rejected and self.high(leaf):
                        rejected[spare] = [leaf]
                        self.leaf_rejected.add(spare)
            self.used[flop["name"]] = take(FLOP_MASTER, self.places[near], flop["register"])
            for spare in self.leaf_rejected:
                rejected.pop(spare, None)
            self.leaf_rejected = set()

        # Gates at the centre of their connections, the scarcest master first
        cells = sorted(self.mapped.instances)
        position = {}
        for _ in range(3):
            for round_ in range(6):
                for instance in cells:
                    points = self.anchor_points(instance, position)
                    if points:
                        position[instance] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            counts = defaultdict(int)
            for instance in cells:
                counts[self.mapped.cell(instance)] += 1
            for instance in cells:
                self.used.pop(instance, None)
            unknown = [name for name in PRIORITY if name not in cells]
            if unknown:
                raise PlanError("priority names %s, which the mapped logic lacks" % unknown[0])
            order = PRIORITY + sorted((name for name in cells if name not in PRIORITY),
                                      key=lambda name: (len(spares[self.mapped.cell(name)]), name))
            for instance in order:
                if instance not in position:
                    raise PlanError("mapped cell %s has no connection to place it by" % instance)
                self.used[instance] = take(self.mapped.cell(instance), position[instance], instance)
            position = {instance: self.places[self.used[instance]] for instance in cells}
        for name, spare in self.used.items():
            self.freed |= self.rejected(spare)[1]

    def anchor_points(self, instance, position):
        points = []
        for pin, net in self.mapped.instances[instance][1].items():
            points.extend(self.logic_net_points(net, position, instance))
        return points

    def logic_net_points(self, net, position, exclude=None):
        points = []
        if net in self.bound:
            candidates = [self.net_points(choice) for choice in self.bound[net]]
            candidates = [c for c in candidates if c]
            if candidates:
                centre = position.get(exclude)
                if centre is None:
                    points.append(min((p for c in candidates for p in c), key=lambda p: p[0] + p[1] * 0))
                else:
                    points.append(min((p for c in candidates for p in c), key=lambda p: manhattan(p, centre)))
        flop = self.flop_of_port(net)
        if flop is not None:
            points.append(self.places[self.used[flop]])
        endpoint = dict(self.endpoint_specs).get(net)
        if endpoint is not None:
            points.append(self.places[self.registers[endpoint]])
        for port, instance, _ in MOVES:
            if port == net and instance in self.places:
                points.append(self.places[instance])
        for other, (_, pins) in self.mapped.instances.items():
            if other != exclude and other in position and net in pins.values():
                points.append(position[other])
        return points

    def flop_of_port(self, net):
        for flop in self.flop_specs:
            if net in (flop["name"] + "_qn", flop["name"] + "_d"):
                return flop["name"]
        return None

    # Connections

    def connect(self):
        """Pins of the used spares and released cells, each with its net, and the nets by kind."""
        self.connections = []    # (instance, pin, net)
        self.disconnections = []  # (instance, pin, net it leaves)
        self.new_nets = []
        net_of = {}
        mapped_ports = self.mapped.ports
        for flop in self.flop_specs:
            spare = self.used[flop["name"]]
            net_of[flop["name"] + "_qn"] = "%s_%s_qn" % (NET_PREFIX[0], flop["name"])
            net_of[flop["name"] + "_d"] = "%s_%s_d" % (NET_PREFIX[0], flop["name"])
        for port, register in self.endpoint_specs:
            net_of[port] = "%s_%s" % (NET_PREFIX[0], port)
        for port, _, _ in MOVES:
            if port not in mapped_ports or mapped_ports[port] != "output":
                raise PlanError("move names %s, which is no output of the mapped logic" % port)
            net_of[port] = "%s_%s" % (NET_PREFIX[0], port)
        for net in sorted(set(n for _, pins in self.mapped.instances.values() for n in pins.values())):
            if net not in net_of and net not in self.bound and net not in mapped_ports:
                net_of[net] = "%s_n%d" % (NET_PREFIX[0], len(net_of))
        self.new_nets = sorted(set(net_of.values()))

        # Gates
        self.choice = {}
        for instance in sorted(self.mapped.instances):
            spare = self.used[instance]
            for pin, net in sorted(self.mapped.instances[instance][1].items()):
                if net in self.bound:
                    target = min(self.bound[net], key=lambda choice: min(
                        (manhattan(p, self.places[spare]) for p in self.net_points(choice)), default=1e9))
                    self.choice[(instance, pin)] = target
                    self.connections.append((spare, pin, target))
                elif net in net_of:
                    self.connections.append((spare, pin, net_of[net]))
                else:
                    raise PlanError("mapped net %s of %s is neither bound nor new" % (net, instance))

        # Released endpoints whose data input moves to the new logic
        for port, register in self.endpoint_specs:
            instance = self.registers[register]
            old = self.layout_netlist.instances[instance][1]["D"]
            self.disconnections.append((instance, "D", old))
            self.connections.append((instance, "D", net_of[port]))

        # Released loads that move to a new net
        for port, instance, pin in MOVES:
            pins = self.layout_netlist.instances.get(instance, (None, {}))[1]
            old = pins.get(pin)
            if old is None or self.layout_netlist.driver.get(old) == (instance, pin):
                raise PlanError("move names %s/%s, which is no input pin of the layout" % (instance, pin))
            if self.high(old):
                raise PlanError("the net %s that %s/%s leaves has wires above M5" % (old, instance, pin))
            self.disconnections.append((instance, pin, old))
            self.connections.append((instance, pin, net_of[port]))
            # The net left behind loses most of its pins and is routed whole
            self.freed.add(old)

        # Bound nets routed whole
        chosen = set(self.choice.values())
        for net in WHOLE:
            if net not in chosen:
                raise PlanError("whole names %s, which no mapped cell connects to" % net)
            if self.high(net):
                raise PlanError("whole names %s, which has wires above M5" % net)
            self.freed.add(net)

        # Flops: data, clock, scan
        self.moved_clocks = []
        self.chain = []
        for flop in self.flop_specs:
            spare = self.used[flop["name"]]
            pins = self.layout_netlist.instances[spare][1]
            self.connections.append((spare, "D", net_of[flop["name"] + "_d"]))
            self.connections.append((spare, "QN", net_of[flop["name"] + "_qn"]))
            clock = pins["CLK"]
            if flop["clock"] != "clk":
                leaf = self.nearest_leaf(flop["clock"], self.places[spare])
                self.disconnections.append((spare, "CLK", clock))
                self.connections.append((spare, "CLK", leaf))
                self.moved_clocks.append((spare, clock, leaf))
                clock = leaf
            elif not re.match(r"^clknet_leaf_\d+_clk$", clock):
                raise PlanError("spare flop %s is not on a clk leaf (%s)" % (spare, clock))
            neighbour, following = self.chain_neighbour(clock, spare)
            neighbour_pins = self.layout_netlist.instances[neighbour][1]
            self.connections.append((spare, "SE", neighbour_pins["SE"]))
            self.connections.append((spare, "SI", neighbour_pins["QN"]))
            self.disconnections.append((following, "SI", neighbour_pins["QN"]))
            self.connections.append((following, "SI", net_of[flop["name"] + "_qn"]))
            self.chain.append((spare, flop["register"], clock, neighbour, following))
        for instance, pin, net in self.connections:
            if instance in self.used.values():
                self.disconnections.append((instance, pin, self.layout_netlist.instances[instance][1].get(pin)))

    def nearest_leaf(self, clock, point):
        best = None
        for net in self.layout_netlist.loads:
            if not re.match(r"^clknet_leaf_\d+_%s$" % re.escape(clock), net) or self.high(net):
                continue
            for instance, _ in self.layout_netlist.loads[net]:
                if instance in self.places:
                    distance = manhattan(self.places[instance], point)
                    if best is None or distance < best[0]:
                        best = (distance, net)
        if best is None:
            raise PlanError("no leaf net of %s" % clock)
        return best[1]

    def chain_neighbour(self, clock, spare):
        """Released flop of the leaf, nearest the spare, whose output feeds the next flop's scan input directly."""
        best = None
        for instance, pin in self.layout_netlist.loads[clock]:
            if pin != "CLK" or SPARE.match(instance) or not self.layout_netlist.cell(instance).startswith("SDFH"):
                continue
            output = self.layout_netlist.instances[instance][1].get("QN")
            following = [load for load, load_pin in self.layout_netlist.loads.get(output, []) if load_pin == "SI"]
            if len(following) != 1:
                continue
            if self.high(output) or self.high(self.layout_netlist.instances[instance][1]["SE"]):
                continue
            distance = manhattan(self.places[instance], self.places[spare])
            if best is None or distance < best[0]:
                best = (distance, instance, following[0])
        if best is None:
            raise PlanError("no chain neighbour for %s on %s" % (spare, clock))
        return best[1], best[2]

    # Check: the patched layout, simulated, against the patched RTL's netlist

    def verify(self, directions):
        netlist = self.layout_netlist
        instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
        for instance, pin, net in self.disconnections:
            instances[instance][1].pop(pin, None)
        for instance, pin, net in self.connections:
            instances[instance][1][pin] = net
        patched = Netlist.__new__(Netlist)
        patched.top, patched.ports, patched.aliases = netlist.top, netlist.ports, netlist.aliases
        patched.instances = instances
        patched.driver, patched.loads = {}, defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions[cell][pin] == "OUTPUT":
                    if net in patched.driver:
                        raise PlanError("net %s would have two drivers" % net)
                    patched.driver[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))
        for net, kind in netlist.ports.items():
            if kind == "input":
                patched.driver[net] = ("PORT", net)
            else:
                patched.loads[net].append(("PORT", net))
        for target, source in netlist.aliases:
            patched.loads[source].append(("ASSIGN", target))
            patched.driver[target] = ("ASSIGN", source)
        renamed = {self.used[flop["name"]]: flop["register"] for flop in self.flop_specs}
        for spare, register in HELD.items():
            if spare not in netlist.instances:
                raise PlanError("held names %s, which is no instance of the layout" % spare)
            renamed[spare] = register

        class Renamed(SpareLogic):
            def leaf_key(self, net):
                driver, pin = self.netlist.driver.get(net, (None, None))
                if driver in renamed:
                    return "reg:%s:%s" % (renamed[driver], pin)
                return super().leaf_key(net)

        logic = Renamed(patched, self.functions, self.macros)
        new_endpoints = self.resynthesized.endpoints()
        checked = 0
        for key, (instance, pin, net) in logic.endpoints().items():
            if instance in renamed:
                key = "reg:%s:D" % renamed[instance]
            if SPARE.match(instance or "") and instance not in renamed:
                continue
            if key.startswith("port:scan_out"):
                continue
            if key not in new_endpoints:
                raise PlanError("the patched layout has an endpoint %s that the patched netlist lacks" % key)
            if logic.value(net) != self.resynthesized.value(new_endpoints[key][2]):
                raise PlanError("endpoint %s of the patched layout differs from the patched netlist" % key)
            checked += 1
        missing = {key for key in new_endpoints if not key.startswith("port:scan_out")} - {("reg:%s:D" % renamed[i]) if i in renamed else k
                                        for k, (i, _, _) in logic.endpoints().items()}
        if missing:
            raise PlanError("the patched layout lacks endpoints %s" % sorted(missing)[:3])
        self.checked = checked

    # Output

    def write(self, handle):
        handle.write("# ECO %s plan, written by scripts/eco2_plan.py\n" % NET_PREFIX[0][3:])
        handle.write("set eco2_used {\n%s}\n" % "".join("    %s\n" % tcl_word(s) for s in sorted(set(self.used.values()))))
        handle.write("set eco2_new_nets {\n%s}\n" % "".join("    %s\n" % tcl_word(n) for n in self.new_nets))
        handle.write("set eco2_disconnect {\n%s}\n" % "".join(
            "    {%s %s}\n" % (tcl_word(i), p) for i, p, _ in self.disconnections))
        handle.write("set eco2_connect {\n%s}\n" % "".join(
            "    {%s %s %s}\n" % (tcl_word(i), p, tcl_word(n)) for i, p, n in self.connections))
        handle.write("set eco2_freed {\n%s}\n" % "".join("    %s\n" % tcl_word(n) for n in sorted(self.freed)))
        handle.write("set eco2_moved_clocks {\n%s}\n" % "".join(
            "    {%s %s %s}\n" % (tcl_word(s), tcl_word(a), tcl_word(b)) for s, a, b in self.moved_clocks))

    def summary(self):
        lines = [NET_PREFIX[0] + " plan: %d endpoints changed, %d spares used, %d new nets, %d endpoints checked by simulation"
                 % (len(self.changed), len(self.used), len(self.new_nets), self.checked)]
        lines.append("")
        lines.append("Changed endpoints")
        lines.extend("  %s %s" % (key, kind) for key, kind in self.changed)
        lines.append("")
        lines.append("Bound nets")
        for role in sorted(self.bound):
            lines.append("  %-18s %s" % (role, " ".join(self.bound[role][:4]) + (" ..." if len(self.bound[role]) > 4 else "")))
        lines.append("")
        lines.append("Mapping (cell, master, spare, farthest connection in um)")
        connections = defaultdict(list)
        for instance, pin, net in self.connections:
            connections[instance].append(net)
        rows = []
        for name, spare in sorted(self.used.items(), key=lambda item: item[1]):
            master = self.layout_netlist.cell(spare)
            farthest = 0.0
            for net in connections[spare]:
                points = [p for p in self.net_points(net) if p != self.places[spare]]
                for other, _, other_net in self.connections:
                    if other_net == net and other != spare and other in self.places:
                        points.append(self.places[other])
                if points:
                    farthest = max(farthest, min(manhattan(p, self.places[spare]) for p in points))
            if farthest > REACH:
                raise PlanError("%s on %s reaches %.1f um to a connection" % (name, spare, farthest))
            rows.append("  %-10s %-22s %-22s %6.1f" % (name, master, spare, farthest))
        lines.extend(rows)
        lines.append("")
        spares = self.free_spares()
        lines.append("Spares per master (used, left, rejected)")
        for master in sorted(spares):
            used = sum(1 for s in self.used.values() if self.layout_netlist.cell(s) == master)
            rejected = sum(1 for s in spares[master] if s in self.rejected_spares)
            lines.append("  %-22s %3d %3d %3d" % (master, used, len(spares[master]) - used - rejected, rejected))
        lines.append("")
        lines.append("Chains (spare, register, clock, after, before)")
        lines.extend("  %s %s %s %s %s" % row for row in self.chain)
        lines.append("")
        lines.append("Clock pins moved (spare, from, to)")
        lines.extend("  %s %s %s" % row for row in self.moved_clocks)
        lines.append("")
        lines.append("Nets freed (M1 or M2 over a used spare's pins, its group's tie among them): %d" % len(self.freed))
        lines.extend("  %s" % net for net in sorted(self.freed))
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the release")
    parser.add_argument("--resynthesized", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the release's final block")
    parser.add_argument("--def", dest="def_file", required=True, help="the release's final DEF")
    parser.add_argument("--access", required=True, help="wiring over the spares' pins, from eco2_def.py access")
    parser.add_argument("--mapped", required=True, help="the ECO logic mapped onto the spare masters")
    parser.add_argument("--bindings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", default="eco2", help="the ECO's name, the prefix of its new nets (eco2)")
    arguments = parser.parse_args()
    NET_PREFIX[0] = arguments.name
    try:
        plan = Plan(arguments)
        plan.changed_endpoints()
        plan.bind()
        plan.assign()
        plan.connect()
        directions, _ = read_lef_pins(arguments.lef)
        plan.verify(directions)
        summary = plan.summary()
    except (NetlistError, PlanError, OSError, KeyError) as error:
        print("%s plan: FAIL, %s" % (arguments.name, error))
        return 1
    with open(arguments.plan, "w") as handle:
        plan.write(handle)
    Path(arguments.report).write_text(summary)
    print(summary.split("\n\n")[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
