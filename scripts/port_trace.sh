#!/usr/bin/env bash
# Port traces of the bench runs on a design file: scripts/port_trace.sh [--require-pass] DESIGN FOLDER [RUN...]
#
# Failed bench checks end the script only with --require-pass, because a
# comparison of the traces is what judges a design.
set -euo pipefail

cd "$(dirname "$0")/.."

require_pass=0
if [[ ${1:-} == --require-pass ]]; then
    require_pass=1
    shift
fi
if [[ $# -lt 2 ]]; then
    sed -n '2p' "$0" >&2
    exit 2
fi
design=$1
folder=$2
shift 2
if [[ ! -f $design ]]; then
    echo "port trace: no design file $design" >&2
    exit 1
fi

rm -rf "$folder/traces"
mkdir -p "$folder/traces"
start=$SECONDS
status=0
BENCH_DESIGN=$design BENCH_BUILD=$folder/bench BENCH_EXTRA_FILES=tb/trace/port_trace.sv \
    BENCH_PLUSARGS="+port_trace=$folder/traces/{run}.trace" \
    bash tb/run.sh "$@" 2>&1 | tee "$folder/bench.log" || status=$?

if ! grep -q '^design ' "$folder/bench.log"; then
    echo "port trace: the bench did not build on $design"
    exit 1
fi
echo "port trace: $design in $((SECONDS - start)) s, build and runs"
if [[ $status -ne 0 ]]; then
    echo "port trace: bench checks failed on $design"
    if [[ $require_pass -eq 1 ]]; then
        exit 1
    fi
fi
