#!/usr/bin/env bash
# Lint of the whole RTL for every allowed lane count: scripts/lint.sh [DESIGN_JSON]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [[ ${#sources[@]} -eq 0 ]]; then
    echo "lint: $design lists no files" >&2
    exit 1
fi

# RAM and kit cell models from the tree that holds the design's RTL
ram_models=$(python3 scripts/design_macros.py --models "$design")
read -ra models <<< "$ram_models"
root=${models[0]%rtl/macros/*}
cell_models=("$root"tb/models/*.sv)
if [[ ! -f ${cell_models[0]} ]]; then
    echo "lint: no cell models in ${root}tb/models" >&2
    exit 1
fi
models+=("${cell_models[@]}")
model_options=()
for model in "${models[@]}"; do
    model_options+=(--model "$model")
done

status=0
for lanes in 1 2 3; do
    echo "lint: LANES=$lanes"
    verilator --lint-only -Wall --top-module "$top" -GLANES=$lanes \
        scripts/lint.vlt "${models[@]}" "${sources[@]}" || status=1
    tools/elab.sh "$top" -G LANES=$lanes "${model_options[@]}" "${sources[@]}" || status=1
done

# Default lane count, also through the synthesis reader
tools/elab.sh "$top" "${model_options[@]}" "${sources[@]}" || status=1

if [[ $status -ne 0 ]]; then
    echo "lint: FAIL" >&2
    exit 1
fi
echo "lint: pass"
