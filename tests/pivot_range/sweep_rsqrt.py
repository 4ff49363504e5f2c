#!/usr/bin/env python3
"""Every pivot of given biased exponents through the model's reciprocal square root.

Usage: python3 tests/pivot_range/sweep_rsqrt.py SOURCES EXPONENT[,EXPONENT...] [--processes N]

SOURCES is a folder of patched sources whose model/ is imported. For each
biased exponent all 2^23 fractions are computed, and the line gives the
largest |rsqrt(s) sqrt(s) - 1| with its pivot, and how many pivots are
above 2^-20 with the first and last of them. The reciprocal square root
does not depend on pivot_ok, so release 3.2's and release 3.3's models
give the same lines. It takes about 20 s an exponent on 12 processes.
"""

import argparse
import math
import multiprocessing
import pathlib
import sys

LIMIT = 2.0 ** -20
CHUNK = 1 << 16
MODEL = {}


def load(sources):
    sys.path.insert(0, str(pathlib.Path(sources).resolve()))
    from model import dpd_model, fp32
    MODEL["model"], MODEL["fp32"] = dpd_model, fp32


def chunk(job):
    sources, exponent, low = job
    if not MODEL:
        load(sources)
    model, fp32 = MODEL["model"], MODEL["fp32"]
    worst, worst_bits, over = 0.0, None, []
    for fraction in range(low, low + CHUNK):
        bits = (exponent << 23) | fraction
        error = abs(fp32.to_float(model.rsqrt(bits)) * math.sqrt(fp32.to_float(bits)) - 1.0)
        if error > worst:
            worst, worst_bits = error, bits
        if error > LIMIT:
            over.append(bits)
    return exponent, worst, worst_bits, over


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sources")
    parser.add_argument("exponents", help="biased exponents, with commas between them")
    parser.add_argument("--processes", type=int, default=12)
    arguments = parser.parse_args(argv)
    exponents = [int(text) for text in arguments.exponents.split(",")]
    if any(not 1 <= exponent <= 254 for exponent in exponents):
        print("sweep: a biased exponent of a positive normal number is 1 to 254")
        return 2
    jobs = [(arguments.sources, exponent, low) for exponent in exponents for low in range(0, 1 << 23, CHUNK)]
    with multiprocessing.Pool(arguments.processes) as pool:
        results = pool.map(chunk, jobs)
    for exponent in exponents:
        parts = [result for result in results if result[0] == exponent]
        worst, worst_bits = max((part[1], part[2]) for part in parts)
        over = sorted(bits for part in parts for bits in part[3])
        line = f"E={exponent}: worst |r sqrt(s) - 1| = {worst:.3e} at {worst_bits:08x}; {len(over)} above 2^-20"
        if over:
            line += f", first {over[0]:08x} last {over[-1]:08x}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
