#!/usr/bin/env bash
# Checks that run on every landing; each step logs to build/ci/logs
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
mkdir -p "$logs"
passed=0
failed=0
failures=()

# $1 name, rest: the command. A step passes on exit code 0 only.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log" | sed 's/^/      /'
    fi
}

# A sign-off run passes here when it ends in PASS, OPEN or PARTIAL; the
# command exits 1 on FAIL and 2 on a configuration it cannot read
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "build/ci/$name"
    grep -h "^SIGNOFF" "$logs/$name.log" | sed 's/^/      /'
}

lanes=$(sed -n 's/^`define MISMI_LANES \([0-9]*\).*/\1/p' rtl/mismi_pkg.sv)

# Reference model
step model python3 -m unittest discover -s tests/model

# Function: lock, design, bench and mutants at each level, and the slice's coverage by its own bench
signoff_step mismi_sae.function signoff/mismi_sae.toml --only lock,design,bench,mutants -j 8
signoff_step token_slice.function signoff/token_slice.toml --only lock,design,bench,coverage,mutants -j 8

# Line and branch coverage of the RTL by the top's bench
signoff_step mismi_sae.coverage signoff/mismi_sae.toml --only coverage -j 8

# IR split check on broken reports
step check_ir.test bash scripts/test_check_ir.sh build/ci/check_ir_test

# Four-state reset check of the RTL, and its broken input
step reset_x make check-reset
step reset_x.test make check-reset-test

# Slice through placement, then its early sign-off on the placed database
step token_slice.place make token_slice-place token_slice-views TS_VIEWS_SOURCE=place
signoff_step token_slice.early signoff/token_slice.toml --early build/token_slice/10_place.odb

# Floorplan and scan targets of the placed slice, and the check's own failing inputs
step token_slice.floorplan env CHECK_DB=build/token_slice/10_place.odb \
    CHECK_SETTINGS=flow/token_slice/setup.tcl \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
step check_floorplan.test bash scripts/test_check_floorplan.sh \
    build/token_slice/10_place.odb flow/token_slice/setup.tcl build/ci/check_floorplan_test

# Cell mix of the placed slice, and the check's own broken copies
step token_slice.cells env CHECK_DB=build/token_slice/10_place.odb \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl
step check_cells.test bash scripts/test_check_cells.sh build/token_slice/10_place.odb build/ci/check_cells_test

# Flat timing and clock skew on inputs that cannot load
step flat_timing.test bash scripts/test_flat_timing.sh quick build/ci/flat_timing_test

# Scan shift through both chains of the placed slice, and its broken inputs
step scan_shift.slice bash scripts/scan_shift.sh check slice
step scan_shift.slice.test bash scripts/scan_shift.sh test slice
# The tracer through gates held open by a tie cell, and its failure on a tie-high copy
step scan_trace.test bash scripts/test_scan_trace.sh build/ci/scan_trace_test

# Top level: synthesis against the slice views, then its early sign-off on the netlist
step mismi_sae.synth make mismi_sae-synth
signoff_step mismi_sae.early signoff/mismi_sae.toml --early "build/mismi_sae/1_synth_lanes$lanes.v"

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
