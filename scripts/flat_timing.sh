#!/usr/bin/env bash
# Flat timing of mismi_sae with its slices in sta, one session a corner and mode
# usage: scripts/flat_timing.sh [timing|skew]; FLAT_* variables pick other netlists and parasitics
set -u -o pipefail
cd "$(dirname "$0")/.."

what=${1:-timing}
# Each session writes the joined SPEF into this folder, so the two checks
# keep folders of their own and can run side by side
if [ "$what" = skew ]; then
    build=${FLAT_BUILD:-build/own_checks/clock_skew}
else
    build=${FLAT_BUILD:-build/own_checks/flat_timing}
fi
export FLAT_REPORTS=$build
export FLAT_THREADS=${FLAT_THREADS:-2}
mkdir -p "$build"
start=$SECONDS
failed=0
rows=()
logs=()

# Messages that mean the session read something wrongly
session_errors() {
    grep -E "^(Error|Warning( [0-9]+)?: .*(not found|unknown|ignored|no match))" "$1" | grep -v "Warning 198" | head -5
}

# $1 log, $2 summary line prefix, $3 corner, $4 mode, $5 exit code; appends a table row
session() {
    local log=$1 prefix=$2 corner=$3 mode=$4 status=$5
    local summary errors
    logs+=("$log")
    summary=$(grep "^$prefix $corner" "$log" | tail -1)
    errors=$(session_errors "$log")
    if [ "$status" -ne 0 ] || [ -n "$errors" ] || ! grep -qE "[:,] PASS \(" <<< "$summary"; then
        failed=$((failed + 1))
        [ -n "$errors" ] && echo "$errors" | sed "s/^/$mode $corner: /"
        grep -E "^(problem|note):" "$log" | sed "s/^/$mode $corner: /"
        [ -z "$summary" ] && summary="$prefix $corner $mode: FAIL, no result (exit $status), see $log"
    fi
    rows+=("$summary")
}

case $what in
    timing)
        for mode in func shift; do
            for corner in ss ff; do
                log=$build/${mode}_$corner.log
                FLAT_CORNER=$corner FLAT_MODE=$mode sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1
                session "$log" flat_timing "$corner" "$mode" $?
            done
        done
        ;;
    skew)
        for corner in ss ff; do
            log=$build/skew_$corner.log
            FLAT_CORNER=$corner sta -no_init -exit scripts/clock_skew.tcl > "$log" 2>&1
            status=$?
            grep -E "^(threshold|top_|slice_|side)" "$log" | sed "s/^/$corner: /"
            session "$log" clock_skew "$corner" func $status
        done
        ;;
    *)
        echo "usage: $0 [timing|skew]"
        exit 2
        ;;
esac

grep -h "^note:" "${logs[@]}" | sort -u
if [ "$what" = timing ]; then
    printf '%-6s %-6s %10s %8s %10s %8s  %s\n' mode corner "setup ps" failing "hold ps" failing result
    for row in "${rows[@]}"; do
        if [[ $row =~ ^flat_timing\ ([a-z]+)\ ([a-z]+):\ setup\ ([^ ]+)\ ps\ \(([0-9]+)\ failing\),\ hold\ ([^ ]+)\ ps\ \(([0-9]+)\ failing\),\ ([A-Z]+)\ \((.*)\)$ ]]; then
            m=("${BASH_REMATCH[@]}")
            printf '%-6s %-6s %10s %8s %10s %8s  %s (%s)\n' "${m[2]}" "${m[1]}" "${m[3]}" "${m[4]}" "${m[5]}" "${m[6]}" "${m[7]}" "${m[8]}"
        else
            echo "$row"
        fi
    done
else
    printf '%s\n' "${rows[@]}"
fi
if [ $failed -gt 0 ]; then
    echo "flat $what: FAIL, $failed of ${#rows[@]} sessions ($((SECONDS - start)) s)"
    exit 1
fi
echo "flat $what: PASS, ${#rows[@]} sessions ($((SECONDS - start)) s)"
