#!/usr/bin/env bash
# make signoff: both revisions from the committed files to GDS, their sign-off runs and the own checks
set -u -o pipefail
cd "$(dirname "$0")/.."

results=${RELEASE_RESULTS:-build/own_checks/signoff}
rm -rf "$results"
mkdir -p "$results"
start=$SECONDS

# Jobs
# A job runs in the background with its log in $results. Its result line
# gives its name, PASS or FAIL by exit code (OPEN when a sign-off run ends
# open), its start and length in seconds and its log's last line. Under
# make signoff every make here is a sub-make, which ends its log with the
# folder it leaves; without that line a failed make's last line names the
# target that failed, after the tail of that stage's log.
mk="make --no-print-directory"
job() {
    local name=$1
    shift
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

# Revision A slice
# The slice is built alone on 8 threads, since the top synthesizes against its views.
job build.token_slice $mk token_slice-gds token_slice-views
job reset_x bash scripts/reset_x.sh check
wait_for build.token_slice || { echo "release: the slice did not build"; wait; exit 1; }

# Slice lane
# Revision A's slice checks and revision B's slice change, views and checks
# run beside the top's first stages on the cores that they leave. The top's
# flow pins 4 threads (8 for global routing, 14 for detailed routing and the
# ECO). Its detailed route needs about 20 GB of the 47, and revision B's
# route of the changed nets comes well before it.
revb=build/token_slice/revision_b/rounding-spared
slice_lane() {
    job signoff.token_slice signoff run signoff/token_slice.toml --release -j 3 --out build/signoff/token_slice
    job cells.token_slice env CHECK_DB=build/token_slice/final.odb openroad -exit -no_init -no_splash -threads 1 \
        scripts/check_cells.tcl
    job floorplan.token_slice env CHECK_DB=build/token_slice/10_place.odb CHECK_SETTINGS=flow/token_slice/setup.tcl \
        openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
    job scan_shift.token_slice env SCAN_SHIFT_SLICE_DB=build/token_slice/final.odb bash scripts/scan_shift.sh check slice
    job build.token_slice_revb $mk token_slice-revision-b token_slice-revision-b-synth token_slice-revision-b-gds \
        token_slice-revision-b-views REVB_THREADS=4
    wait_for build.token_slice_revb || { wait; return 1; }
    job signoff.token_slice_revb signoff run signoff/token_slice_revb.toml --release -j 3 \
        --out build/signoff/token_slice_revb
    job cells.token_slice_revb env CHECK_DB=$revb/spared.odb openroad -exit -no_init -no_splash -threads 1 \
        scripts/check_cells.tcl
    job xor.token_slice $mk check-xor XOR_GDS_A=build/token_slice/final.gds XOR_GDS_B=$revb/spared.gds \
        XOR_TOP=token_slice
    wait
}
slice_lane &
slice_lane_pid=$!

job build.mismi_sae $mk mismi_sae-gds
wait_for build.mismi_sae || { echo "release: the top did not build"; wait; exit 1; }

# Tops
# Once a top is built, its sign-off run, flat timing, clock skew and scan
# shift each hold several GB, and a top's sign-off run on 10 threads up to
# about 32 GB. The tops' jobs therefore run in rounds, after the slice lane:
# each sign-off run with only light checks beside it, then the own timing
# checks, then revision B's flat timing with the hand-off. The slice
# lane's jobs ran in its subshell, which is waited for as a whole; only
# this shell's jobs are waited for by name.
job cells.mismi_sae env CHECK_DB=build/mismi_sae/6_final.odb openroad -exit -no_init -no_splash -threads 1 \
    scripts/check_cells.tcl
job floorplan.mismi_sae env CHECK_DB=build/mismi_sae/3_place.odb CHECK_SETTINGS=flow/mismi_sae/settings.tcl \
    openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
wait $slice_lane_pid

# Round 1: revision A's sign-off run and revision B's top GDS (the top's
# database is revision A's, so only its GDS, its sign-off run and the flat
# timing through revision B's slice are new)
job signoff.mismi_sae signoff run signoff/mismi_sae.toml --release -j 10 --out build/signoff/mismi_sae
job build.mismi_sae_revb $mk mismi_sae-revision-b-gds
wait_for build.mismi_sae_revb
job xor.mismi_sae $mk check-xor XOR_GDS_A=build/mismi_sae/6_final.gds XOR_GDS_B=build/mismi_sae/6_final_revb.gds \
    XOR_TOP=mismi_sae
wait_for signoff.mismi_sae
job ir python3 scripts/check_ir.py build/signoff/token_slice/report.json build/signoff/mismi_sae/report.json

# Round 2: revision B's sign-off run
job signoff.mismi_sae_revb signoff run signoff/mismi_sae_revb.toml --release -j 10 --out build/signoff/mismi_sae_revb
wait_for signoff.mismi_sae_revb
job ir_revb python3 scripts/check_ir.py build/signoff/token_slice_revb/report.json \
    build/signoff/mismi_sae_revb/report.json

# Round 3: flat timing, clock skew and scan shift of revision A's top
job flat_timing bash scripts/flat_timing.sh timing
job clock_skew bash scripts/flat_timing.sh skew
job scan_shift.mismi_sae env SCAN_SHIFT_SLICE_DB=build/token_slice/final.odb \
    SCAN_SHIFT_TOP_DB=build/mismi_sae/6_final.odb bash scripts/scan_shift.sh check top
wait_for flat_timing clock_skew scan_shift.mismi_sae

# Round 4: flat timing through revision B's slice, and the hand-off. The
# hand-off starts only after revision B's build, because every make that
# reaches the slice's stamps rewrites them, so two such makes must not overlap.
job flat_timing_revb env FLAT_BUILD=build/own_checks/flat_timing_revb FLAT_SLICE_NETLIST=$revb/spared.v \
    FLAT_SLICE_SPEF=$revb/spared.spef bash scripts/flat_timing.sh timing
job handoff bash -c "$mk handoff REVISION=a HANDOFF_THREADS=2 && $mk handoff REVISION=b HANDOFF_THREADS=2"
wait

# Table
# The slice lane's jobs start in a subshell, so the table goes by this list,
# and a job without a result line failed or never started.
expected="build.token_slice reset_x signoff.token_slice cells.token_slice floorplan.token_slice
  scan_shift.token_slice build.token_slice_revb signoff.token_slice_revb cells.token_slice_revb xor.token_slice
  build.mismi_sae signoff.mismi_sae flat_timing clock_skew cells.mismi_sae floorplan.mismi_sae scan_shift.mismi_sae
  build.mismi_sae_revb signoff.mismi_sae_revb xor.mismi_sae flat_timing_revb handoff ir ir_revb"
echo "job                          result  start   length  last line of its log in $results"
total=0
passed=0
for name in $expected; do
    total=$((total + 1))
    if [ -f "$results/$name.result" ]; then
        cat "$results/$name.result"
        awk '$2 == "PASS"' "$results/$name.result" | grep -q . && passed=$((passed + 1))
    else
        printf '%-28s %-6s  no result line, so it failed or never started\n' "$name" FAIL
    fi
done
echo "stage times of the flows (s):"
for level in token_slice mismi_sae; do
    [ -f build/$level/logs/times.txt ] && awk -v level=$level '{ printf "  %-12s %-18s %6d\n", level, $1, $2 }' \
        build/$level/logs/times.txt
done
echo "signoff: $passed of $total jobs passed in $((SECONDS - start)) s"
[ "$passed" -eq "$total" ]
