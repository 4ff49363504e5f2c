#!/usr/bin/env python3
"""Bench cases of the pivot range at its top, written with a given model.

Usage: python3 tests/pivot_range/gen_cases.py SOURCES [--out DIR] [--check]

SOURCES is a folder of patched sources whose model/ is imported (release
3.3's, build/eco3/src; releases 1.4's and 2.1's write the same files). Each case is a folder for the bench's +cases=
plusarg: a pivot/ case that the bench's pivot run plays, and a copy of the
project's pass0/ case, which that run reads from the same folder. With
--check the cases are written to a scratch folder and compared with the
committed ones.

The cases are those of the specification's pivot check at its top: the
capture of the statement of work's sizes with u random in +-6000 on I and
Q, x = 2u, y = 0 and v random, so that the error e = 2u and the
correlations b are large; the damping factor alone sets the pivot of row 0
(A_00 is below one unit in the last place of the damping factor), so the
pivot equals DAMPING.
"""

import argparse
import filecmp
import importlib
import pathlib
import shutil
import sys
import tempfile

import numpy as np

sys.dont_write_bytecode = True
ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
CASES = HERE / "cases"
PASS0 = ROOT / "tests" / "cases" / "pass0"

# Damping factors, and the status that the specification gives for each
DAMPINGS = {
    # the largest binary32 below 2^126, biased exponent 252
    "damping_7e7fffff": 0x7E7FFFFF,
    # the smallest value of exponent 252 whose reciprocal square root the
    # Newton steps get wrong
    "damping_7e7ffd09": 0x7E7FFD09,
}
STEP = 0x7A800000      # 2^118
SETTLE = 200
BRANCH = 1
SEED = 37


def load_model(sources):
    sys.path.insert(0, str(pathlib.Path(sources).resolve()))
    try:
        model = importlib.import_module("model.dpd_model")
        generator = importlib.import_module("model.gen_cases")
    finally:
        sys.path.pop(0)
    return model, generator


def capture_words(model):
    rng = np.random.default_rng(SEED)
    size = model.SAMPLES
    u = (rng.integers(-6000, 6001, size=size), rng.integers(-6000, 6001, size=size))
    x = (2 * u[0], 2 * u[1])
    v = (rng.integers(-6000, 6001, size=size), rng.integers(-6000, 6001, size=size))
    zero = np.zeros(size, dtype=np.int64)
    return model.pack_capture(x, u, v, (zero, zero))


def build(model, damping):
    words = capture_words(model)
    config = model.Config(damping=damping, step=STEP, threshold=0, iter_limit=1, settle=SETTLE,
                          cap_timeout=0, branch=BRANCH, load_identity=True)
    result = model.Core().run(config, lambda index, coefficients: words)
    return config, result


def write(root, model, generator):
    for name, damping in DAMPINGS.items():
        config, result = build(model, damping)
        folder = root / name
        (folder / "pivot").mkdir(parents=True, exist_ok=True)
        for file_name, lines in generator.case_lines(config, result).items():
            (folder / "pivot" / file_name).write_text("\n".join(lines) + "\n")
        generator.replay(folder / "pivot")
        shutil.copytree(PASS0, folder / "pass0", dirs_exist_ok=True)
        row = result.solves[0].pivot_row if result.solves else None
        print(f"{name}: {model.STATUS_NAMES[result.status]}, pivot row {row}, {len(result.captures)} captures, "
              f"{len(result.sets)} sets")


def compare(generated, committed):
    stale = []
    for path in sorted(generated.rglob("*")):
        if path.is_file():
            other = committed / path.relative_to(generated)
            if not other.is_file() or not filecmp.cmp(path, other, shallow=False):
                stale.append(str(other))
    for path in sorted(committed.rglob("*")):
        if path.is_file() and not (generated / path.relative_to(committed)).is_file():
            stale.append(f"{path} (not generated)")
    return stale


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sources", help="folder of patched sources with model/")
    parser.add_argument("--out", default=str(CASES))
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args(argv)
    model, generator = load_model(arguments.sources)
    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            write(pathlib.Path(scratch), model, generator)
            stale = compare(pathlib.Path(scratch), pathlib.Path(arguments.out))
        for path in stale:
            print(f"differs: {path}")
        print("pivot range cases: " + ("stale" if stale else "up to date"))
        return 1 if stale else 0
    write(pathlib.Path(arguments.out), model, generator)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
