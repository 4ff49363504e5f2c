#!/usr/bin/env python3
"""Check that every pin the timer did not take from the activity file has the file's activity anyway."""

import argparse
import sys

from power_breakdown import InputError, read_saif

# The timer gives its own clock activity to the pins of the ungated trees,
# from the constraint's period. With clocks defined it propagates activity
# from the inputs and the flops only, so the RAMs' read data and the logic
# fed by it alone stay unknown, at zero, whatever the file says.
CLOCK_TOLERANCE = 0.01


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="SAIF that the power was computed from")
    parser.add_argument("scope", help="the block's instance in the SAIF")
    parser.add_argument("pins", help="pins with another origin: pin, density, duty, origin")
    parser.add_argument("--allow-zeroed", action="store_true",
                        help="count toggling pins that the timer left at zero instead of failing on them")
    arguments = parser.parse_args()

    try:
        toggles, _, seconds = read_saif(arguments.activity, arguments.scope)
    except (InputError, OSError) as error:
        print("activity_check: FAIL %s" % error)
        return 1
    counts = {}
    faults = []
    worst = 0.0
    zeroed = []
    with open(arguments.pins) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["pin", "density", "duty", "origin"]:
            print("activity_check: FAIL %s has no header" % arguments.pins)
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                print("activity_check: FAIL %s:%d: unparsed line %r" % (arguments.pins, number, line.strip()))
                return 1
            name, density, _, origin = fields
            instance, _, pin = name.rpartition("/")
            counts[origin] = counts.get(origin, 0) + 1
            if (instance, pin) not in toggles:
                faults.append("%s is not in the file" % name)
                continue
            expected = toggles[(instance, pin)] / seconds
            if origin == "clock":
                gap = abs(float(density) - expected) / expected if expected > 0 else float("inf")
                worst = max(worst, gap)
                if gap > CLOCK_TOLERANCE:
                    faults.append("%s has clock activity %s/s, the file %.4g/s" % (name, density, expected))
            elif origin in ("unknown", "constant"):
                if expected != 0:
                    zeroed.append((name, expected))
                    if not arguments.allow_zeroed:
                        faults.append("%s is %s to the timer but toggles %.4g/s in the file" % (name, origin, expected))
            else:
                faults.append("%s has activity from %s" % (name, origin))
    summary = ", ".join("%d %s" % (count, origin) for origin, count in sorted(counts.items()))
    if faults:
        print("activity_check: FAIL %d of %s: %s" % (len(faults), summary or "no pins", "; ".join(faults[:5])))
        return 1
    if zeroed:
        print("activity_check: %d pins toggle in the file but are at zero to the timer, %.4g toggles/s together, "
              "busiest %s" % (len(zeroed), sum(rate for _, rate in zeroed), max(zeroed, key=lambda item: item[1])[0]))
    print("activity_check: pass, %s pins as in the file (clock pins within %.2f%%)%s"
          % (summary or "no other", worst * 100, ", less those at zero" if zeroed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
