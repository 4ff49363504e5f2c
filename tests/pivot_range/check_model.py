#!/usr/bin/env python3
"""Model check of the pivot range: every pivot that the check accepts gets an accurate reciprocal square root.

Usage: python3 tests/pivot_range/check_model.py SOURCES

SOURCES is a folder of sources whose model/ is imported: release 3.3's,
1.4's or 2.1's (build/eco3/src, build/eco4/src, build/grade_pivot/src),
on which every check passes, or a release that accepts exponent 252, such
as 3.2's, 1.3's or 2.0's (build/wide/src, build/eco2/src, the project's
root), on which the first two fail. Exit status 1 on a failed
check. The checks:

1. Every pivot that pivot_ok accepts, among the 8,192 values below 2^126
   (biased exponent 252 from 0x7E7FE000), the 8,192 below 2^125, the
   8,192 from 2^-125 up and 4,000 drawn over the whole range, gets
   |rsqrt(s) sqrt(s) - 1| below 4 x 2^-24.
2. The runs of the bench's cases at the top of the range (damping factors
   0x7E7FFFFF and 0x7E7FFD09, tests/pivot_range/gen_cases.py) end in
   PIVOT_ERROR at row 0.
3. A run with the largest damping factor that the check accepts,
   0x7DFFFFFF, updates coefficient 0 to within 1e-5 of c + mu (A + lambda
   I)^-1 b, solved in double precision from the same A and b.
"""

import math
import pathlib
import sys

import numpy as np

sys.dont_write_bytecode = True
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import gen_cases  # noqa: E402

BOUND = 4 * 2.0 ** -24
TOP_ACCEPTED = 0x7DFFFFFF


def rsqrt_error(model, fp32, bits):
    return abs(fp32.to_float(model.rsqrt(bits)) * math.sqrt(fp32.to_float(bits)) - 1.0)


def check_accepted_accurate(model, fp32):
    rng = np.random.default_rng(11)
    pivots = list(range(0x7E7FE000, 0x7E800000)) + list(range(0x7DFFE000, 0x7E000000)) \
        + list(range(0x01000000, 0x01002000)) + rng.integers(0x00800000, 0x7F800000, size=4000).tolist()
    accepted = [bits for bits in pivots if model.pivot_ok(bits)]
    wrong = [bits for bits in accepted if rsqrt_error(model, fp32, bits) >= BOUND]
    if wrong:
        return [f"check 1: {len(wrong)} accepted pivots get an inaccurate reciprocal square root, "
                f"from {wrong[0]:08x} to {wrong[-1]:08x} (error {rsqrt_error(model, fp32, wrong[0]):.3g} "
                f"at {wrong[0]:08x})"]
    print(f"check 1: {len(accepted)} of {len(pivots)} pivots accepted, each within {BOUND:.3g}")
    return []


def check_cases_refused(model):
    failures = []
    for name, damping in gen_cases.DAMPINGS.items():
        _, result = gen_cases.build(model, damping)
        row = result.solves[0].pivot_row if result.solves else None
        if result.status != model.PIVOT_ERROR or row != 0:
            failures.append(f"check 2: {name} ends in {model.STATUS_NAMES[result.status]}, pivot row {row}, "
                            f"not PIVOT_ERROR at row 0")
        else:
            print(f"check 2: {name} ends in PIVOT_ERROR at row 0")
    return failures


def check_top_update(model, fp32):
    words = gen_cases.capture_words(model)
    config = model.Config(damping=TOP_ACCEPTED, step=gen_cases.STEP, threshold=0, iter_limit=1,
                          settle=gen_cases.SETTLE, branch=gen_cases.BRANCH, load_identity=True)
    result = model.Core().run(config, lambda index, coefficients: words)
    if not result.solves or result.solves[0].coefficients is None:
        return [f"check 3: damping {TOP_ACCEPTED:08x} ends in {model.STATUS_NAMES[result.status]} without an update"]
    converted = model.run_passes(words).converted
    terms = model.TERMS
    matrix = np.zeros((terms, terms), dtype=complex)
    for i in range(terms):
        for j in range(i, terms):
            re, im = (fp32.to_float(part) for part in converted[model.gram_entry(i, j)])
            matrix[i, j] = complex(re, im)
            matrix[j, i] = complex(re, -im)
    vector = np.array([complex(*(fp32.to_float(part) for part in converted[1 + i])) for i in range(terms)])
    damping = fp32.to_float(TOP_ACCEPTED)
    reference = np.linalg.solve(matrix + damping * np.eye(terms), vector) * fp32.to_float(gen_cases.STEP)
    start = fp32.to_float(model.IDENTITY[0][0])
    got = fp32.to_float(result.solves[0].updated[0][0])
    expected = start + reference[0].real
    if not abs(got - expected) <= 1e-5:
        return [f"check 3: coefficient 0 is {got:.9g}, {got - expected:.3g} from {expected:.9g}"]
    print(f"check 3: damping {TOP_ACCEPTED:08x} updates coefficient 0 to {got:.9g}, "
          f"{got - expected:.3g} from double precision")
    return []


def main(argv):
    if len(argv) != 1:
        print(__doc__.split("\n\n")[1])
        return 2
    model, _ = gen_cases.load_model(argv[0])
    fp32 = sys.modules[model.__name__.rsplit(".", 1)[0] + ".fp32"]
    failures = check_accepted_accurate(model, fp32) + check_cases_refused(model) + check_top_update(model, fp32)
    for failure in failures:
        print("FAIL " + failure)
    print(f"pivot range: {'FAIL' if failures else 'PASS'}, model of {argv[0]}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
