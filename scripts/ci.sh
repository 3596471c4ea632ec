#!/usr/bin/env bash
# Checks that run on every landing; each step logs to build/ci/logs
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/ci/logs
results=build/ci/results
claims=build/ci/claims
rm -rf "$results" "$claims"
mkdir -p "$logs" "$results" "$claims"

# $1 name, rest: the command. A step passes on exit code 0 only. Steps run
# side by side, so each keeps its verdict in a file of its own, which reads
# "running" until the step ends, and prints its report in one write.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local report
    echo running > "$results/$name"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo pass > "$results/$name"
        report="PASS  $name ($((SECONDS - start)) s)"
    else
        echo fail > "$results/$name"
        report="FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:
$(tail -15 "$logs/$name.log" | sed 's/^/      /')"
    fi
    if [ "$1" = signoff ]; then
        local verdict
        verdict=$(grep -h "^SIGNOFF" "$logs/$name.log" | sed 's/^/      /')
        [ -n "$verdict" ] && report+=$'\n'$verdict
    fi
    printf '%s\n' "$report"
}

# A sign-off run passes here when it ends in PASS, OPEN or PARTIAL; the
# command exits 1 on FAIL and 2 on a configuration it cannot read
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "build/ci/$name"
}

lanes=$(sed -n 's/^`define MISMI_LANES \([0-9]*\).*/\1/p' rtl/mismi_pkg.sv)

# Two lanes within the machine's 15 cores. The top's function run and
# coverage take 7 cores. The slice flow takes the other 8, and the steps
# that read the placed slice then share them. The slice's function run
# needs neither, and goes to whichever lane is free first.

# The function runs need no databases. Their build folders point at an
# empty one, so that they see what a fresh clone has while the slice flow
# writes its databases beside them.
no_build=build/ci/no_build

# Function: lock, design, bench, coverage by its own bench, and mutants of
# the slice, on $1 cores, once
slice_function() {
    mkdir "$claims/token_slice.function" 2>/dev/null || return 0
    signoff_step token_slice.function signoff/token_slice.toml --only lock,design,bench,coverage,mutants -j "$1" \
        -D slice_build=$no_build
}

top_lane() {
    # Function: lock, design, bench and mutants of the top
    signoff_step mismi_sae.function signoff/mismi_sae.toml --only lock,design,bench,mutants -j 7 \
        -D top_build=$no_build -D slice_build=$no_build

    # Line and branch coverage of the RTL by the top's bench
    signoff_step mismi_sae.coverage signoff/mismi_sae.toml --only coverage -j 7 \
        -D top_build=$no_build -D slice_build=$no_build

    slice_function 7
}

# Top level: synthesis against the placed slice's views, then its early
# sign-off on the netlist, then short checks that need no database
top_synthesis() {
    step mismi_sae.synth make mismi_sae-synth
    signoff_step mismi_sae.early signoff/mismi_sae.toml --early "build/mismi_sae/1_synth_lanes$lanes.v" -j 4

    # Reference model
    step model python3 -m unittest discover -s tests/model

    # IR split check on broken reports
    step check_ir.test bash scripts/test_check_ir.sh build/ci/check_ir_test

    # Congestion report names held for the session, and the check's broken copies
    step report_names make check-report-names
    step report_names.test bash scripts/test_check_report_names.sh build/ci/check_report_names_test

    # Four-state reset check of the RTL, and its broken input
    step reset_x make check-reset
    step reset_x.test make check-reset-test
}

# Checks of the placed slice, then one that needs no database
slice_checks() {
    signoff_step token_slice.early signoff/token_slice.toml --early build/token_slice/10_place.odb -j 4

    # Floorplan, and the check's own failing inputs
    step token_slice.floorplan env CHECK_DB=build/token_slice/10_place.odb \
        CHECK_SETTINGS=flow/token_slice/setup.tcl \
        openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
    step check_floorplan.test bash scripts/test_check_floorplan.sh \
        build/token_slice/10_place.odb flow/token_slice/setup.tcl build/ci/check_floorplan_test

    # Cell mix, and the check's own broken copies
    step token_slice.cells env CHECK_DB=build/token_slice/10_place.odb \
        openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl
    step check_cells.test bash scripts/test_check_cells.sh build/token_slice/10_place.odb build/ci/check_cells_test

    # Scan shift through both chains, and its broken inputs; both use one work folder
    step scan_shift.slice bash scripts/scan_shift.sh check slice
    step scan_shift.slice.test bash scripts/scan_shift.sh test slice
    # The tracer through gates held open by a tie cell, and its failure on a tie-high copy
    step scan_trace.test bash scripts/test_scan_trace.sh build/ci/scan_trace_test

    # Flat timing and clock skew on inputs that cannot load
    step flat_timing.test env FLAT_THREADS=2 bash scripts/test_flat_timing.sh quick build/ci/flat_timing_test
}

# Slice through placement and its views, then everything that reads them
slice_lane() {
    step token_slice.place make token_slice-place token_slice-views TS_VIEWS_SOURCE=place

    top_synthesis &
    slice_checks &
    wait

    slice_function 8
}

top_lane &
slice_lane &
wait

# Verdicts; a step that never ended or never started counts as failed
expected=(mismi_sae.function mismi_sae.coverage token_slice.function token_slice.place mismi_sae.synth
    mismi_sae.early model check_ir.test report_names report_names.test reset_x reset_x.test token_slice.early
    token_slice.floorplan check_floorplan.test token_slice.cells check_cells.test scan_shift.slice
    scan_shift.slice.test scan_trace.test flat_timing.test)
passed=0
failed=0
failures=()
for name in "${expected[@]}"; do
    if [ -f "$results/$name" ] && [ "$(cat "$results/$name")" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
for verdict in "$results"/*; do
    name=$(basename "$verdict")
    if [[ " ${expected[*]} " != *" $name "* ]]; then
        failed=$((failed + 1))
        failures+=("$name (not in the list of steps)")
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
