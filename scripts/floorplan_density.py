#!/usr/bin/env python3
"""Cell area by quarter of the L against its free rows, and the densest placement bins."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ("u_capture", "u_basis", "u_lane_0", "u_lane_1", "u_lane_2", "u_int2fp", "u_solve",
         "u_coef_out", "u_seq", "u_ring", "u_cdc", "spare_")
FILL_MASTERS = ("FILLER", "DECAP")


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    if match is None:
        raise ValueError("no %s section" % name)
    return match.group(1)


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit.rstrip("_")
    return "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin edge in um")
    parser.add_argument("--top", type=int, default=5, help="densest bins to list")
    arguments = parser.parse_args()

    outline = read_outline(arguments.outline)
    notch_x = float(outline["notch_x"])
    notch_y = float(outline["notch_y"])
    sizes = read_sizes(arguments.lef)
    text = Path(arguments.def_file).read_text()
    scale = 1.0 / int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))

    def quarter(x, y):
        if x < notch_x and y >= notch_y:
            return "northwest"
        return "southwest" if x < notch_x else "southeast"

    # Free rows, cut at the quarter lines and split into bins
    room = defaultdict(float)
    bin_room = defaultdict(float)
    step = arguments.bin
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site = sizes.get(match.group(1))
        x0, y0 = int(match.group(2)) * scale, int(match.group(3)) * scale
        width = int(match.group(4)) * int(match.group(5)) * scale
        height = site[1] if site else 0.27
        cuts = sorted({x0, x0 + width} | {value for value in (notch_x,) if x0 < value < x0 + width}
                      | {k * step for k in range(int(x0 // step) + 1, int((x0 + width) // step) + 1)})
        for left, right in zip(cuts, cuts[1:]):
            area = (right - left) * height
            room[quarter(left, y0)] += area
            bin_room[(int(left // step), int(y0 // step))] += area

    used = defaultdict(lambda: defaultdict(float))
    bin_used = defaultdict(float)
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+| \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name, master = match.group(1), match.group(2)
        if master.startswith("fakeram") or master.startswith(FILL_MASTERS):
            continue
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        width, height = sizes[master]
        x, y = int(match.group(3)) * scale, int(match.group(4)) * scale
        unit = "taps" if master.startswith("TAPCELL") else unit_of(name.replace("\\", ""))
        used[quarter(x + width / 2, y)][unit] += width * height
        bin_used[(int((x + width / 2) // step), int(y // step))] += width * height

    print("quarter     free rows um2  cell area um2  fill   largest units (um2)")
    for name in ("southeast", "southwest", "northwest"):
        total = sum(used[name].values())
        units = sorted(used[name].items(), key=lambda item: -item[1])[:4]
        print("%-11s %13.0f %14.0f %5.1f%%  %s" % (
            name, room[name], total, 100 * total / room[name] if room[name] else 0.0,
            ", ".join("%s %.0f" % item for item in units)))
    all_room = sum(room.values())
    all_used = sum(sum(units.values()) for units in used.values())
    print("%-11s %13.0f %14.0f %5.1f%%" % ("L", all_room, all_used, 100 * all_used / all_room))

    # Bins with at least half their area in rows
    full_bin = step * step
    dense = sorted(((bin_used[key] / bin_room[key], key) for key in bin_room if bin_room[key] >= 0.5 * full_bin),
                   reverse=True)
    print("densest %d of %d bins of %.0f x %.0f um (cell area over free rows):" % (
        min(arguments.top, len(dense)), len(dense), step, step))
    for density, (column, row) in dense[:arguments.top]:
        print("  x %5.0f to %5.0f, y %5.0f to %5.0f  %5.1f%%" % (
            column * step, (column + 1) * step, row * step, (row + 1) * step, 100 * density))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("floorplan_density: could not run:", repr(error))
        sys.exit(2)
