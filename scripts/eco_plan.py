#!/usr/bin/env python3
"""Functional ECO plan: the logic of a resynthesized netlist that differs from the released one, as edits of the released layout.

Both synthesized netlists and the layout's netlist are simulated on the
same random values of their leaves (register outputs by register name,
input ports, RAM outputs). An endpoint (a register's D, a clock gate's
enable, a RAM input) whose values differ between the two synthesized
netlists, or that is new, is rebuilt. Its new cone is taken from the new
netlist down to the first nets whose values some net of the layout
already has. The plan is written as Tcl lists for the ECO stage.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_pins  # noqa: E402
from gate_netlist import CONSTANT, Netlist, NetlistError  # noqa: E402

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A net is reused by its values alone only if it is this far from constant,
# because a nearly constant function can agree with another on every
# random pattern.
BALANCE = 64
# Most new loads that the plan puts on one released net
HEAVY = 8

FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
CELL_NAME = re.compile(r"^(.*?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# Cells of the reset synchronizers and clock gates are never copied: their
# nets are reused whatever their load, so that every reset keeps the one
# root that sign-off traces from its port.
WRAPPER = re.compile(r"(^|\.)u_(rst_sync|cg)(_[a-z0-9_]+)?\.")


class PlanError(Exception):
    pass


def function_of(cell):
    """Logic function of a kit cell without its drive and threshold flavour."""
    found = CELL_NAME.match(cell)
    if found is None:
        return cell
    base = found.group(1)
    if base.startswith("SDFH"):
        return "DFFHQN"
    return base


def rvt(cell):
    found = re.match(r"^(.*_ASAP7_75t_)(R|L|SL)$", cell)
    return found.group(1) + "R" if found else cell


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


# Liberty functions

def read_functions(paths):
    """Output pin functions of every cell, as Python expressions of its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = block.split(")", 1)[0].strip().strip('"')
            outputs = {}
            for part in re.split(r"\bpin\s*\(", block)[1:]:
                pin, body = part.split(")", 1)
                pin = pin.strip().strip('"')
                if not re.search(r"direction\s*:\s*output", body):
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if function:
                    outputs[pin] = function.group(1)
            functions[cell] = outputs
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\sA-Za-z0-9_()~&|^]*", expression):
        raise PlanError("cannot read the function %r" % text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile("(%s)" % expression.strip(), "<liberty>", "eval")


class Logic:
    """Random simulation of a netlist, one integer of WIDTH bits a net."""

    def __init__(self, netlist, functions, macros):
        self.netlist = netlist
        self.functions = functions
        self.macros = macros
        self.values = {}
        self.leaf_of = {}
        self.compiled = {}
        self.simulate()

    def leaf_value(self, key):
        return random.Random(key).getrandbits(WIDTH)

    def kind(self, instance):
        cell = self.netlist.cell(instance)
        if FLOP.match(cell):
            return "flop"
        if CLOCK_GATE.match(cell):
            return "gate"
        if cell in self.macros:
            return "macro"
        if TIE.match(cell):
            return "tie"
        return "logic"

    def leaf_key(self, net):
        driver, pin = self.netlist.driver.get(net, (None, None))
        if driver is None:
            return None
        if driver == "PORT":
            return "port:" + net
        kind = self.kind(driver)
        if kind == "flop":
            return "reg:%s:%s" % (register_name(driver), pin)
        if kind == "gate":
            return "gate:%s:%s" % (driver, pin)
        if kind == "macro":
            return "macro:%s:%s" % (driver, pin)
        return None

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise PlanError("no function for %s/%s" % (cell, pin))
            self.compiled[key] = compile_function(text)
        return self.compiled[key]

    def simulate(self):
        netlist = self.netlist
        pending = {}
        users = defaultdict(list)
        ready = []
        for net in netlist.driver:
            key = self.leaf_key(net)
            if key is not None:
                self.leaf_of[net] = key
                self.values[net] = self.leaf_value(key)
        for instance, (cell, pins) in netlist.instances.items():
            kind = self.kind(instance)
            if kind == "tie":
                for pin, net in pins.items():
                    if netlist.driver.get(net) == (instance, pin):
                        self.values[net] = MASK if cell.startswith("TIEHI") else 0
                continue
            if kind != "logic":
                continue
            inputs = [net for pin, net in pins.items() if netlist.driver.get(net) != (instance, pin)]
            missing = {net for net in inputs if net not in self.values and not CONSTANT.match(net)}
            pending[instance] = len(missing)
            for net in missing:
                users[net].append(instance)
            if not missing:
                ready.append(instance)
        while ready:
            instance = ready.pop()
            cell, pins = netlist.instances[instance]
            for pin, net in pins.items():
                if netlist.driver.get(net) != (instance, pin):
                    continue
                names, code = self.function(cell, pin)
                scope = {}
                for name in names:
                    source = pins.get(name)
                    if source is None:
                        raise PlanError("%s (%s) has no connection on %s" % (instance, cell, name))
                    if CONSTANT.match(source):
                        scope[name] = MASK if source.endswith("1") else 0
                    else:
                        scope[name] = self.values[source]
                self.values[net] = eval(code, {}, scope) & MASK
                for user in users.pop(net, []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        stuck = [instance for instance, count in pending.items() if count]
        if stuck:
            raise PlanError("%d cells could not be evaluated, such as %s (a loop or an undriven input)"
                            % (len(stuck), stuck[0]))

    def value(self, net):
        if CONSTANT.match(net):
            return MASK if net.endswith("1") else 0
        return self.values.get(net)

    def endpoints(self):
        """Every input that a register, clock gate, RAM or output port samples, by a name common to both netlists."""
        netlist = self.netlist
        found = {}
        for instance, (cell, pins) in netlist.instances.items():
            kind = self.kind(instance)
            for pin, net in pins.items():
                if netlist.driver.get(net) == (instance, pin):
                    continue
                if kind == "flop" and pin == "D":
                    found["reg:%s:D" % register_name(instance)] = (instance, pin, net)
                elif kind == "gate" and pin != "CLK":
                    found["gate:%s:%s" % (instance, pin)] = (instance, pin, net)
                elif kind == "macro" and pin != "clk":
                    found["macro:%s:%s" % (instance, pin)] = (instance, pin, net)
        for port, direction in netlist.ports.items():
            if direction == "output":
                found["port:" + port] = ("PORT", port, port)
        return found

    def clock_of(self, instance):
        net = self.netlist.pin_net(instance, "CLK")
        driver, pin = self.netlist.driver.get(net, (None, None))
        if driver == "PORT":
            return "port", net
        if driver is not None and self.kind(driver) == "gate":
            return "gate", driver
        raise PlanError("the clock of %s comes from neither a port nor a clock gate" % instance)


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= WIDTH - BALANCE


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise PlanError("name %r cannot be written as a Tcl word" % text)
    return "{%s}" % text


class Plan:
    def __init__(self, released, resynthesized, layout, functions, prefix):
        self.old = released
        self.new = resynthesized
        self.layout_logic = layout
        self.layout = layout.netlist
        self.functions = functions
        self.prefix = prefix
        self.cells = {}        # new instance -> master
        self.connections = []  # (instance, pin, net) of new cells and flops
        self.new_nets = []
        self.flops = {}        # new flop -> (master, clock kind, clock source)
        self.reconnect = []    # (layout instance, pin, net)
        self.reused = 0
        self.net_of = {}       # resynthesized net -> layout net
        self.copied = {}       # resynthesized instance -> new instance
        self.avoid = set()     # released nets that would take too many new loads

        self.layout_registers = {}
        for instance, (cell, _) in self.layout.instances.items():
            if FLOP.match(cell):
                self.layout_registers[register_name(instance)] = instance

        # Nets of the layout by their values. The layout is simulated on
        # the same leaves, because its repairs rebuilt some of the
        # synthesized cells under their old names, with an inverted output.
        # A released net that kept its synthesized name and its values is
        # taken first, so that the new logic joins the net it would have
        # joined in the synthesized netlist rather than a far copy of it.
        self.by_value = {}
        for net in sorted(released.values):
            value = released.values[net]
            if balanced(value) and value not in self.by_value and layout.values.get(net) == value:
                self.by_value[value] = net
        for net in sorted(layout.values):
            value = layout.values[net]
            if balanced(value) and value not in self.by_value:
                self.by_value[value] = net

    def new_net(self, hint):
        name = "%s_net_%d" % (self.prefix, len(self.new_nets))
        self.new_nets.append(name)
        return name

    def realize(self, net):
        """Layout net that carries the resynthesized net: a leaf, a released net of equal values, or a copied cell."""
        if net in self.net_of:
            return self.net_of[net]
        if CONSTANT.match(net):
            raise PlanError("a constant %s reaches a changed endpoint directly" % net)
        netlist = self.new.netlist
        driver, pin = netlist.driver.get(net, (None, None))
        if driver is None:
            raise PlanError("resynthesized net %s has no driver" % net)
        if driver == "PORT":
            result = net
        elif self.new.kind(driver) == "flop":
            result = self.flop_output(driver)
        elif self.new.kind(driver) == "macro":
            result = self.layout.pin_net(driver, pin)
            if result is None:
                raise PlanError("RAM pin %s/%s is not in the layout" % (driver, pin))
        elif self.new.kind(driver) == "gate":
            raise PlanError("a clock gate output %s feeds changed data logic" % driver)
        else:
            value = self.new.value(net)
            wrapper = WRAPPER.search(driver) is not None
            if self.new.kind(driver) != "tie" and value in self.by_value and (wrapper or self.by_value[value] not in self.avoid):
                self.reused += 1
                result = self.by_value[value]
            elif wrapper:
                raise PlanError("%s of a reset synchronizer or clock gate would be copied" % driver)
            else:
                result = self.copy_cell(driver, pin)
        self.net_of[net] = result
        return result

    def flop_output(self, instance):
        name = register_name(instance)
        if name in self.layout_registers:
            layout_flop = self.layout_registers[name]
            output = self.layout.pin_net(layout_flop, "QN")
            if output is None:
                raise PlanError("layout flop %s has no QN net" % layout_flop)
            return output
        if instance not in self.flops:
            self.add_flop(instance)
        return self.net_of[self.new.netlist.pin_net(instance, "QN")]

    def add_flop(self, instance):
        cell = self.new.netlist.cell(instance)
        found = re.match(r"^DFFHQNx([123])_ASAP7_75t_", cell)
        if found is None:
            raise PlanError("new register %s is a %s, which has no scan twin" % (instance, cell))
        if re.search(r"(^|[./])u_(rst_)?sync_", instance):
            raise PlanError("new register %s is a synchronizer flop" % instance)
        if instance in self.layout.instances:
            raise PlanError("new register %s already stands in the layout" % instance)
        master = "SDFHx%s_ASAP7_75t_R" % found.group(1)
        kind, source = self.new.clock_of(instance)
        if kind == "gate" and source not in self.layout.instances:
            raise PlanError("clock gate %s of %s is not in the layout" % (source, instance))
        self.flops[instance] = (master, kind, source)
        output = self.new_net(instance)
        self.net_of[self.new.netlist.pin_net(instance, "QN")] = output
        self.connections.append((instance, "QN", output))
        self.connections.append((instance, "D", self.realize(self.new.netlist.pin_net(instance, "D"))))

    def copy_cell(self, instance, pin):
        if instance in self.copied:
            copy = self.copied[instance]
        else:
            cell, pins = self.new.netlist.instances[instance]
            copy = "%s_cell_%d" % (self.prefix, len(self.copied))
            self.copied[instance] = copy
            self.cells[copy] = rvt(cell)
            outputs = {}
            for other_pin, net in pins.items():
                if self.new.netlist.driver.get(net) == (instance, other_pin):
                    outputs[other_pin] = net
            for other_pin, net in outputs.items():
                name = self.new_net(net)
                self.net_of[net] = name
                self.connections.append((copy, other_pin, name))
            for other_pin, net in sorted(pins.items()):
                if other_pin in outputs:
                    continue
                if CONSTANT.match(net):
                    raise PlanError("%s has a constant on %s; the stage has no tie for it" % (instance, other_pin))
                self.connections.append((copy, other_pin, self.realize(net)))
        return self.net_of[self.new.netlist.pin_net(instance, pin)]

    def reset(self):
        self.cells = {}
        self.connections = []
        self.new_nets = []
        self.flops = {}
        self.reconnect = []
        self.reused = 0
        self.net_of = {}
        self.copied = {}

    def heavy_nets(self):
        """Released nets, flop outputs aside, that the plan gives more than HEAVY new loads."""
        loads = defaultdict(int)
        released_nets = set(self.by_value.values())
        for instance, pin, net in self.connections + self.reconnect:
            if net in released_nets:
                loads[net] += 1
        return {net for net, count in loads.items() if count > HEAVY}

    def build(self):
        # A released net that would take many new loads slows the released
        # paths through it, so the plan copies its driver for the new loads
        # instead, until no such net is left.
        for _ in range(8):
            self.reset()
            self.build_once()
            heavy = self.heavy_nets() - self.avoid
            if not heavy:
                return
            self.avoid |= heavy
        raise PlanError("the plan still loads released nets heavily after eight rounds")

    def build_once(self):
        old_ends = self.old.endpoints()
        new_ends = self.new.endpoints()
        removed = sorted(set(old_ends) - set(new_ends))
        if removed:
            raise PlanError("%d released endpoints are gone from the new netlist, such as %s" % (len(removed), removed[0]))
        self.changed = []
        self.kept_by_value = 0
        for key in sorted(new_ends):
            instance, pin, net = new_ends[key]
            if key in old_ends:
                old_instance, old_pin, old_net = old_ends[key]
                if self.old.value(old_net) == self.new.value(net):
                    self.kept_by_value += 1
                    continue
            self.changed.append(key)
        for key in self.changed:
            instance, pin, net = new_ends[key]
            if key.startswith("port:"):
                raise PlanError("output port %s changes; the stage does not drive ports again" % pin)
            if key.startswith("reg:"):
                name = register_name(instance)
                if name not in self.layout_registers:
                    self.flop_output(instance)
                    continue
                layout_instance = self.layout_registers[name]
            else:
                layout_instance = instance
                if layout_instance not in self.layout.instances:
                    raise PlanError("endpoint %s is not in the layout" % key)
            self.reconnect.append((layout_instance, pin, self.realize(net)))
        for instance in self.flops:
            self.new.clock_of(instance)

    def verify(self, directions):
        """Simulate the layout with the plan's edits and hold every endpoint to the resynthesized netlist's values."""
        layout = self.layout
        patched = Netlist.__new__(Netlist)
        patched.top = layout.top
        patched.ports = dict(layout.ports)
        patched.aliases = list(layout.aliases)
        patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in layout.instances.items()}
        for name, master in self.cells.items():
            patched.instances[name] = (master, {})
        for name, (master, _, _) in self.flops.items():
            patched.instances[name] = (master, {})
        for instance, pin, net in self.connections + self.reconnect:
            patched.instances[instance][1][pin] = net
        patched.driver = {}
        patched.loads = defaultdict(list)
        for name, (cell, pins) in patched.instances.items():
            for pin, net in pins.items():
                if CONSTANT.match(net):
                    continue
                if directions[cell][pin] == "OUTPUT":
                    if net in patched.driver:
                        raise PlanError("the plan gives net %s a second driver, %s/%s" % (net, name, pin))
                    patched.driver[net] = (name, pin)
                else:
                    patched.loads[net].append((name, pin))
        for net, kind in patched.ports.items():
            if kind == "input":
                patched.driver[net] = ("PORT", net)
        logic = Logic(patched, self.functions, self.new.macros)
        ends = logic.endpoints()
        wrong = []
        for key, (instance, pin, net) in self.new.endpoints().items():
            if key.startswith("port:scan_out"):
                continue
            if key not in ends:
                raise PlanError("endpoint %s is missing from the edited layout" % key)
            if logic.value(ends[key][2]) != self.new.value(net):
                wrong.append(key)
        if wrong:
            raise PlanError("%d endpoints of the edited layout differ from the resynthesized netlist, such as %s"
                            % (len(wrong), wrong[0]))
        self.verified = len(self.new.endpoints())

    def write(self, handle):
        def words(items):
            return " ".join(tcl_word(item) for item in items)

        handle.write("# Written by scripts/eco_plan.py; do not edit\n")
        handle.write("set eco_nets [list %s]\n" % words(self.new_nets))
        handle.write("set eco_cells [list")
        for name, master in sorted(self.cells.items()):
            handle.write(" \\\n    [list %s]" % words([name, master]))
        handle.write("]\n")
        handle.write("set eco_flops [list")
        for name, (master, kind, source) in sorted(self.flops.items()):
            handle.write(" \\\n    [list %s]" % words([name, master, kind, source]))
        handle.write("]\n")
        handle.write("set eco_connections [list")
        for connection in self.connections:
            handle.write(" \\\n    [list %s]" % words(connection))
        handle.write("]\n")
        handle.write("set eco_reconnections [list")
        for connection in self.reconnect:
            handle.write(" \\\n    [list %s]" % words(connection))
        handle.write("]\n")

    def summary(self):
        masters = defaultdict(int)
        for master in self.cells.values():
            masters[function_of(master)] += 1
        lines = [
            "endpoints kept by their values: %d" % self.kept_by_value,
            "endpoints changed: %d (new registers %d, released endpoints %d)"
            % (len(self.changed), len(self.flops), len(self.reconnect)),
            "new registers: %d" % len(self.flops),
            "new logic cells: %d" % len(self.cells),
            "released nets reused by their values: %d" % self.reused,
            "released nets not reused, for their load: %d" % len(self.avoid),
            "new nets: %d" % len(self.new_nets),
            "endpoints of the edited layout equal to the resynthesized netlist's on random values: %d" % self.verified,
            "new cells by function: " + ", ".join("%s %d" % item for item in sorted(masters.items())),
        ]
        lines += ["changed endpoint %s" % key for key in self.changed]
        lines += ["new register %s on %s %s" % (name, kind, source) for name, (_, kind, source) in sorted(self.flops.items())]
        return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--resynthesized", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        directions, _ = read_lef_pins(arguments.lef)
        functions = read_functions(arguments.liberty)
        macros = set(arguments.macro)
        released = Logic(Netlist(arguments.released, directions), functions, macros)
        resynthesized = Logic(Netlist(arguments.resynthesized, directions), functions, macros)
        layout = Logic(Netlist(arguments.layout, directions), functions, macros)
        plan = Plan(released, resynthesized, layout, functions, arguments.prefix)
        plan.build()
        plan.verify(directions)
    except (NetlistError, PlanError, OSError) as error:
        print("eco plan: FAIL, %s" % error)
        return 1
    with open(arguments.plan, "w") as handle:
        plan.write(handle)
    summary = plan.summary()
    Path(arguments.report).write_text(summary)
    print("".join(line + "\n" for line in summary.splitlines()[:9]), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
