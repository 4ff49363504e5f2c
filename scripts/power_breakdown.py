#!/usr/bin/env python3
"""Power of a final block by category and by unit, from a per-instance power table."""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")

UNITS = ("u_capture", "u_basis", "u_lane_0", "u_lane_1", "u_lane_2", "u_int2fp", "u_solve", "u_solve.u_fma",
         "u_coef_out", "u_seq", "u_ring", "u_cdc")
RESET_SYNCS = ("u_rst_sync_core", "u_rst_sync_ring")
TOP_ROWS = ("reset syncs", "clock tree", "hold buffers", "top level, other")

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_BUFFER = re.compile(r"^clkbuf_(?:leaf_\d+|\d+(?:_\d+)*(?:__f)?)_(.+)$")
BIT = re.compile(r"\[\d+\]")
TRAILER = re.compile(r"\$_[A-Z0-9_]+_$")

SAIF_NET = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
SAIF_TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SAIF_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


class InputError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError("%s: no column %s" % (path, ", ".join(missing)))
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            name, cell = fields[index[0]], fields[index[1]]
            try:
                power = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise InputError("%s:%d: unparsed power %r" % (path, number, fields[2:])) from None
            # Internal power may be a little negative where a cell's
            # Liberty tables give back energy on some arcs
            if not name or not cell or not all(math.isfinite(value) for value in power) \
                    or min(power[1:]) < 0:
                raise InputError("%s:%d: unparsed line %r" % (path, number, line.strip()))
            if abs(sum(power[:3]) - power[3]) > 1e-12 + 1e-6 * power[3]:
                raise InputError("%s:%d: total %g is not the sum of its parts" % (path, number, power[3]))
            rows.append((name, cell, power))
    if not rows:
        raise InputError("%s: no instances" % path)
    return rows


def category(name, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if name.startswith("clkbuf_") or cell.startswith("ICG"):
        return "clock"
    if FLOP.match(cell):
        return "sequential"
    return "combinational"


def unit(name):
    if "." not in name:
        if name.startswith("clkbuf_"):
            return "clock tree"
        if name.startswith("hold"):
            return "hold buffers"
        return "top level, other"
    first = name.split(".", 1)[0]
    if first == "u_solve" and name.startswith("u_solve.u_fma."):
        return "u_solve.u_fma"
    if first in UNITS:
        return first
    if first in RESET_SYNCS:
        return "reset syncs"
    # release 1.2's converter gate sits at the top level
    if first == "u_cg_int2fp":
        return "u_int2fp"
    raise InputError("instance %s is in no known unit" % name)


def read_saif(path, scope):
    """Toggle counts of the cell pins right below the scope, and the window in seconds."""
    scope_path = scope.split("/")
    stack = []
    pins = {}
    ports = {}
    timescale = duration = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if not stack:
                    continue
                stack.pop()
            elif match := SAIF_NET.match(line):
                instances = [name for name in stack if name is not None]
                if instances[:len(scope_path)] != scope_path:
                    continue
                depth = len(instances) - len(scope_path)
                pin = match.group(1).replace("\\", "")
                if depth == 0:
                    ports[pin] = int(match.group(2))
                elif depth == 1:
                    pins[(instances[-1], pin)] = int(match.group(2))
            elif match := SAIF_TIMESCALE.match(line):
                timescale = int(match.group(1)) * SAIF_UNITS[match.group(2)]
            elif match := SAIF_DURATION.match(line):
                duration = int(match.group(1))
            elif line.startswith("(") and not line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION",
                                                                 "(PROGRAM_NAME", "(DIVIDER", "(VERSION",
                                                                 "(DESIGN", "(DATE", "(VENDOR")):
                raise InputError("%s:%d: unparsed line %r" % (path, number, line))
    if timescale is None or not duration:
        raise InputError("%s: no TIMESCALE or DURATION" % path)
    if not pins:
        raise InputError("%s: no cell pins under %s" % (path, scope))
    return pins, ports, duration * timescale


