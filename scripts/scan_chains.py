#!/usr/bin/env python3
"""Scan chains of a flat netlist, and the verdict on a shift simulation of them."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_pins  # noqa: E402
from gate_netlist import CONSTANT, INVERTER, Netlist, NetlistError  # noqa: E402

CHAIN_CLOCKS = {**{chain: "clk" for chain in range(8)}, 8: "ring_clk"}
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE(LO|HI)")

# Every shifted bit must be seen this many cycles after the chain is full
MARGIN = 128


def successors(netlist, net):
    """Scan inputs and scan_out ports fed by a net through repeaters, each with
    the number of inverters on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in netlist.loads.get(current, []):
            if inst == "PORT":
                if current.startswith("scan_out["):
                    found.append(("PORT", current, inversions))
            elif inst == "ASSIGN":
                pending.append((pin, inversions))
            elif pin == "SI" and SCAN_FLOP.match(netlist.cell(inst)):
                found.append((inst, pin, inversions))
            elif netlist.is_repeater(inst):
                flip = 1 if INVERTER.match(netlist.cell(inst)) else 0
                pending += [(output, inversions + flip) for output in netlist.output_nets(inst)]
    return found


def idle_spare(netlist, name):
    """Why a spare flop is in use, or None when D, SI and SE are tied and QN drives nothing."""
    for pin in ("D", "SI", "SE"):
        net = netlist.pin_net(name, pin)
        if net is None:
            return "%s is open" % pin
        if CONSTANT.match(net):
            continue
        source, _ = netlist.driver.get(net, (None, None))
        if source in (None, "PORT", "ASSIGN") or not TIE.match(netlist.cell(source)):
            return "%s is driven from %s" % (pin, source)
    output = netlist.pin_net(name, "QN")
    if output is not None and netlist.loads.get(output):
        return "QN drives %d pins, such as %s" % (len(netlist.loads[output]), netlist.loads[output][0][0])
    return None


