#!/usr/bin/env python3
"""Compare the port traces of two folders run by run: the first difference of each run, then a summary."""

import argparse
import itertools
import json
import sys
from pathlib import Path


class TraceError(Exception):
    pass


class Trace:
    """One run's trace, read as groups of the changes seen at one sampling edge."""

    def __init__(self, path):
        self.path = path
        self.handle = open(path)
        self.line_number = 0
        self.run = None
        self.ports = []
        self.widths = {}
        self.end = None
        self.changes = 0
        self.pending = None
        while True:
            fields = self._next_fields()
            if fields is None:
                raise TraceError("%s: no port changes" % path)
            if fields[0] == "run" and len(fields) == 2:
                self.run = fields[1]
            elif fields[0] == "port" and len(fields) == 4 and fields[3] in ("in", "out"):
                self.ports.append(fields[1])
                self.widths[fields[1]] = self._number(fields[2], 10)
            else:
                self.pending = fields
                break
        if self.run is None or not self.ports:
            raise TraceError("%s: no run or port lines before the first change" % path)

    def _next_fields(self):
        for line in self.handle:
            self.line_number += 1
            if line.startswith("#") or not line.strip():
                continue
            return line.split()
        return None

    def _fail(self, reason):
        raise TraceError("%s:%d: %s" % (self.path, self.line_number, reason))

    def _number(self, text, base):
        try:
            value = int(text, base)
        except ValueError:
            self._fail("not a number: %s" % text)
        if value < 0:
            self._fail("negative: %s" % text)
        return value

    def groups(self):
        """Yield (time, clk cycle, ring cycle, {port: value}) in time order, then check the end mark."""
        group = None
        last_time = -1
        fields = self.pending
        while fields is not None:
            if fields[0] == "end":
                if len(fields) != 4:
                    self._fail("end mark without time and cycle counts")
                self.end = tuple(self._number(text, 10) for text in fields[1:])
                if self._next_fields() is not None:
                    self._fail("lines after the end mark")
                break
            if len(fields) != 5:
                self._fail("not a change line: %s" % " ".join(fields))
            time, clk_cycle, ring_cycle = (self._number(text, 10) for text in fields[:3])
            port = fields[3]
            if port not in self.widths:
                self._fail("port %s is not in the port list" % port)
            value = self._number(fields[4], 16)
            if value >> self.widths[port]:
                self._fail("%s is wider than the %d bits of %s" % (fields[4], self.widths[port], port))
            if time < last_time:
                self._fail("time goes back from %d to %d ps" % (last_time, time))
            last_time = time
            self.changes += 1
            # The values after the last edge share its time, and simply
            # join its group
            if group is not None and group[0] == time:
                group[3][port] = value
            else:
                if group is not None:
                    yield group
                group = (time, clk_cycle, ring_cycle, {port: value})
            fields = self._next_fields()
        if group is not None:
            yield group
        if self.end is None:
            self._fail("no end mark, so the run was cut short")


def next_change(groups, port, value):
    """The first group in which port leaves value, or None."""
    for group in groups:
        if group[3].get(port, value) != value:
            return group
    return None


def stamp(group):
    return "%d ps (clk cycle %d, ring cycle %d)" % group[:3]


RING_VALID = "ring_out_valid"
RING_DATA = "ring_out_data"
RING_RESET = "ring_rst_n"


class Allowance:
    """Bits of one byte of a register's read word that may differ, given as ADDRESS:BYTE:MASK in hex."""

    def __init__(self, text):
        try:
            address, byte, mask = (int(field, 16) for field in text.split(":"))
        except ValueError:
            raise argparse.ArgumentTypeError("not ADDRESS:BYTE:MASK: %s" % text)
        if not (0 <= address < 32 and 0 <= byte < 4 and 0 < mask < 256):
            raise argparse.ArgumentTypeError("address, byte or mask out of range: %s" % text)
        self.address, self.byte, self.mask = address, byte, mask

    def __str__(self):
        return "read of 0x%02x, word byte %d, mask %02x" % (self.address, self.byte, self.mask)


