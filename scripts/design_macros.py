#!/usr/bin/env python3
"""RAM masters of a design file, or the paths of their simulation models."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file")
    parser.add_argument("--models", action="store_true", help="print the model of each master")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    macros = design.get("macros", [])
    if not macros:
        print("design macros: %s names no macros" % arguments.design, file=sys.stderr)
        return 1
    if not arguments.models:
        print(" ".join(macros))
        return 0

    # The models stand in rtl/macros of the tree that holds the design's RTL
    roots = {name[:name.rindex("rtl/")] for name in design["files"] if "rtl/" in name}
    if len(roots) != 1:
        print("design macros: the RTL of %s is not in one tree" % arguments.design, file=sys.stderr)
        return 1
    root = roots.pop()
    models = []
    for macro in macros:
        model = Path(root) / "rtl" / "macros" / (macro + ".sv")
        if not model.is_file():
            print("design macros: no model %s for %s" % (model, macro), file=sys.stderr)
            return 1
        models.append(str(model))
    print(" ".join(models))
    return 0


if __name__ == "__main__":
    sys.exit(main())
