#!/usr/bin/env python3
"""Give the block's abstract LEF its L-shaped outline and a free notch."""

import argparse
import re
import sys
from pathlib import Path


def read_outline(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return {name: float(values[name]) for name in ("die_width", "die_height", "notch_x", "notch_y")}


def outside_notch(box, notch_x, notch_y):
    """The parts of a rectangle that lie outside the northeast notch."""
    x0, y0, x1, y1 = box
    parts = []
    if y0 < notch_y:
        parts.append((x0, y0, x1, min(y1, notch_y)))
    if y1 > notch_y and x0 < notch_x:
        parts.append((x0, max(y0, notch_y), min(x1, notch_x), y1))
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def number(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="abstract LEF as the router wrote it")
    parser.add_argument("--outline", required=True, help="outline settings of the level (flow/outline.tcl or its own)")
    parser.add_argument("--free-layer", action="append", default=[],
                        help="layer that keeps no obstruction, because only supply pins lie on it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = read_outline(args.outline)
    width, height = outline["die_width"], outline["die_height"]
    notch_x, notch_y = outline["notch_x"], outline["notch_y"]

    lines = Path(args.raw).read_text().splitlines()
    size = [line for line in lines if line.split()[:1] == ["SIZE"]]
    if len(size) != 1:
        sys.exit("%s: expected one SIZE line" % args.raw)
    words = size[0].split()
    if abs(float(words[1]) - width) > 1e-3 or abs(float(words[3]) - height) > 1e-3:
        sys.exit("%s: SIZE %s BY %s is not the die of %s" % (args.raw, words[1], words[3], args.outline))

    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
        end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    except StopIteration:
        sys.exit("%s: no OBS section" % args.raw)

    # Obstructions clipped to the L
    obstructions = ["  OBS"]
    layer = None
    kept = clipped = 0
    for line in lines[start + 1:end]:
        words = line.replace(";", " ").split()
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in args.free_layer:
                obstructions.append("    LAYER %s ;" % layer)
        elif words[0] == "RECT":
            if layer in args.free_layer:
                continue
            box = tuple(float(value) for value in words[1:5])
            parts = outside_notch(box, notch_x, notch_y)
            if parts != [box]:
                clipped += 1
            for part in parts:
                obstructions.append("     RECT  %s ;" % " ".join(number(value) for value in part))
                kept += 1
        else:
            sys.exit("%s: cannot read obstruction line '%s'" % (args.raw, line.strip()))

    # The L on the OVERLAP layer, counterclockwise from the origin
    corners = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    obstructions.append("    LAYER OVERLAP ;")
    obstructions.append("     POLYGON  %s ;" % " ".join("%s %s" % (number(x), number(y)) for x, y in corners))
    obstructions.append("  END")

    # The kit's technology LEF leaves the OVERLAP layer commented out, so
    # the abstract declares it ahead of the macro.
    macro = next(index for index, line in enumerate(lines) if line.startswith("MACRO "))
    head = lines[:macro]
    head[1:1] = ["# OVERLAP outline and notch clip added by flow/handoff_lef.py"]
    layer_block = ["LAYER OVERLAP", "  TYPE OVERLAP ;", "END OVERLAP", ""]
    text = head + layer_block + lines[macro:start] + obstructions + lines[end + 1:]
    Path(args.out).write_text("\n".join(text) + "\n")
    print("%s: %d obstruction rectangles over the L, %d clipped at the notch, layers left free: %s"
          % (args.out, kept, clipped, " ".join(args.free_layer) or "none"))


if __name__ == "__main__":
    main()