class RingFrames:
    """The ring output's place in its frame, ring cycle by ring cycle.

    A frame starts where ring_out_valid rises. Byte 0 is HOP, byte 1 the
    command (write in bit 7, address in bits 4:0), and a read executed by
    this node leaves with HOP 0xFF and its word in bytes 2 to 5, least
    significant first. Ring outputs change only at ring_clk edges, so a
    change stamped with ring cycle k holds through cycle k.
    """

    # The early reset drops ring_out_valid two ring_clk edges after
    # ring_rst_n falls, while the node's registers still send the rest of
    # the frame on ring_out_data. A frame that loses its valid this soon
    # after a ring reset is followed on through its data bytes.
    RESET_CUT_CYCLES = 3

    def __init__(self):
        self.cycle = None
        self.value = None
        self.index = None
        self.head = []
        self.cut = False
        self.reset_cycle = None

    def _step(self, cycle, value):
        valid, data, reset_low = value
        if reset_low:
            self.reset_cycle = cycle
        if valid:
            if self.index is None or self.cut:
                self.index, self.head, self.cut = 0, [data], False
            else:
                self.index += 1
                if self.index < 2:
                    self.head.append(data)
        elif self.index is not None and (self.cut or (
                self.reset_cycle is not None and cycle - self.reset_cycle <= self.RESET_CUT_CYCLES)):
            self.index += 1
            self.cut = True
        else:
            self.index, self.head, self.cut = None, [], False

    def _hold(self, first, last):
        """Cycles first to last with the values unchanged, which settle within a few steps."""
        for cycle in range(first, min(last, first + 3) + 1):
            self._step(cycle, self.value)
        rest = last - (first + 3)
        if rest > 0:
            if self.index is not None:
                self.index += rest
            if self.value[2]:
                self.reset_cycle = last

    def update(self, cycle, state):
        value = (state.get(RING_VALID, 0), state.get(RING_DATA), state.get(RING_RESET, 1) == 0)
        if self.cycle is None:
            self._step(cycle, value)
            self.cycle, self.value = cycle, value
            return
        # Ring outputs written after the last edge carry that edge's count
        if value[:2] != self.value[:2] and cycle <= self.cycle:
            cycle = self.cycle + 1
        if cycle > self.cycle:
            if cycle > self.cycle + 1:
                self._hold(self.cycle + 1, cycle - 1)
            self._step(cycle, value)
            self.cycle = cycle
        elif value[2]:
            self.reset_cycle = cycle
        self.value = value

    def read_byte(self):
        """(address, byte of the read word) leaving in this ring cycle, or None."""
        if self.index is None or not 2 <= self.index <= 5 or len(self.head) != 2:
            return None
        hop, command = self.head
        if hop != 0xFF or command & 0x80:
            return None
        return command & 0x1F, self.index - 2


def allowed_difference(allowances, frames, states, differing):
    """The allowance that covers the difference in this ring cycle, or None."""
    if differing != [RING_DATA]:
        return None
    place = frames[0].read_byte()
    if place is None or place != frames[1].read_byte():
        return None
    flipped = states[0][RING_DATA] ^ states[1][RING_DATA]
    for allowance in allowances:
        if (allowance.address, allowance.byte) == place and not flipped & ~allowance.mask:
            return allowance
    return None


