#!/usr/bin/env bash
# Top-level testbench: tb/run.sh [--four-state | --random-start] [--seed N] [RUN...]
#
# Builds babbitt_dpd_tb on the RTL of design.json and runs the named runs
# (workload, pass0, ...), or every run of the "bench" entry. The default
# build is the two-state one that sign-off uses. --four-state runs the
# same bench in the four-state simulator, starting from unknown values,
# and --random-start the two-state one with every register and memory
# drawn at random from the seed. Exit status 1 if any run fails.
#
# BENCH_PERIOD_NS and BENCH_RING_PERIOD_NS set the clocks of every run
# (1.0 and 4.99 ns), BENCH_DESIGN another design file and BENCH_BUILD the
# build folder (build/tb), both relative to the repository root.
# BENCH_EXTRA_FILES adds sources to the bench (a bound tracer, say), and
# BENCH_PLUSARGS adds plusargs to every run, with {run} for its name.
set -euo pipefail

cd "$(dirname "$0")/.."

four_state=0
random_start=0
seed=1
runs=()
while [[ $# -gt 0 ]]; do
    case $1 in
        --four-state) four_state=1; shift ;;
        --random-start) random_start=1; shift ;;
        --seed) seed=$2; shift 2 ;;
        -h|--help) sed -n '2,15p' "$0"; exit 0 ;;
        *) runs+=("$1"); shift ;;
    esac
done

# Clocks
period_ns=${BENCH_PERIOD_NS:-1.0}
ring_period_ns=${BENCH_RING_PERIOD_NS:-4.99}
for value in "$period_ns" "$ring_period_ns"; do
    if ! python3 -c 'import sys; sys.exit(0 if float(sys.argv[1]) > 0 else 1)' "$value" 2>/dev/null; then
        echo "not a clock period in ns: $value" >&2
        exit 2
    fi
done
clocks=("+period_ns=$period_ns" "+ring_period_ns=$ring_period_ns")

design=${BENCH_DESIGN:-design.json}
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build/logs"

# Sources: the design, the RAM models and our clock-gate model. The list
# holds absolute paths because build/ is a symbolic link.
models=$(python3 scripts/design_macros.py --models "$design")
python3 - "$design" "$build/design.f" "$models" <<'PYTHON'
import json, os, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + sys.argv[3].split() + ["tb/models/ICGx1_ASAP7_75t_R.sv"]
with open(sys.argv[2], "w") as handle:
    for name in files:
        handle.write(os.path.abspath(name) + "\n")
PYTHON
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
if [[ -n ${BENCH_EXTRA_FILES:-} ]]; then
    bench_files="$bench_files $BENCH_EXTRA_FILES"
fi

if [[ ${#runs[@]} -eq 0 ]]; then
    mapfile -t runs < <(python3 -c '
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(plusargs.split("=", 1)[1])' "$design")
fi

objects=$build/obj
start_options=()
if [[ $random_start -eq 1 ]]; then
    objects=$build/obj_random
    start_options=(--x-initial unique --x-assign unique)
fi
if [[ $four_state -eq 0 ]]; then
    echo "building the bench"
    # shellcheck disable=SC2086
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style "${start_options[@]}" \
        --top-module babbitt_dpd_tb -Mdir "$objects" -o bench -f "$build/design.f" $bench_files \
        > "$build/logs/build.log" 2>&1 || { tail -n 30 "$build/logs/build.log"; exit 1; }
fi

echo "design $design, clk $period_ns ns, ring_clk $ring_period_ns ns"
failed=()
total_start=$(date +%s.%N)
printf '%-14s %-6s %8s\n' run result seconds
for run in "${runs[@]}"; do
    log="$build/logs/$run.log"
    read -r -a extra_plusargs <<< "${BENCH_PLUSARGS:-}"
    extra_plusargs=("${extra_plusargs[@]//\{run\}/$run}")
    echo "+test=$run ${clocks[*]}${extra_plusargs[*]:+ ${extra_plusargs[*]}}" > "$log"
    start=$(date +%s.%N)
    if [[ $random_start -eq 1 ]]; then
        "$objects/bench" "+test=$run" "+verilator+rand+reset+2" "+verilator+seed+$seed" "${clocks[@]}" \
            "${extra_plusargs[@]}" >> "$log" 2>&1 || true
    elif [[ $four_state -eq 0 ]]; then
        "$objects/bench" "+test=$run" "${clocks[@]}" "${extra_plusargs[@]}" >> "$log" 2>&1 || true
    else
        tools/unit_sim.sh "$build/design.f" "$bench_files" babbitt_dpd_tb "$seed" "+test=$run" "${clocks[@]}" \
            "${extra_plusargs[@]}" >> "$log" 2>&1 || true
    fi
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # A run passes when BENCH PASS is the last line that the bench printed
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if [[ "$last" == "BENCH PASS" ]] && ! grep -q '^BENCH FAIL' "$log"; then
        result=pass
    else
        result=FAIL
        failed+=("$run")
    fi
    printf '%-14s %-6s %8.1f\n' "$run" "$result" "$seconds"
    grep -E '^(BENCH FAIL|FIGURE)' "$log" | head -n 5 || true
done
printf '%-14s %-6s %8.1f\n' total "" "$(echo "$(date +%s.%N) - $total_start" | bc)"

if [[ ${#failed[@]} -gt 0 ]]; then
    echo "failed: ${failed[*]}"
    exit 1
fi