def trace(netlist, spare_pattern=None):
    errors = []
    notes = []
    chains = {}
    chained = set()
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    for chain, clock in sorted(CHAIN_CLOCKS.items()):
        port = "scan_in[%d]" % chain
        if netlist.ports.get(port) != "input":
            errors.append("no input port %s" % port)
            continue
        members = []
        inverters = 0
        net = port
        end = None
        while len(members) <= len(scan_flops):
            found = successors(netlist, net)
            if len(found) != 1:
                errors.append("chain %d branches or stops after %d flops: %s"
                              % (chain, len(members), [(inst, pin) for inst, pin, _ in found][:3]))
                break
            inst, pin, inversions = found[0]
            inverters += inversions
            if inst == "PORT":
                end = pin
                break
            if inst in chained or inst in members:
                errors.append("chain %d reaches %s a second time" % (chain, inst))
                break
            members.append(inst)
            net = netlist.pin_net(inst, "QN")
            if net is None:
                errors.append("scan flop %s drives nothing from QN" % inst)
                break
        if end != "scan_out[%d]" % chain:
            errors.append("chain %d ends at %s, not scan_out[%d]" % (chain, end, chain))
        wrong = [name for name in members if netlist.clock_root(name) != clock]
        if wrong:
            errors.append("chain %d has %d flops not clocked from %s, such as %s"
                          % (chain, len(wrong), clock, wrong[:2]))
        chained |= set(members)
        # Each SDFH stores its scan input and shows it inverted on QN
        chains[chain] = {"clock": clock, "length": len(members), "inverting": (len(members) + inverters) % 2 == 1,
                         "link_inverters": inverters, "first": members[0] if members else None,
                         "last": members[-1] if members else None}

    missing = scan_flops - chained
    if spare_pattern is not None:
        spares = []
        for name in sorted(name for name in missing if fnmatch.fnmatchcase(name, spare_pattern)):
            reason = idle_spare(netlist, name)
            if reason is None:
                spares.append(name)
            else:
                errors.append("%s matches the spare pattern %s and is on no chain, but is in use: %s"
                              % (name, spare_pattern, reason))
        missing -= set(spares)
        missing -= {name for name in missing if fnmatch.fnmatchcase(name, spare_pattern)}
        notes.append("left out: %d spare flops %s, on no chain with D, SI and SE tied and QN open%s"
                     % (len(spares), spare_pattern, " (%s ... %s)" % (spares[0], spares[-1]) if spares else ""))
        used = sorted(name for name in chained if fnmatch.fnmatchcase(name, spare_pattern))
        if used:
            notes.append("functional: %d spare flops in use, each on a chain: %s" % (len(used), " ".join(used)))
    if missing:
        errors.append("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[:3]))
    plain = [name for name, (cell, _) in netlist.instances.items()
             if FLOP.match(cell) and not SCAN_FLOP.match(cell) and not re.search(r"(^|[./])u_(rst_)?sync_", name)]
    if plain:
        errors.append("%d flops outside the synchronizers are not scan flops, such as %s" % (len(plain), plain[:3]))
    return chains, errors, notes


def read_record(path):
    """Lines 'clk|ring_clk CYCLE IN OUT' with IN and OUT as bit strings, scan_in[0] first."""
    samples = {"clk": [], "ring_clk": []}
    finished = False
    for line in Path(path).read_text().splitlines():
        if not line.startswith("SHIFT "):
            continue
        if line.strip() == "SHIFT done":
            finished = True
            continue
        words = line.split()
        if len(words) != 5 or words[1] not in samples:
            raise ValueError("cannot read %r" % line)
        clock, cycle, bits_in, bits_out = words[1], int(words[2]), words[3], words[4]
        if cycle != len(samples[clock]):
            raise ValueError("cycle %d of %s out of order" % (cycle, clock))
        samples[clock].append((bits_in, bits_out))
    if not finished:
        raise ValueError("the run ended before the bench finished")
    return samples


def measure(sent, seen):
    """Every delay and polarity at which seen repeats sent, with the bits of
    seen that are known before that delay."""
    cycles = len(sent)
    matches = []
    for delay in range(0, cycles - MARGIN + 1):
        first = seen[delay]
        if first not in "01" or sent[0] not in "01":
            continue
        inverting = first != sent[0]
        if all(seen[t] in "01" and (seen[t] != sent[t - delay]) == inverting for t in range(delay, cycles)):
            known_before = sum(1 for t in range(delay) if seen[t] in "01")
            matches.append((delay, inverting, known_before))
    return matches


def judge(chains, samples):
    failures = 0
    for chain in sorted(chains, key=int):
        expected = chains[chain]
        clock = expected["clock"]
        records = samples.get(clock, [])
        index = int(chain) if clock == "clk" else 0
        sent = "".join(bits_in[index] for bits_in, _ in records)
        seen = "".join(bits_out[index] for _, bits_out in records)
        if len(sent) < expected["length"] + MARGIN:
            print("FAIL chain %s: %d %s cycles simulated, %d needed" % (chain, len(sent), clock, expected["length"] + MARGIN))
            failures += 1
            continue
        if set(sent) - set("01"):
            print("FAIL chain %s: the pattern driven on scan_in holds unknown bits" % chain)
            failures += 1
            continue
        matches = measure(sent, seen)
        polarity = "inverting" if expected["inverting"] else "non-inverting"
        if len(matches) != 1:
            print("FAIL chain %s on %s: traced %d flops %s, simulation shows %s" % (
                chain, clock, expected["length"], polarity,
                "no delay that repeats scan_in" if not matches else
                "several: %s" % [(delay, inverting) for delay, inverting, _ in matches[:4]]))
            failures += 1
            continue
        delay, inverting, known_before = matches[0]
        shown = "inverting" if inverting else "non-inverting"
        if delay != expected["length"] or inverting != expected["inverting"]:
            print("FAIL chain %s on %s: traced %d flops %s, simulation shows %d %s" % (
                chain, clock, expected["length"], polarity, delay, shown))
            failures += 1
            continue
        print("     chain %s on %s: %d flops, %s, scan_out repeats scan_in after %d shifts, "
              "%d of the cycles before known" % (chain, clock, expected["length"], shown, delay, known_before))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace", help="trace the chains of a netlist")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    trace_command.add_argument("--out", required=True, help="chains as JSON")
    trace_command.add_argument("--spares", metavar="PATTERN",
                               help="name pattern (glob) of spare flops, which may stay off the chains while idle")
    judge_command = commands.add_parser("judge", help="judge a shift simulation")
    judge_command.add_argument("chains", help="chains as JSON, from trace")
    judge_command.add_argument("record", help="the simulator's output")
    arguments = parser.parse_args()

    if arguments.command == "trace":
        try:
            directions, _ = read_lef_pins(arguments.lef)
            netlist = Netlist(arguments.netlist, directions)
        except (OSError, NetlistError) as error:
            print("FAIL the trace could not run:", error)
            return 2
        chains, errors, notes = trace(netlist, arguments.spares)
        for error in errors:
            print("FAIL", error)
        for note in notes:
            print("    ", note)
        for chain, row in sorted(chains.items()):
            print("     chain %d on %s: %d flops, %d inverters on the links, %s" % (
                chain, row["clock"], row["length"], row["link_inverters"],
                "inverting" if row["inverting"] else "non-inverting"))
        if errors:
            return 1
        Path(arguments.out).write_text(json.dumps(chains, indent=1) + "\n")
        print("longest", max(row["length"] for row in chains.values()))
        return 0

    try:
        chains = json.loads(Path(arguments.chains).read_text())
        samples = read_record(arguments.record)
    except (OSError, ValueError) as error:
        print("FAIL the judgement could not run:", error)
        return 2
    failures = judge(chains, samples)
    lengths = "/".join(str(chains[chain]["length"]) for chain in sorted(chains, key=int))
    if failures:
        print("check-scan: FAIL, %d of %d chains do not shift (lengths %s)" % (failures, len(chains), lengths))
        return 1
    print("check-scan: pass, %d chains shift with the traced length and polarity (lengths %s)" % (len(chains), lengths))
    return 0


if __name__ == "__main__":
    sys.exit(main())