def compare_run(reference_path, design_path, labels, allowances=()):
    """Return (result, lines, allowed): result is same, different or unreadable, allowed counts per allowance."""
    lines = []
    allowed = {allowance: 0 for allowance in allowances}
    try:
        traces = [Trace(reference_path), Trace(design_path)]
        for trace, path in zip(traces, (reference_path, design_path)):
            if trace.run != path.stem:
                raise TraceError("%s: holds run %s" % (path, trace.run))
        if traces[0].ports != traces[1].ports or traces[0].widths != traces[1].widths:
            raise TraceError("the port lists of %s and %s differ" % (reference_path, design_path))
        ports = traces[0].ports
        streams = [trace.groups() for trace in traces]
        heads = [next(stream, None) for stream in streams]
        states = [{}, {}]
        last_change = [{}, {}]
        frames = [RingFrames(), RingFrames()] if allowances else None
        allowed_cycle = None
        while heads[0] is not None or heads[1] is not None:
            time = min(head[0] for head in heads if head is not None)
            here = None
            for side in (0, 1):
                if heads[side] is not None and heads[side][0] == time:
                    here = here or heads[side]
                    states[side].update(heads[side][3])
                    for port in heads[side][3]:
                        last_change[side][port] = heads[side]
                    heads[side] = next(streams[side], None)
            if frames:
                for side in (0, 1):
                    frames[side].update(here[2], states[side])
            if states[0] != states[1]:
                differing = [port for port in ports if states[0].get(port) != states[1].get(port)]
                if frames:
                    allowance = allowed_difference(allowances, frames, states, differing)
                    if allowance is not None:
                        # One count for each ring cycle, however often the
                        # clk side samples it
                        if frames[0].cycle != allowed_cycle:
                            allowed[allowance] += 1
                            allowed_cycle = frames[0].cycle
                        continue
                port = differing[0]
                lines.append("first difference at %s, %d port%s: %s" % (
                    stamp(here), len(differing), "" if len(differing) == 1 else "s", " ".join(differing)))
                for side in (0, 1):
                    value = states[side].get(port)
                    shown = "none" if value is None else "%x" % value
                    before = last_change[side].get(port)
                    text = "    %-10s %s %s" % (labels[side], port, shown)
                    if before is not None:
                        text += ", set at %s" % stamp(before)
                    if value is not None:
                        pending = [heads[side]] if heads[side] is not None else []
                        after = next_change(itertools.chain(pending, streams[side]), port, value)
                        if after is not None:
                            text += ", next %x at %s" % (after[3][port], stamp(after))
                    lines.append(text)
                return "different", lines, allowed
        if traces[0].end != traces[1].end:
            lines.append("the runs end apart: %s at %d ps (clk cycle %d, ring cycle %d), %s at %d ps "
                         "(clk cycle %d, ring cycle %d)" % ((labels[0],) + traces[0].end + (labels[1],) + traces[1].end))
            return "different", lines, allowed
        lines.append("%d changes, end at %d ps (clk cycle %d, ring cycle %d)" % ((traces[0].changes,) + traces[0].end))
        for allowance, count in allowed.items():
            lines.append("%d allowed difference%s in the %s" % (count, "" if count == 1 else "s", allowance))
        return "same", lines, allowed
    except (TraceError, OSError, UnicodeDecodeError) as error:
        return "unreadable", [str(error)], allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="folder of the reference traces (RUN.trace)")
    parser.add_argument("design", type=Path, help="folder of the traces to check")
    parser.add_argument("--design-file", type=Path,
                        help="design file whose bench plusargs name the runs that must be there")
    parser.add_argument("--labels", default="reference,design", help="names of the two folders in the report")
    parser.add_argument("--allow-read", type=Allowance, action="append", default=[], metavar="ADDRESS:BYTE:MASK",
                        help="bits that may differ in a byte of a register's read word on ring_out_data (hex)")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")
    if len(labels) != 2:
        parser.error("--labels takes two names")

    if arguments.design_file:
        plusargs = json.loads(arguments.design_file.read_text())["bench"]["plusargs"]
        runs = [text.split("=", 1)[1] for text in plusargs if text.startswith("+test=")]
    else:
        runs = sorted({path.stem for folder in (arguments.reference, arguments.design)
                       for path in folder.glob("*.trace")})
    if not runs:
        print("port trace: no runs to compare")
        return 1

    results = []
    allowed_total = {allowance: 0 for allowance in arguments.allow_read}
    for run in runs:
        paths = [folder / (run + ".trace") for folder in (arguments.reference, arguments.design)]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            result, lines = "missing", ["no trace " + " ".join(missing)]
        else:
            result, lines, allowed = compare_run(paths[0], paths[1], labels, arguments.allow_read)
            for allowance, count in allowed.items():
                allowed_total[allowance] += count
        results.append((run, result, lines))
        print("%s: %s" % (run, result))
        for line in lines:
            print("    " + line)

    print()
    print("%-14s %s" % ("run", "result"))
    for run, result, _ in results:
        print("%-14s %s" % (run, result))
    counts = {name: sum(1 for _, result, _ in results if result == name)
              for name in ("same", "different", "missing", "unreadable")}
    for allowance, count in allowed_total.items():
        print("port trace: %d allowed difference%s in the %s" % (count, "" if count == 1 else "s", allowance))
    print("port trace: %d runs, %d the same, %d different, %d missing, %d unreadable" % (
        len(results), counts["same"], counts["different"], counts["missing"], counts["unreadable"]))
    return 0 if counts["same"] == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