def clock_pin_energy(path):
    """Energy per clock edge at the clk pin of a RAM view, in J."""
    text = Path(path).read_text()
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    pin = re.search(r"\bpin\s*\(\s*clk\s*\)", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    voltage = re.search(r'voltage_unit\s*:\s*"([0-9.]+)(V|mV)"', text)
    if not cell or not pin or not load or not voltage:
        raise InputError("%s: no cell, clk pin, load unit or voltage unit" % path)
    after = re.compile(r"\b(pin|bus)\s*\(").search(text, pin.end())
    body = text[pin.end():after.start() if after else len(text)]
    energies = [float(value) for value in
                re.findall(r'(?:rise|fall)_power\s*\(\s*\w*\s*\)\s*\{[^}]*?values\s*\(\s*"([-0-9.eE+]+)', body)]
    if len(energies) != 2:
        raise InputError("%s: clk pin of %s has %d power tables, expected rise and fall" % (path, cell.group(1), len(energies)))
    # Internal energy is in the voltage unit times the load unit
    unit = float(load.group(1)) * {"ff": 1e-15, "pf": 1e-12}[load.group(2).lower()]
    unit *= float(voltage.group(1)) * {"V": 1.0, "mV": 1e-3}[voltage.group(2)]
    return cell.group(1), sum(energies) / 2 * unit


def register(name):
    return TRAILER.sub("", BIT.sub("", name))


def milliwatts(value):
    return "%9.3f" % (value * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="per-instance table: instance, cell, internal_w, switching_w, leakage_w, total_w")
    parser.add_argument("--label", default="", help="name of the run in the headings")
    parser.add_argument("--limits", default="signoff/babbitt_dpd.limits.toml", help="sign-off limits with the fixed RAM power")
    parser.add_argument("--macro-lib", action="append", default=[], help="RAM Liberty for the clock-pin energy")
    parser.add_argument("--clock-period-ns", type=float, default=1.0,
                        help="clk period for the RAM clock pins when no activity is given")
    parser.add_argument("--activity", help="SAIF of the run, for the flops that keep running")
    parser.add_argument("--scope", default="", help="the block's instance in the SAIF, such as idle_tb/dut")
    parser.add_argument("--registers", type=int, default=6, help="registers listed for each unit")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        limits = tomllib.loads(Path(arguments.limits).read_text())
        fixed = limits.get("power", {}).get("macro_mw")
        if not fixed:
            raise InputError("%s: no [power] macro_mw" % arguments.limits)
        energies = dict(clock_pin_energy(path) for path in arguments.macro_lib)
        saif = None
        if arguments.activity:
            if not arguments.scope:
                raise InputError("--activity needs --scope")
            saif = read_saif(arguments.activity, arguments.scope)
        units = UNITS + TOP_ROWS
        by_category = defaultdict(lambda: [0.0] * 4)
        by_unit = defaultdict(lambda: defaultdict(lambda: [0.0] * 4))
        macros = []
        flops = []
        for name, cell, power in rows:
            group = category(name, cell)
            place = unit(name)
            for target in (by_category[group], by_unit[place][group], by_unit[place]["all"]):
                for i, value in enumerate(power):
                    target[i] += value
            if group == "macro":
                macros.append((name, cell, power))
            if group == "sequential":
                flops.append((name, place, power))
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print("power_breakdown: FAIL %s" % error, file=sys.stderr)
        return 1

    label = " (%s)" % arguments.label if arguments.label else ""
    total = sum(by_category[group][3] for group in by_category)
    fixed_w = 0.0
    for name, cell, power in macros:
        if cell not in fixed:
            print("power_breakdown: FAIL no fixed power for %s in %s" % (cell, arguments.limits), file=sys.stderr)
            return 1
        fixed_w += fixed[cell] * 1e-3

    print("Power by category%s, mW" % label)
    print("%-24s %9s %9s %9s %9s" % ("category", *PARTS))
    for group in ("clock", "sequential", "combinational", "macro"):
        print("%-24s %s" % (group, " ".join(milliwatts(value) for value in by_category[group])))
    cells = [sum(by_category[group][i] for group in by_category) for i in range(4)]
    print("%-24s %s" % ("cells and RAM views", " ".join(milliwatts(value) for value in cells)))
    print("%-24s %9s %9s %9s %s" % ("fixed RAM power", "", "", "", milliwatts(fixed_w)))
    print("%-24s %9s %9s %9s %s" % ("block", "", "", "", milliwatts(total + fixed_w)))
    print("%-24s %s" % ("leakage", milliwatts(by_category["macro"][2] + sum(
        by_category[group][2] for group in ("clock", "sequential", "combinational")))))
    print()

    print("Power by unit%s, mW" % label)
    print("%-20s %9s %9s %9s %9s %9s %7s" % ("unit", "clock", "flops", "logic", "RAM", "total", "share"))
    for place in units:
        groups = by_unit[place]
        print("%-20s %s %s %s %s %s %6.1f%%" % (place, milliwatts(groups["clock"][3]), milliwatts(groups["sequential"][3]),
                                                milliwatts(groups["combinational"][3]), milliwatts(groups["macro"][3]),
                                                milliwatts(groups["all"][3]), 100.0 * groups["all"][3] / total))
    print("%-20s %49s %s" % ("all cells", "", milliwatts(total)))
    print()

    # Clock tree by the net each buffer drives a branch of
    branches = defaultdict(lambda: [0, 0.0])
    for name, cell, power in rows:
        match = CLOCK_BUFFER.match(name)
        if not name.startswith("clkbuf_"):
            continue
        net = match.group(1) if match else name
        branch = next((prefix for prefix in ("ring_clk", "u_lane_0", "u_lane_1", "u_lane_2", "u_basis", "u_solve",
                                             "u_capture", "clk") if net.startswith(prefix)), "other")
        branches[branch][0] += 1
        branches[branch][1] += power[3]
    print("Clock tree%s by branch, mW" % label)
    for branch, (count, power) in sorted(branches.items(), key=lambda item: -item[1][1]):
        print("%-20s %5d buffers %s" % (branch, count, milliwatts(power)))
    print()

    # RAM clock pins
    pins = ports = seconds = None
    if saif:
        pins, ports, seconds = saif
    print("RAM clock pins%s" % label)
    clock_total = 0.0
    for name, cell, power in macros:
        energy = energies.get(cell)
        if energy is None:
            print("%-30s %-16s internal %s mW, no Liberty given for the clock pin" % (name, cell, milliwatts(power[0])))
            continue
        if pins is not None:
            if (name, "clk") not in pins:
                print("power_breakdown: FAIL no clk activity for %s" % name, file=sys.stderr)
                return 1
            rate = pins[(name, "clk")] / seconds
        else:
            rate = 2.0 / (arguments.clock_period_ns * 1e-9)
        clock_w = energy * rate
        clock_total += clock_w
        print("%-30s %-16s internal %s mW, clock pin %s mW (%.3f pJ x %.4g edges/s)"
              % (name, cell, milliwatts(power[0]), milliwatts(clock_w), energy * 1e12, rate))
    if energies:
        print("%-30s %-16s internal %s mW, clock pins %s mW, %.1f%% of the cells and RAM views"
              % ("all RAMs", "", milliwatts(by_category["macro"][0]), milliwatts(clock_total), 100.0 * clock_total / total))
    print()

    if pins is None:
        return 0

    # Flops that are clocked in the run, and those of them that hold their value
    core_rate = ports.get("clk", 0) / seconds
    ring_rate = ports.get("ring_clk", 0) / seconds
    print("Flops%s: clk %.4g edges/s, ring_clk %.4g edges/s over %.3f us" % (label, core_rate, ring_rate, seconds * 1e6))
    print("%-20s %6s %8s %8s %8s %8s %9s %9s" % ("unit", "flops", "clk", "ring_clk", "gated", "holding", "flops mW",
                                                 "held mW"))
    held = defaultdict(lambda: defaultdict(int))
    summary = defaultdict(lambda: [0, 0, 0, 0, 0, 0.0, 0.0])
    for name, place, power in flops:
        clock = pins.get((name, "CLK"))
        output = pins.get((name, "QN"), pins.get((name, "Q")))
        if clock is None or output is None:
            print("power_breakdown: FAIL no CLK or QN activity for %s" % name, file=sys.stderr)
            return 1
        # Every edge of a clock, or a gated share of one
        row = summary[place]
        row[0] += 1
        row[5] += power[3]
        rate = clock / seconds
        if core_rate > 0 and abs(rate - core_rate) < 0.01 * core_rate:
            row[1] += 1
        elif ring_rate > 0 and abs(rate - ring_rate) < 0.01 * ring_rate:
            row[2] += 1
        elif clock > 0:
            row[3] += 1
        if clock > 0 and output == 0:
            row[4] += 1
            row[6] += power[3]
            held[place][register(name)] += 1
    for place in units:
        if place in summary:
            row = summary[place]
            print("%-20s %6d %8d %8d %8d %8d %s %s" % (place, *row[:5], milliwatts(row[5]), milliwatts(row[6])))
    totals = [sum(row[i] for row in summary.values()) for i in range(7)]
    print("%-20s %6d %8d %8d %8d %8d %s %s" % ("all", *totals[:5], milliwatts(totals[5]), milliwatts(totals[6])))
    print()
    print("Registers clocked while holding their value%s, bits" % label)
    for place in units:
        if held.get(place):
            names = sorted(held[place].items(), key=lambda item: (-item[1], item[0]))
            shown = ", ".join("%s %d" % item for item in names[:arguments.registers])
            more = len(names) - arguments.registers
            print("%-20s %s%s" % (place, shown, ", %d more" % more if more > 0 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
