#!/usr/bin/env bash
# make signoff: both revisions from the committed files to GDS, their sign-off runs and the own checks
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RELEASE_RESULTS:-build/own_checks/signoff}
rm -rf "$results"
mkdir -p "$results"
start=$SECONDS
jobs_started=()

# Jobs
# A job runs in the background with its log in $results. Its result line
# gives its name, PASS or FAIL by exit code (OPEN when a sign-off run ends
# open), its start and length in seconds and its log's last line.
job() {
    local name=$1
    shift
    jobs_started+=("$name")
    (
        begin=$((SECONDS - start))
        echo "$(date +%H:%M:%S) start $name"
        if "$@" > "$results/$name.log" 2>&1; then result=PASS; else result=FAIL; fi
        last=$(tail -1 "$results/$name.log")
        if [ $result = PASS ] && grep -q '^SIGNOFF OPEN' <<< "$last"; then result=OPEN; fi
        printf '%-28s %-6s %6d s %6d s  %s\n' "$name" $result $begin $((SECONDS - start - begin)) "$last" \
            > "$results/$name.result"
        echo "$(date +%H:%M:%S) $(cat "$results/$name.result")"
        [ $result = PASS ]
    ) &
    eval "pid_${name//[.-]/_}=$!"
}

# Waits for jobs by name; fails when any of them failed
wait_for() {
    local name pid status=0
    for name in "$@"; do
        eval "pid=\$pid_${name//[.-]/_}"
        wait "$pid" || status=1
    done
    return $status
}

# Runs the rest of a chain only while its steps pass
chain() {
    local step
    for step in "$@"; do
        eval "$step" || return 1
    done
}

# Revision A slice
# The slice is built alone on 8 threads, since the top synthesizes against its views.
job build.token_slice make token_slice-gds token_slice-views
job reset_x bash scripts/reset_x.sh check
wait_for build.token_slice || { echo "release: the slice did not build"; exit 1; }

# The top's flow pins 4 threads (8 for global routing, 14 for detailed
# routing and the ECO), so the slice's checks run beside its first stages
# on the cores it leaves. Its detailed route needs about 20 GB of the 47,
# and a slice's route 13 GB, so no route may run beside the top's.
job build.mismi_sae make mismi_sae-gds
job signoff.token_slice signoff run signoff/token_slice.toml --release -j 3 --out build/signoff/token_slice
job cells.token_slice env CHECK_DB=build/token_slice/final.odb openroad -exit -no_init -no_splash -threads 1 \
    scripts/check_cells.tcl
job floorplan.token_slice env CHECK_DB=build/token_slice/10_place.odb CHECK_SETTINGS=flow/token_slice/setup.tcl \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
job scan_shift.token_slice env SCAN_SHIFT_SLICE_DB=build/token_slice/final.odb bash scripts/scan_shift.sh check slice

wait_for build.mismi_sae || { echo "release: the top did not build"; wait; exit 1; }

# Revision A top
job signoff.mismi_sae signoff run signoff/mismi_sae.toml --release -j 6 --out build/signoff/mismi_sae
job flat_timing bash scripts/flat_timing.sh timing
job clock_skew bash scripts/flat_timing.sh skew
job cells.mismi_sae env CHECK_DB=build/mismi_sae/6_final.odb openroad -exit -no_init -no_splash -threads 1 \
    scripts/check_cells.tcl
job floorplan.mismi_sae env CHECK_DB=build/mismi_sae/3_place.odb CHECK_SETTINGS=flow/mismi_sae/settings.tcl \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
job scan_shift.mismi_sae env SCAN_SHIFT_SLICE_DB=build/token_slice/final.odb \
    SCAN_SHIFT_TOP_DB=build/mismi_sae/6_final.odb bash scripts/scan_shift.sh check top

wait_for signoff.token_slice signoff.mismi_sae
job ir python3 scripts/check_ir.py build/signoff/token_slice/report.json build/signoff/mismi_sae/report.json
wait

# Table
echo "job                          result  start   length  last line of its log in $results"
for name in "${jobs_started[@]}"; do cat "$results/$name.result"; done
echo "stage times of the flows (s):"
for level in token_slice mismi_sae; do
    [ -f build/$level/logs/times.txt ] && awk -v level=$level '{ printf "  %-12s %-18s %6d\n", level, $1, $2 }' \
        build/$level/logs/times.txt
done
total=${#jobs_started[@]}
passed=$(cat "$results"/*.result | awk '$2 == "PASS"' | wc -l)
echo "signoff: $passed of $total jobs passed in $((SECONDS - start)) s"
[ "$passed" -eq "$total" ]
