#!/usr/bin/env python3
"""Cases of the release comparison's stream runs: gen_streams.py --out FOLDER [RUN...]"""

import argparse
import itertools
import pathlib
import shutil
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))

from model import dpd_model as model  # noqa: E402
from model import fp32, gen_cases, pa_loop  # noqa: E402

STREAMS = ("x", "u", "v", "y")
PERIOD = 1 << 13
CAPTURE_SPACING = 2048
THRESHOLD = fp32.from_float(0.5)


# Stimulus

def tone_stream(rng, count, rms, peak):
    """count tones on distinct bins of PERIOD, random in level and phase, in Q1.15."""
    bins = rng.choice(np.arange(-PERIOD // 3, PERIOD // 3), size=count, replace=False)
    levels = rng.uniform(0.5, 1.0, size=count)
    phases = rng.uniform(0.0, 2.0 * np.pi, size=count)
    times = np.arange(PERIOD)
    signal = np.zeros(PERIOD, dtype=complex)
    for frequency, level, phase in zip(bins, levels, phases):
        signal += level * np.exp(1j * (2.0 * np.pi * frequency * times / PERIOD + phase))
    signal *= rms / np.sqrt(np.mean(np.abs(signal) ** 2))
    magnitude = np.abs(signal)
    over = magnitude > peak
    signal[over] *= peak / magnitude[over]
    return pa_loop.quantize(signal)


def observed(u, v, amplifier):
    return pa_loop.quantize(amplifier(pa_loop.complex_of(u), pa_loop.complex_of(v)))


def noise_streams(seed):
    x = pa_loop.reference_stream(seed, PERIOD, 0.30, 0.25, 0.95)
    u = pa_loop.reference_stream(seed + 1, PERIOD, 0.20, 0.30, 0.95)
    v = pa_loop.reference_stream(seed + 2, PERIOD, 0.40, 0.20, 0.95)
    return x, u, v, observed(u, v, pa_loop.PowerAmplifier())


def tone_streams(seed):
    rng = np.random.default_rng(seed)
    x = tone_stream(rng, 9, 0.28, 0.9)
    u = tone_stream(rng, 13, 0.25, 0.9)
    v = tone_stream(rng, 7, 0.22, 0.9)
    amplifier = pa_loop.PowerAmplifier(crosstalk=0.05 - 0.03j, intermod=-0.4 + 0.1j)
    return x, u, v, observed(u, v, amplifier)


# Run name: streams, seed and STEP
RUNS = {
    "streams_noise": (noise_streams, 21, fp32.ONE),
    "streams_tones": (tone_streams, 22, fp32.from_float(0.25)),
}


# Samples apart

def set_apart(streams):
    """Moves a component down by one LSB wherever it meets the same component
    of a stream before it. The moves go one way, so each earlier stream is
    met at most once."""
    for part in range(2):
        values = [stream[part] for stream in streams]
        for index in range(1, len(values)):
            for _ in range(index + 1):
                clash = np.zeros(len(values[index]), dtype=bool)
                for earlier in values[:index]:
                    clash |= values[index] == earlier
                if not clash.any():
                    break
                values[index][clash] -= np.where(values[index][clash] > -32768, 1, -1)


def check_apart(words, label):
    streams = model.unpack_capture(words)
    for (first, a), (second, b) in itertools.combinations(zip(STREAMS, streams), 2):
        for part, name in enumerate(("I", "Q")):
            same = np.flatnonzero(a[part] == b[part])
            if len(same):
                raise ValueError("%s: %s and %s have the same %s at sample %d" % (label, first, second, name, same[0]))


def captures_of(build, seed):
    periodic = build(seed)
    captures = []
    for index in range(2):
        window = np.arange(index * CAPTURE_SPACING, index * CAPTURE_SPACING + model.SAMPLES) % PERIOD
        streams = [(np.array(real[window]), np.array(imag[window])) for real, imag in periodic]
        set_apart(streams)
        captures.append(model.pack_capture(*streams))
    return captures


# Swaps between two streams

def swapped(words, first, second):
    streams = list(model.unpack_capture(words))
    streams[first], streams[second] = streams[second], streams[first]
    return model.pack_capture(*streams)


def first_set(words, config):
    passes = model.run_passes(words)
    outcome = model.solve(passes.converted, list(model.IDENTITY), config.damping, config.step)
    sent = None
    if outcome.coefficients is not None:
        sent = [model.coef_data(pair) for pair in outcome.coefficients]
    return passes.energy, outcome.status, sent


def swap_effects(words, config):
    """For every pair of streams swapped in the capture: whether E or only the set moves."""
    energy, status, sent = first_set(words, config)
    effects = []
    for first, second in itertools.combinations(range(4), 2):
        pair = "%s-%s" % (STREAMS[first], STREAMS[second])
        swapped_energy, swapped_status, swapped_sent = first_set(swapped(words, first, second), config)
        if (swapped_status, swapped_sent) == (status, sent):
            raise ValueError("swapping %s leaves the first set as it is" % pair)
        effects.append("%s %s" % (pair, "E" if swapped_energy != energy else "set"))
    return effects


# Cases

def write_run(name, out):
    build, seed, step = RUNS[name]
    captures = captures_of(build, seed)
    for index, words in enumerate(captures):
        check_apart(words, "%s capture %d" % (name, index))

    # Branch 1 without load-identity, as the bench's workload run needs
    config = model.Config(damping=gen_cases.DAMPING, step=step, threshold=THRESHOLD, iter_limit=1,
                          settle=gen_cases.SETTLE, cap_timeout=0, branch=1, load_identity=False)
    result = gen_cases.core_for(config).run(config, lambda index, coefficients: captures[index + 1])
    if result.status != model.LIMIT or len(result.captures) != 2 or len(result.sets) != 1:
        raise ValueError("%s: %s with %d sets" % (name, model.STATUS_NAMES[result.status], len(result.sets)))
    if result.energies[0] == result.energies[1]:
        raise ValueError("%s: both captures have the same E" % name)
    clamped = [index for index, pair in enumerate(result.sets[0]) if set(pair) & {model.COEF_MAX, model.COEF_MIN}]
    if clamped:
        raise ValueError("%s: the set is clamped at terms %s" % (name, clamped))
    effects = swap_effects(captures[0], config)

    folder = out / name / "workload"
    folder.mkdir(parents=True)
    for file_name, lines in gen_cases.case_lines(config, result).items():
        (folder / file_name).write_text("\n".join(lines) + "\n")
    gen_cases.replay(folder)

    # The workload run reads the pass0 case from the same folder
    shutil.copytree(ROOT / "tests" / "cases" / "pass0", out / name / "pass0")
    energies = " ".join("%.6g" % fp32.to_float(energy) for energy in result.energies)
    print("%s: LIMIT, E %s, swaps %s" % (name, energies, ", ".join(effects)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder that receives one case folder per run")
    parser.add_argument("runs", nargs="*", help="runs to write, all by default")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    names = arguments.runs or list(RUNS)
    try:
        for name in names:
            if name not in RUNS:
                raise ValueError("no run named %s" % name)
            shutil.rmtree(out / name, ignore_errors=True)
            write_run(name, out)
    except (ValueError, AssertionError, OSError) as error:
        print("gen_streams: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
