#!/usr/bin/env python3
"""Row room of each region of the wide capture floorplan against the units' cell area."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ("u_capture", "u_basis", "u_lane_0", "u_lane_1", "u_lane_2", "u_int2fp", "u_solve",
         "u_coef_out", "u_seq", "u_ring", "u_cdc")
SKIPPED = ("TAPCELL", "FILLER", "DECAP", "fakeram")
ROW_HEIGHT = 0.27
SITE = 0.054
HALO = 2.0

# Where the units should land, as shares of each unit's area. Cells of the
# top level and the spares are spread by room.
PLAN = {
    "southeast": {"u_basis": 1.0, "u_capture": 1.0, "u_lane_2": 1.0, "u_lane_1": 0.5},
    "elbow": {"u_lane_0": 1.0, "u_lane_1": 0.5},
    "north": {"u_solve": 0.6, "u_int2fp": 1.0, "u_coef_out": 1.0, "u_seq": 1.0},
    "west channel": {"u_solve": 0.4, "u_cdc": 0.5},
    "ring corner": {"u_ring": 1.0, "u_cdc": 0.5},
}
# Release 3.1's plan had the wide RAM at the elbow, where the southeast
# quarter is cut off and must hold the basis generator and every lane
REJECTED = {"southeast": {"u_basis": 1.0, "u_capture": 1.0, "u_lane_0": 1.0, "u_lane_1": 1.0, "u_lane_2": 1.0}}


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


def unit_areas(def_path, sizes):
    text = Path(def_path).read_text()
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if match is None:
        raise ValueError("no COMPONENTS in %s" % def_path)
    areas = defaultdict(float)
    places = []
    for component in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", match.group(1), re.M | re.S):
        name, master, rest = component.groups()
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            raise ValueError("no LEF size of %s" % master)
        width, height = sizes[master]
        unit = next((unit for unit in UNITS if name.startswith(unit + ".") or name.startswith(unit + "/")), "top")
        areas[unit] += width * height
        location = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if location:
            places.append((unit, width * height, int(location.group(1)) / 1000.0 + width / 2,
                           int(location.group(2)) / 1000.0 + height / 2))
    return areas, places


def plan_geometry(outline, sizes, pin_edge_x):
    die_width = float(outline["die_width"])
    die_height = float(outline["die_height"])
    notch_x = float(outline["notch_x"])
    notch_y = float(outline["notch_y"])
    margin = float(outline["core_margin"])
    core_right = margin + math.floor((die_width - 2 * margin) / SITE) * SITE
    core_top = margin + math.floor((die_height - 2 * margin) / ROW_HEIGHT) * ROW_HEIGHT
    south_y = math.ceil(margin / 0.048) * 0.048

    capture_width, capture_height = sizes[outline["capture_master"]]
    workspace_width, workspace_height = sizes["fakeram_256x128"]
    coef_width, coef_height = sizes["fakeram7_128x64"]
    capture_x = math.floor((pin_edge_x - capture_width) / SITE) * SITE
    coef_y = math.floor((core_top - coef_height) / 0.048) * 0.048
    workspace_y = coef_y - 3.984 - workspace_height
    macros = {
        "capture": (capture_x, south_y, capture_x + capture_width, south_y + capture_height),
        "workspace": (margin, workspace_y, margin + workspace_width, workspace_y + workspace_height),
        "coefficient": (margin, coef_y, margin + coef_width, coef_y + coef_height),
    }

    # Free row stretches, cut by the notch and the macros' keep-outs
    stretches = []
    y = margin
    while y + ROW_HEIGHT <= core_top + 1e-6:
        right = core_right
        if y + ROW_HEIGHT > notch_y - margin + 1e-6:
            right = notch_x - margin
        cuts = sorted((box[0] - HALO, box[2] + HALO) for box in macros.values()
                      if box[1] - HALO < y + ROW_HEIGHT and y < box[3] + HALO)
        start = margin
        for cut_left, cut_right in cuts:
            if cut_left > start:
                stretches.append((start, min(cut_left, right), y))
            start = max(start, cut_right)
        if start < right:
            stretches.append((start, right, y))
        y += ROW_HEIGHT

    capture = macros["capture"]
    workspace = macros["workspace"]
    capture_east = capture[2] + HALO
    capture_top = capture[3] + HALO
    west_x = workspace[2] + HALO
    regions = {
        "southeast": lambda x, y: x >= notch_x and y < notch_y,
        "elbow": lambda x, y: capture_east <= x < notch_x,
        "north": lambda x, y: west_x <= x < capture_east and y >= capture_top,
        "west channel": lambda x, y: west_x <= x < capture[0] and y < capture_top,
        "ring corner": lambda x, y: x < west_x and y < workspace[1],
    }
    return macros, stretches, regions


def room_by_region(stretches, regions):
    room = defaultdict(float)
    step = SITE
    for left, right, y in stretches:
        x = left
        while x < right - 1e-9:
            width = min(step, right - x)
            centre = (x + width / 2, y + ROW_HEIGHT / 2)
            region = next((name for name, inside in regions.items() if inside(*centre)), "other")
            room[region] += width * ROW_HEIGHT
            x += step
    return room


def planned_load(plan, areas, room):
    load = defaultdict(float)
    placed = defaultdict(float)
    for region, shares in plan.items():
        for unit, share in shares.items():
            load[region] += share * areas[unit]
            placed[unit] += share
    spread = sum(area for unit, area in areas.items() if placed[unit] == 0)
    total_room = sum(room.values())
    if plan is PLAN:
        for region in room:
            load[region] += spread * room[region] / total_room
    return load


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--outline", required=True, help="outline settings of the wide floorplan")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--areas-def", required=True, help="placed DEF whose unit areas are planned with")
    parser.add_argument("--placed-def", help="placed DEF of the wide floorplan, to compare with the plan")
    arguments = parser.parse_args()

    try:
        outline = read_outline(arguments.outline)
        sizes = read_sizes(arguments.lef)
        areas, _ = unit_areas(arguments.areas_def, sizes)
        notch_x = float(outline["notch_x"])
        chosen_edge = notch_x - float(outline["capture_pin_gap"])
        macros, stretches, regions = plan_geometry(outline, sizes, chosen_edge)
        room = room_by_region(stretches, regions)
    except (OSError, KeyError, ValueError) as error:
        print("region table: FAIL, could not run:", repr(error))
        return 2

    print("unit areas of %s (um2)" % arguments.areas_def)
    for unit in sorted(areas, key=lambda unit: -areas[unit]):
        print("  %-12s %7.0f" % (unit, areas[unit]))
    print("  %-12s %7.0f" % ("all", sum(areas.values())))

    box = macros["capture"]
    print("chosen: capture RAM at x %.2f to %.2f um, pin edge %.2f um west of the notch line"
          % (box[0], box[2], notch_x - box[2]))
    load = planned_load(PLAN, areas, room)
    actual = None
    if arguments.placed_def:
        _, places = unit_areas(arguments.placed_def, sizes)
        actual = defaultdict(float)
        for _, area, x, y in places:
            actual[next((name for name, inside in regions.items() if inside(x, y)), "other")] += area
    print("%-13s %8s %10s %6s%s" % ("region", "room um2", "planned um2", "fill", "   placed um2  fill" if actual else ""))
    for region in list(regions) + (["other"] if room.get("other") else []):
        line = "%-13s %8.0f %10.0f %5.1f%%" % (region, room[region], load[region],
                                               100 * load[region] / room[region] if room[region] else 0)
        if actual is not None:
            line += "   %10.0f %5.1f%%" % (actual[region], 100 * actual[region] / room[region] if room[region] else 0)
        print(line)
        if region in PLAN:
            print("    " + ", ".join("%s %.0f" % (unit, share * areas[unit]) for unit, share in PLAN[region].items()))
    print("%-13s %8.0f %10.0f %5.1f%%" % ("L", sum(room.values()), sum(load.values()),
                                          100 * sum(load.values()) / sum(room.values())))

    # The position at the elbow, pin edge at the notch line less the halo
    elbow_edge = notch_x - HALO - 0.05
    _, elbow_stretches, elbow_regions = plan_geometry(outline, sizes, elbow_edge)
    elbow_room = room_by_region(elbow_stretches, elbow_regions)
    elbow_load = planned_load(REJECTED, areas, elbow_room)
    print("rejected: pin edge at x %.2f um, southeast quarter %.0f um2 of rows holding %.0f um2, %.1f%%"
          % (elbow_edge, elbow_room["southeast"], elbow_load["southeast"],
             100 * elbow_load["southeast"] / elbow_room["southeast"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
