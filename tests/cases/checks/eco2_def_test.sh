#!/usr/bin/env bash
# Checks of scripts/eco2_def.py on copies of the release 1.2 routed DEF
set -u
cd "$(dirname "$0")/../../.."

def=${ECO2_DEF:-build/lp/final/babbitt_dpd.def}
work=${ECO2_DEF_WORK:-build/checks/eco2_def}
tool=scripts/eco2_def.py
failures=0

fail() { echo "FAIL: $*"; failures=$((failures + 1)); }
pass() { echo "pass: $*"; }

if [ ! -f "$def" ]; then
    echo "FAIL: $def is missing; the routed DEF of release 1.2 is needed"
    exit 1
fi
lefs=$(make -pn lint 2>/dev/null | sed -n 's/^LAYOUT_LEFS := //p' | head -1)
if [ -z "$lefs" ]; then
    echo "FAIL: LAYOUT_LEFS not found in make -pn lint"
    exit 1
fi
lef_options=()
for lef in $lefs; do
    if [ ! -f "$lef" ]; then
        echo "FAIL: $lef is missing"
        exit 1
    fi
    lef_options+=(--lef "$lef")
done
mkdir -p "$work"
rm -f "$work"/*.def "$work"/*.json "$work"/*.txt "$work"/*.rep

# Broken copy
# Four spare flops leave their clk leaf nets with the old stubs still in place, the stub into
# spare_4_2_sdfh_0 is joined into one long M2 wire so that the trim has to shorten it, one other
# sink of the net of spare_2_0_sdfh_0 loses its VIA12, and net _0001_ gets an M1 wire across
# spare_1_0_nand2_0/A.
python3 - "$def" "$work" <<'EOF' || { echo "FAIL: copy of $def not made"; exit 1; }
import re
import sys

source, work = sys.argv[1], sys.argv[2]
with open(source, encoding="latin-1", newline="") as handle:
    text = handle.read()


def net_of(instance, pin):
    match = re.search(r"^    - (\S+) [^;]*?\( %s %s \)" % (re.escape(instance), pin), text, re.M | re.S)
    return match.group(1)


def replace_once(old, new):
    global text
    if text.count(old) != 1:
        sys.exit("copy: %r found %d times" % (old, text.count(old)))
    text = text.replace(old, new)


released = {flop: net_of(flop, "CLK") for flop in
            ("spare_1_0_sdfh_0", "spare_4_2_sdfh_0", "spare_4_1_sdfh_0", "spare_2_0_sdfh_0")}
kept_on = ("spare_3_2_sdfh_0", net_of("spare_3_2_sdfh_0", "CLK"))
for flop in released:
    replace_once("( %s CLK ) " % flop, "")

replace_once("      NEW M2 ( 89856 141795 ) ( 90477 * )\n", "")
replace_once("NEW M2 ( 82566 141795 ) ( 89856 * )", "NEW M2 ( 82566 141795 ) ( 90477 * )")

open_net = released["spare_2_0_sdfh_0"]
block = re.search(r"^    - %s .*?;\n" % re.escape(open_net), text, re.M | re.S).group(0)
vias = re.findall(r"^      NEW M1 \( \d+ \d+ \) VIA12\n", block, re.M)
replace_once(block, block.replace(vias[0], "", 1))

block = re.search(r"^    - _0001_ .*?;\n", text, re.M | re.S).group(0)
replace_once(block, block[:-3] + "\n      NEW M1 ( 15309 45700 ) ( * 45800 ) ;\n")

with open(work + "/copy.def", "w", encoding="latin-1", newline="") as handle:
    handle.write(text)
with open(work + "/trim_good.txt", "w") as handle:
    for flop in ("spare_1_0_sdfh_0", "spare_4_2_sdfh_0"):
        handle.write("%s %s CLK\n" % (released[flop], flop))
with open(work + "/trim_high.txt", "w") as handle:
    handle.write("%s spare_4_1_sdfh_0 CLK\n" % released["spare_4_1_sdfh_0"])
with open(work + "/trim_bad.txt", "w") as handle:
    handle.write("%s spare_4_1_sdfh_0 CLK\n" % released["spare_4_1_sdfh_0"])
    handle.write("%s spare_2_0_sdfh_0 CLK\n" % open_net)
    handle.write("%s %s CLK\n" % (kept_on[1], kept_on[0]))
with open(work + "/taken.txt", "w") as handle:
    handle.write("%s\n%s\n" % (released["spare_1_0_sdfh_0"], released["spare_4_2_sdfh_0"]))
with open(work + "/appended.txt", "w") as handle:
    handle.write("%s\n" % released["spare_1_0_sdfh_0"])
with open(work + "/expected_foreign.txt", "w") as handle:
    handle.write("spare_1_0_nand2_0/A _0001_\n")
    for flop, net in sorted(released.items()):
        handle.write("%s/CLK %s\n" % (flop, net))
EOF
: > "$work/empty.txt"

# Pin access runs alongside the rest
python3 $tool access "$work/copy.def" "${lef_options[@]}" --out "$work/access.json" > "$work/access.txt" 2>&1 &
access_job=$!

# Merge that changes nothing
echo "merge with empty lists"
python3 $tool merge "$def" "$def" --take "$work/empty.txt" --append "$work/empty.txt" \
    --trim "$work/empty.txt" --out "$work/noop.def" > /dev/null \
    && cmp -s "$def" "$work/noop.def" && pass "no-op merge is byte-identical" || fail "no-op merge"

# Trim
echo "trim of two released clk stubs"
if python3 $tool merge "$work/copy.def" --trim "$work/trim_good.txt" "${lef_options[@]}" \
    --out "$work/trimmed.def" --report "$work/trimmed.txt" > /dev/null; then
    grep -q "^connectivity: every merged net connects all of its pins" "$work/trimmed.txt" \
        && grep -q "shortened M2  M2 ( 82566 141795 ) ( 90477 \* )  ->  M2 ( 89856 141795 ) ( 90477 \* )" "$work/trimmed.txt" \
        && [ "$(grep -cE '^[^ ]+ +trimmed ' "$work/trimmed.txt")" = 2 ] \
        && pass "trim removes both stubs, shortens the long M2 wire and keeps the nets connected" \
        || fail "trim report: $(cat "$work/trimmed.txt")"
else
    fail "trim of the released stubs"
fi

echo "trim that must be refused"
python3 $tool merge "$work/copy.def" --trim "$work/trim_bad.txt" "${lef_options[@]}" \
    --out "$work/refused.def" > "$work/refused.txt"
status=$?
if [ $status = 1 ] && [ ! -f "$work/refused.def" ] \
    && grep -q "trim would change wiring on M6/V5 or above" "$work/refused.txt" \
    && grep -q "wiring was already open before the trim" "$work/refused.txt" \
    && grep -q "is still on" "$work/refused.txt"; then
    pass "trim refuses an M6/M7 stub, an open net and a pin still connected"
else
    fail "trim took a bad input (exit $status): $(cat "$work/refused.txt")"
fi

echo "trim with --keep-high"
python3 $tool merge "$work/copy.def" --trim "$work/trim_high.txt" --keep-high "${lef_options[@]}" \
    --out "$work/high.def" > "$work/high.txt" \
    && grep -q "left dangling on M6/V5 and above: M7" "$work/high.txt" \
    && ! grep -E "removed .*(M6|M7|V5|V6)" "$work/high.txt" \
    && pass "--keep-high removes the stub up to M5 only" || fail "--keep-high: $(cat "$work/high.txt")"

# Take and append
echo "take back the trimmed nets"
python3 $tool merge "$work/trimmed.def" "$work/copy.def" --take "$work/taken.txt" --out "$work/retaken.def" > /dev/null \
    && cmp -s "$work/copy.def" "$work/retaken.def" && pass "take restores the copy byte for byte" || fail "take"

echo "append the removed branch"
python3 - "$work" <<'EOF' || fail "branch DEF not made"
import re
import sys

work = sys.argv[1]
net = open(work + "/appended.txt").read().split()[0]
copy = open(work + "/copy.def", encoding="latin-1", newline="").read()
trimmed = open(work + "/trimmed.def", encoding="latin-1", newline="").read()
pattern = r"^    - %s .*?;\n" % re.escape(net)
full = re.search(pattern, copy, re.M | re.S).group(0)


def wiring(block):
    lines = block.split("\n")
    start = next(number for number, line in enumerate(lines) if line.startswith("      + ROUTED"))
    bodies = [re.sub(r"^(\+ ROUTED|NEW) ", "", line.strip()).rstrip(" ;") for line in lines[start:] if line.strip()]
    return lines[:start], bodies


header, bodies = wiring(full)
kept = set(wiring(re.search(pattern, trimmed, re.M | re.S).group(0))[1])
branch = [body for body in bodies if body not in kept]
block = "\n".join(header) + "\n      + ROUTED " + "\n      NEW ".join(branch) + " ;\n"
open(work + "/branch.def", "w", encoding="latin-1", newline="").write(copy.replace(full, block))
EOF
# The router returns a branch net whole, so the branch alone, with the
# released wires gone, must be refused, and the whole net taken
if python3 $tool merge "$work/trimmed.def" "$work/branch.def" --append "$work/appended.txt" "${lef_options[@]}" \
    --out "$work/branch_only.def" > "$work/branch_only.rep" 2>&1; then
    fail "append took a net whose released wires were gone"
elif grep -q "the route moved a released wire" "$work/branch_only.rep"; then
    pass "append refuses a net whose released wires are gone"
else
    fail "append: $(cat "$work/branch_only.rep")"
fi
if python3 $tool merge "$work/trimmed.def" "$work/copy.def" --append "$work/appended.txt" "${lef_options[@]}" \
    --out "$work/appended.def" > "$work/appended.rep"; then
    python3 $tool diff "$work/copy.def" "$work/appended.def" --out "$work/appended_diff.json" > /dev/null
    python3 - "$work" <<'EOF' && pass "append puts the whole net back, with the same items as before" || fail "append"
import json
import sys

work = sys.argv[1]
net = open(work + "/appended.txt").read().split()[0]
result = json.load(open(work + "/appended_diff.json"))
if result["nets"].get(net) not in (None, {"text_only": True}):
    sys.exit(json.dumps(result["nets"], indent=1))
EOF
else
    fail "append: $(cat "$work/appended.rep")"
fi

# Diff
echo "diff of the DEF with itself"
python3 $tool diff "$def" "$def" --out "$work/self.json" > /dev/null \
    && python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); sys.exit(1 if r["nets"] or r["components_differ"] or r["specialnets_differ"] or r["other_sections"] else 0)' "$work/self.json" \
    && pass "a DEF does not differ from itself" || fail "diff of the DEF with itself"

echo "diff of the copy with its trim"
python3 $tool diff "$work/copy.def" "$work/trimmed.def" --out "$work/trimmed.json" > /dev/null \
    && python3 - "$work" <<'EOF' && pass "diff names exactly the trimmed nets and their layers" || fail "diff of the trim"
import json
import sys

work = sys.argv[1]
result = json.load(open(work + "/trimmed.json"))
nets = sorted(open(work + "/taken.txt").read().split())
if sorted(result["nets"]) != nets or result["components_differ"] or result["specialnets_differ"]:
    sys.exit(json.dumps(result, indent=1)[:2000])
if not {"M1", "V1", "M2"} <= set(result["changed_layers"]):
    sys.exit("layers %s" % result["changed_layers"])
EOF

# Pin access
echo "access on the copy"
if wait $access_job; then
    cat "$work/access.txt"
    python3 - "$work" <<'EOF' && pass "access finds exactly the planted wire and the four released stubs" || fail "access"
import json
import sys

work = sys.argv[1]
result = json.load(open(work + "/access.json"))
found = sorted("%s %s" % (key, entry["net"]) for key, pin in result["pins"].items() for entry in pin["foreign"])
expected = sorted(open(work + "/expected_foreign.txt").read().split("\n")[:-1])
if found != expected:
    sys.exit("foreign wiring %s, expected %s" % (found, expected))
if len(result["nets"]) != 52373 or result["summary"]["spare_instances"] != 240:
    sys.exit("counts %s" % result["summary"])
EOF
else
    fail "access did not run: $(cat "$work/access.txt")"
fi

echo
if [ $failures -ne 0 ]; then
    echo "eco2_def checks: FAIL ($failures), $SECONDS s"
    exit 1
fi
echo "eco2_def checks: PASS, $SECONDS s"
