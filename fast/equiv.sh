#!/usr/bin/env bash
# Fast grade equivalence
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
mode=proof
if [ "${1:-}" = "--fault" ]; then
    mode=fault
    shift
fi
if [ $# -ne 3 ]; then
    echo "usage: $0 [--fault] FROZEN_RTL PATCHED_RTL OUT" >&2
    exit 2
fi
gold=$1
gate=$2
out=$3

# Register that equiv_fault.patch breaks
fault_register='mask_cache.lookup_accepted_q[2]'

fail() {
    echo "[equiv] FAILED: $*"
    exit 1
}

# Check tools and inputs
for tool in yosys yosys-abc patch; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_PLATFORM:-}" ] && [ -n "${FLOW_MACROS:-}" ] || fail "FLOW_PLATFORM and FLOW_MACROS are not set; run through make"
for folder in "$gold" "$gate"; do
    compgen -G "$folder/*.sv" > /dev/null || fail "no RTL in $folder"
done

# Apply the fault to a copy of the patched RTL
if [ "$mode" = fault ]; then
    out=$out/fault
    rm -rf "$out/rtl"
    mkdir -p "$out"
    cp -r "$gate" "$out/rtl"
    patch -p1 -d "$out" --forward --no-backup-if-mismatch < "$here/equiv_fault.patch" > /dev/null \
        || fail "equiv_fault.patch does not apply"
    gate=$out/rtl
    echo "[equiv] fault applied to $gate"
fi
mkdir -p "$out"
rm -f "$out/miter.aig" "$out/miter.map" "$out/abc.log"
start=$(date +%s)

# Build the miter
EQUIV_GOLD=$gold EQUIV_GATE=$gate EQUIV_OUT=$out \
    yosys -q -l "$out/yosys.log" -c "$here/equiv.tcl" 2> "$out/yosys.err" \
    || { tail -n 20 "$out/yosys.log"; fail "miter not built, see $out/yosys.log"; }
built=$(date +%s)
echo "[equiv] miter built in $((built - start)) s"

# Count the points, each a pair of outputs that must be equal; outputs that write_aiger
# leaves out of the map are tied to constants
read -r _ _ _ latches pair_outputs _ < <(head -c 100 "$out/miter.aig" | head -n 1)
[ "$latches" = 0 ] || fail "the miter holds $latches latches"
points=$((pair_outputs / 2))
[ "$points" -gt 0 ] || fail "the miter has no points"
read -r named outputs registers clocks boxes misplaced < <(awk '
    $1 == "output" { side[$2] = substr($4, 1, 5); name[$2] = substr($4, 6) }
    END {
        for (i in name) {
            if (i % 2 == 0 && side[i] == "gold_" && side[i + 1] == "gate_" && name[i + 1] == name[i]) {
                named++
                if (name[i] ~ /\.c$/) clocks++
                else if (name[i] ~ /\.d(\[[0-9]+\])?$/) registers++
                else if (name[i] !~ /\./) outputs++
                else boxes++
            } else if (!(i % 2 == 1 && (i - 1) in name)) {
                misplaced++
            }
        }
        print named + 0, outputs + 0, registers + 0, clocks + 0, boxes + 0, misplaced + 0
    }' "$out/miter.map")
[ "$misplaced" = 0 ] || fail "$misplaced outputs of the miter are not in gold and gate pairs"
echo "[equiv] $points points: $outputs block outputs, $registers register next states," \
    "$clocks register clocks, $boxes clock gate and SRAM inputs, $((points - named)) constant"

# Prove every pair equal at once
yosys-abc -c "&r $out/miter.aig; &ps; &cec -m -d" > "$out/abc.log" 2>&1 || true
proved=$(date +%s)
echo "[equiv] abc done in $((proved - built)) s"

point=
if grep -q "Networks are equivalent" "$out/abc.log"; then
    result=proven
elif grep -q "Networks are NOT EQUIVALENT" "$out/abc.log"; then
    result=disproved
    grep "^INPUT:" "$out/abc.log" > "$out/counterexample.txt" || true
    index=$(grep -o -E "Output [0-9]+ trivially differs|zero-based number [0-9]+" "$out/abc.log" \
        | grep -o -E "[0-9]+" | head -n 1 || true)
    [ -n "$index" ] || fail "abc names no point, see $out/abc.log"
    point=$(awk -v k=$((2 * index)) '$1 == "output" && $2 == k { print substr($4, 6) }' "$out/miter.map")
    point=${point:-"number $index (constant)"}
else
    cut -c 1-200 "$out/abc.log" | tail -n 20
    fail "abc did not decide, see $out/abc.log"
fi

# Report
total=$((proved - start))
if [ "$mode" = proof ]; then
    if [ "$result" = proven ]; then
        echo "[equiv] PROVEN: $points of $points points in $total s"
        exit 0
    fi
    fail "point $point differs (abc stops at the first of the $points points), see $out/abc.log"
fi
if [ "$result" = proven ]; then
    fail "the faulty RTL was proven equal in $total s ($points points)"
fi
case "$point" in
    "$fault_register".*)
        echo "[equiv] fault found as expected: point $point differs, counterexample in $out/counterexample.txt ($total s)"
        ;;
    *)
        fail "point $point differs, not the faulty register $fault_register"
        ;;
esac
