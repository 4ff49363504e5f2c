#!/usr/bin/env bash
# Latency probe: tb/probe/run_latency.sh [DESIGN_JSON] > LOG
#
# Runs every scenario of tb/probe/latency_tb.sv on the RTL that the design
# file names (default: release 3.3's, build/eco3/design.json, which
# make eco3-sources writes) and prints the PROBE lines, each scenario
# under its seeds. The file list goes to build/probe/latency/. Exit status 1
# if a run fails or prints no end line.
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-build/eco3/design.json}
work=build/probe/latency
mkdir -p "$work"

# The RTL, its RAM models and the cell models that the RTL instantiates
python3 - "$design" > "$work/files.f" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
root = os.getcwd()
files = [os.path.join(root, f) for f in design["files"]]
rtl = os.path.dirname(files[0])
for name in sorted(os.listdir(os.path.join(rtl, "macros"))):
    files.append(os.path.join(rtl, "macros", name))
models = os.path.join(os.path.dirname(rtl), "tb", "models")
if not os.path.isdir(models):
    models = os.path.join(root, "tb", "models")
for name in sorted(os.listdir(models)):
    files.append(os.path.join(models, name))
print("\n".join(files))
PY

status=0
run() {
    local scen=$1 seed=$2 trials=$3 out
    out=$(tools/unit_sim.sh "$work/files.f" tb/probe/latency_tb.sv latency_tb "$seed" \
        "+scen=$scen" "+trials=$trials" 2>&1) || status=1
    grep '^PROBE' <<<"$out" | sed "s/^PROBE /PROBE seed=$seed /"
    grep -q "^PROBE end $scen" <<<"$out" || { echo "FAIL latency probe: $scen seed $seed did not end"; status=1; }
}

for seed in 1 2 3 4 5 6; do run busy "$seed" 6; done
run settle 3 1
run timeout 3 1
run tmo 3 1
run energy 3 3
run converge 6 2
for seed in 11 12 13; do run edge "$seed" 48; done
run drain 8 400
exit $status
