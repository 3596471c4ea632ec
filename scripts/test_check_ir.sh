#!/usr/bin/env bash
# check_ir must pass a pair of good reports and fail each broken copy, with the reason that the break causes
# usage: scripts/test_check_ir.sh [SCRATCH]
set -u -o pipefail
cd "$(dirname "$0")/.."
scratch=${1:-build/own_checks/check_ir_test}
rm -rf "$scratch"
mkdir -p "$scratch"
status=0

# $1 file, $2 design, $3 verdict, $4 drop (a JSON value, or "none" to leave the figure out)
report() {
    python3 - "$@" <<'PYTHON'
import json, sys
path, design, verdict, drop = sys.argv[1:]
figures = {"power_mw": 50.0}
if drop != "none":
    figures["ir_drop_pct"] = json.loads(drop)
json.dump({"name": design, "top": design, "verdict": verdict, "figures": figures,
           "checks": {"ir": {"status": "pass"}}}, open(path, "w"))
PYTHON
}

# $1 case, $2 expected exit code, $3 pattern the output must show, rest: arguments
expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    python3 scripts/check_ir.py "$@" > "$scratch/$name.log" 2>&1
    local code=$?
    if [ "$code" -ne "$want" ]; then
        echo "FAIL: $name exits $code, not $want"
        sed 's/^/  /' "$scratch/$name.log"
        status=1
    elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
        echo "FAIL: $name exits $code as it should, but without '$pattern'"
        sed 's/^/  /' "$scratch/$name.log"
        status=1
    else
        echo "$name: exit $code, $(grep -m1 -- "$pattern" "$scratch/$name.log" | tr -s ' ')"
    fi
}

report "$scratch/slice.json" token_slice OPEN 0.62
report "$scratch/top.json" mismi_sae PASS 1.05
report "$scratch/slice_high.json" token_slice FAIL 0.81
report "$scratch/top_high.json" mismi_sae FAIL 1.21
report "$scratch/slice_nofigure.json" token_slice PARTIAL none
report "$scratch/top_text.json" mismi_sae OPEN '"1.0"'
report "$scratch/slice_verdict.json" token_slice MAYBE 0.5
report "$scratch/slice_noverdict.json" token_slice null 0.5
sed 's/"verdict": "null"/"verdict": null/' "$scratch/slice_noverdict.json" > "$scratch/slice_nullverdict.json"
head -c 40 "$scratch/slice.json" > "$scratch/slice_cut.json"

expect good 0 "check_ir: PASS" "$scratch/slice.json" "$scratch/top.json"
expect slice_over 1 "token_slice .* 0.810 .* FAIL" "$scratch/slice_high.json" "$scratch/top.json"
expect top_over 1 "mismi_sae .* 1.210 .* FAIL" "$scratch/slice.json" "$scratch/top_high.json"
expect missing_file 1 "cannot read" "$scratch/none.json" "$scratch/top.json"
expect missing_figure 1 "no ir_drop_pct figure" "$scratch/slice_nofigure.json" "$scratch/top.json"
expect text_figure 1 "no ir_drop_pct figure" "$scratch/slice.json" "$scratch/top_text.json"
expect unknown_verdict 1 "verdict 'MAYBE'" "$scratch/slice_verdict.json" "$scratch/top.json"
expect null_verdict 1 "verdict None" "$scratch/slice_nullverdict.json" "$scratch/top.json"
expect cut_file 1 "is not JSON" "$scratch/slice_cut.json" "$scratch/top.json"
expect swapped 1 "not token_slice" "$scratch/top.json" "$scratch/slice.json"

if [ $status -eq 0 ]; then
    echo "check_ir test: PASS, the good pair passes and all 9 broken inputs fail"
else
    echo "check_ir test: FAIL"
fi
exit $status
