#!/usr/bin/env bash
# CI steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
names=()

# Record one step's verdict
finish() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "[ci] PASS $name"
        passed=$((passed + 1))
    else
        echo "[ci] FAIL $name (log: build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
}

# Start the function checks beside the flow
echo "[ci] function checks started"
make ci-function > build/ci/function.log 2>&1 &
function_pid=$!

# Patch the ECO revision's RTL and testbench and the grade's RTL before the jobs that read them
make eco-rtl eco-tb > build/ci/patch.log 2>&1 && make -f fast/fast.mk fast-rtl >> build/ci/patch.log 2>&1
finish patch $?

# Synthesize the ECO revision and the speed grade, then run early sign-off on each netlist
echo "[ci] ECO revision synthesis and early sign-off started"
{ make eco-synth && signoff run signoff/sealane_tmu_eco.toml --early build/eco/1_synth.v -j 2 \
    --out build/signoff/ci-early-eco; } > build/ci/eco-early.log 2>&1 &
eco_early_pid=$!
echo "[ci] speed grade synthesis and early sign-off started"
{ make -f fast/fast.mk fast-synth && signoff run signoff/sealane_tmu_fast.toml --early build/fast/1_synth.v -j 2 \
    --out build/signoff/ci-early-fast; } > build/ci/fast-early.log 2>&1 &
fast_early_pid=$!

# Run the reference model's self-test
echo "[ci] reference model self-test started"
python3 -m model.sealane_tmu --self-test > build/ci/model.log 2>&1
finish model $?

# Run the flow to global placement, then the early sign-off
echo "[ci] flow through placement started"
make ci-flow > build/ci/flow.log 2>&1
flow_status=$?
finish flow $flow_status
if [ "$flow_status" -eq 0 ]; then
    echo "[ci] early sign-off started"
    make ci-early > build/ci/early.log 2>&1
    finish early $?
else
    echo "[ci] FAIL early (not run: the flow failed)"
    failed=$((failed + 1))
fi

wait "$function_pid"
finish function $?

# Run the function checks on the ECO revision's patched RTL and testbench beside the grade's
echo "[ci] ECO revision function checks started"
signoff run signoff/sealane_tmu_eco.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-eco-function > build/ci/eco-function.log 2>&1 &
eco_function_pid=$!

# Run the speed grade's constraint check, its bench and its equivalence proof on the grade's RTL
echo "[ci] speed grade checks started"
{ make -f fast/fast.mk check-fast-sdc && make -f fast/fast.mk fast-bench FAST_CORES=4 && make -f fast/fast.mk fast-equiv && make -f fast/fast.mk fast-equiv-bad; } > build/ci/fast.log 2>&1
finish fast $?

wait "$eco_function_pid"
finish eco-function $?
wait "$eco_early_pid"
finish eco-early $?
wait "$fast_early_pid"
finish fast-early $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
