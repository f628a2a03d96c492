#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks, function and flow through placement
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Every flow step here places without the timing-driven passes.
export PLACE_TIMING_DRIVEN=0
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED, last lines of build/ci/$name.log:"
        tail -40 "build/ci/$name.log"
    fi
    grep -E "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "build/ci/$name.log" | tail -1 || true
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
step model make model-check

# ----------------------------------------------------------------------------
# Function and flow side by side
# ----------------------------------------------------------------------------
# The sign-off function run and the flow share the 15 cores: 6 and 8 threads.
make function THREADS=6 > build/ci/function.log 2>&1 &
function_job=$!
step place_global make place_global THREADS=8
if wait "$function_job"; then
    passed=$((passed + 1))
    echo "--- function passed"
else
    failed=$((failed + 1))
    echo "--- function FAILED, last lines of build/ci/function.log:"
    tail -60 build/ci/function.log
fi
grep -E "SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" build/ci/function.log | tail -1 || true

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------
step early make early THREADS=8
step floorplan make check-floorplan
step floorplan_bad make check-floorplan-bad

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The chains are stitched at global placement, so the scan shift simulation
# runs on that netlist here and on the final one in make signoff.
step four_state make four-state
step four_state_bad make four-state-bad
step clock_gate_bad make clock-gate-bad
step sram_clock_stop make sram-clock-stop
step sram_clock_stop_bad make sram-clock-stop-bad
step netlist_placed make netlist-placed PLACED_DETAIL=build/flow/3_1_place_global.odb
step scan_shift make scan-shift NETLIST=build/checks/placed.v
step scan_shift_bad make scan-shift-bad NETLIST=build/checks/placed.v

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
