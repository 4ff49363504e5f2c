#!/usr/bin/env python3
"""Design file of the patched sources: the patched design.json with every path moved into its folder."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of the patched sources, or with --list the design file")
    parser.add_argument("--list", action="store_true", help="print the RTL files of a written design file")
    parser.add_argument("--sources", action="store_true",
                        help="print every file that a design file names: RTL, bench and the bench's data")
    arguments = parser.parse_args()
    if arguments.list:
        design = json.loads(Path(arguments.source).read_text())
        print(" ".join(design["files"]))
        return 0
    if arguments.sources:
        design = json.loads(Path(arguments.source).read_text())
        bench = design["bench"]
        named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
        found = set()
        for name in named:
            path = Path(name)
            if path.is_dir():
                found.update(str(item) for item in path.rglob("*") if item.is_file())
            elif path.is_file():
                found.add(name)
            else:
                print("eco design: %s names %s, which is not there" % (arguments.source, name), file=sys.stderr)
                return 1
        print(" ".join(sorted(found)))
        return 0
    folder = Path(arguments.source)
    design = json.loads((folder / "design.json").read_text())

    def moved(path):
        return str(folder / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc"):
        bench[key] = [moved(path) for path in bench[key]]

    # A copy that carries the model (ECO 2 patches it) names its own
    if "model" in design and (folder / design["model"]).is_file():
        design["model"] = moved(design["model"])

    # The bench reads its cases from the project's own folder, so a patch
    # must leave them as they are.
    for data in bench["data"]:
        for path in sorted(Path(data).rglob("*")):
            copy = folder / path
            if path.is_file() and (not copy.is_file() or copy.read_bytes() != path.read_bytes()):
                print("eco design: the patch changes %s, which the bench reads from the project's folder" % path,
                      file=sys.stderr)
                return 1
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
