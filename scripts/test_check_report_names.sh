#!/usr/bin/env bash
# check_report_names must pass the flow's scripts and fail each broken copy
# usage: scripts/test_check_report_names.sh [SCRATCH]
set -u -o pipefail
cd "$(dirname "$0")/.."
scratch=${1:-build/own_checks/check_report_names_test}
rm -rf "$scratch"
mkdir -p "$scratch"
status=0

# $1 case, $2 expected exit code, $3 pattern the output must show, $4 folder
expect() {
    local name=$1 want=$2 pattern=$3 folder=$4
    python3 scripts/check_report_names.py "$folder" > "$scratch/$name.log" 2>&1
    local code=$?
    if [ "$code" -ne "$want" ] || ! grep -q -- "$pattern" "$scratch/$name.log"; then
        echo "FAIL: $name exits $code (want $want) or lacks '$pattern'"
        sed 's/^/  /' "$scratch/$name.log"
        status=1
    else
        echo "$name: exit $code, $(grep -m1 -- "$pattern" "$scratch/$name.log")"
    fi
}

# $1 case, $2 file under flow, $3 sed expression that breaks it
broken() {
    rm -rf "$scratch/$1"
    cp -r flow "$scratch/$1"
    sed -i "$3" "$scratch/$1/$2"
    if cmp -s "flow/$2" "$scratch/$1/$2"; then
        echo "FAIL: $1 left flow/$2 as it was"
        status=1
    fi
}

expect flow 0 "PASS, " flow

# The top's first route with the name made in the call
broken raw_name mismi_sae/global_route.tcl \
    's/-congestion_report_file \[congestion_report_file \$build\/reports\/congestion.rpt\]/-congestion_report_file $build\/reports\/congestion.rpt/'
expect raw_name 1 "global_route.tcl:16:" "$scratch/raw_name"

# The slice's reroute proc with its argument passed straight on
broken raw_argument token_slice/global_route.tcl \
    's/-congestion_report_file \[congestion_report_file \$report\]/-congestion_report_file $report/'
expect raw_argument 1 "1 of 5 names not held" "$scratch/raw_argument"

# No call at all cannot pass
mkdir -p "$scratch/none"
expect none 1 "no -congestion_report_file found" "$scratch/none"

[ $status -eq 0 ] && echo "test_check_report_names: PASS" || echo "test_check_report_names: FAIL"
exit $status
