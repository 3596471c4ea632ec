#!/usr/bin/env bash
# Top-level testbench on the revision B cases, with the slice from the patched RTL or from a netlist
# usage: eco/bench_revision_b.sh [--changes "rounding spared"] (--rtl | --netlist FILE) [--revision-a] [--test]
#        WORK [CASE...]
set -u -o pipefail

changes=(rounding spared)
netlist=
rtl=0
revision_a=0
test=0
while [ $# -gt 0 ]; do
    case $1 in
        --changes) read -r -a changes <<< "$2"; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --rtl) rtl=1; shift ;;
        --revision-a) revision_a=1; shift ;;
        --test) test=1; shift ;;
        -*) echo "bench_revision_b: FAIL, unknown option $1"; exit 1 ;;
        *) break ;;
    esac
done
if [ $# -lt 1 ] || [ $rtl -eq 1 -a -n "$netlist" ] || [ $rtl -eq 0 -a -z "$netlist" ]; then
    echo "bench_revision_b: FAIL, give WORK and either --rtl or --netlist FILE"
    exit 1
fi
if [ $rtl -eq 0 ] && [ $revision_a -eq 1 -o $test -eq 1 ]; then
    echo "bench_revision_b: FAIL, --revision-a and --test need --rtl"
    exit 1
fi
work=$(realpath -m "$1")
shift
[ -z "$netlist" ] || netlist=$(realpath "$netlist")
cd "$(dirname "$0")/.."
jobs=${BENCH_JOBS:-2}
export TMPDIR=/tmp
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work/logs"

# Cases of the change set
# Without names given, the cases run whose expectations differ from revision A's.
python3 eco/revision_b_cases.py --changes "${changes[@]}" --out "$work/cases" \
    || { echo "bench_revision_b: FAIL, no cases"; exit 1; }
cases=("$@")
[ ${#cases[@]} -gt 0 ] || mapfile -t cases < "$work/cases/differ.txt"
[ ${#cases[@]} -gt 0 ] || { echo "bench_revision_b: FAIL, no case differs from revision A"; exit 1; }

# Design RTL
# Revision A is rtl/ as it stands, and revision B a copy with the patches.
if [ $revision_a -eq 1 ]; then
    mkdir -p "$work/src"
    cp -r rtl "$work/src/rtl"
else
    bash eco/apply_revision_b.sh "$work/src" "${changes[@]}" || { echo "bench_revision_b: FAIL, the patches do not apply"; exit 1; }
fi
[[ $rtl -eq 1 && $revision_a -eq 0 && " ${changes[*]} " == *" rounding "* ]] && round_check=1 || round_check=0

# Sources
# From RTL the whole design is read from the copy. From a netlist only the
# spine is, with the kit models in every Vt as the scan shift check builds
# them. Verilator cannot read the kit's UDP tables, so flops and clock gates
# come from tb/cells. The rounding register's check binds into exp2_unit, so
# it runs at RTL only.
rtl_sources() {
    local folder=$1
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | sed "s|^rtl/|$folder/|"
    ls rtl/sim/*.sv
    echo tb/cells/clock_gates.v
    [ $round_check -eq 0 ] || echo eco/round_capture_check.sv
    echo tb/mismi_sae_tb.sv
}

netlist_sources() {
    local kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
    local group flavour name
    for group in AO OA SIMPLE INVBUF; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
            "$kit_models/asap7sc7p5t_${group}_RVT_TT_201020.v"
    done > "$work/kit_cells_rvt.v"
    cat "$kit_models/empty.v" >> "$work/kit_cells_rvt.v"
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$work/kit_cells_rvt.v"
    done > "$work/kit_cells.v"
    for name in mismi_pkg spine_pkg cand_merge cfg_ring clock_gate evict_ctrl fill_route mismi_sae out_reduce \
            output_fifo pass_seq query_bcast reset_sync softmax_global sync_2ff topk_list; do
        echo "$work/src/rtl/$name.sv"
    done
    ls rtl/sim/*.sv
    printf '%s\n' "$work/kit_cells.v" tb/cells/flops.v tb/cells/clock_gates.v "$netlist" tb/mismi_sae_tb.sv
}

# $1 object folder, then the sources
build() {
    local obj=$1
    shift
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-SPECIFYIGN -j "$jobs" \
            --build-jobs "$jobs" --timescale 1ns/1ps --top-module mismi_sae_tb -Mdir "$obj" "$@" \
            > "$obj.log" 2>&1; then
        grep -E "%Error" "$obj.log" | head -5
        return 1
    fi
}

# Captures and wrong bits over the eight exp2_unit instances of a log
round_summary() {
    awk '/^ROUND CHECK [0-9]+ captures, [0-9]+ wrong$/ { units++; captures += $3; wrong += $5 }
         END { printf "round check %d captures in %d units, %d wrong\n", captures, units, wrong }' "$1"
}

# $1 object folder, $2 log folder, then the cases. Prints a line a case and
# returns the number of failed cases. A case passes on BENCH PASS and, with
# the rounding check, on captures checked in all eight units and none wrong.
run_cases() {
    local obj=$1 logs=$2 case start log failed=0 summary
    shift 2
    mkdir -p "$logs"
    for case in "$@"; do
        start=$SECONDS
        log=$logs/$case.log
        "$obj/Vmismi_sae_tb" +test="$case" +cases="$work/cases" > "$log" 2>&1
        local status=$?
        local ok=0
        [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ok=1
        summary=
        if [ $round_check -eq 1 ]; then
            summary=$(round_summary "$log")
            [[ $summary =~ ^round\ check\ [1-9][0-9]*\ captures\ in\ 8\ units,\ 0\ wrong$ ]] || ok=0
        fi
        if [ $ok -eq 1 ]; then
            echo "PASS  $case ($((SECONDS - start)) s) $summary"
        else
            echo "FAIL  $case ($((SECONDS - start)) s)"
            grep -m 3 -E "^ERROR|^BENCH FAIL|^ROUND CHECK mismatch|%Error" "$log" | sed 's/^/      /'
            [ -z "$summary" ] || echo "      $summary"
            failed=$((failed + 1))
        fi
    done
    return $failed
}

# Bench
if [ $rtl -eq 1 ]; then
    mapfile -t sources < <(rtl_sources "$work/src/rtl")
else
    mapfile -t sources < <(netlist_sources)
fi
build "$work/obj" "${sources[@]}" || { echo "bench_revision_b: FAIL, the bench does not build"; exit 1; }
echo "revision $([ $revision_a -eq 1 ] && echo A || echo "B with ${changes[*]}"), slice from $([ $rtl -eq 1 ] && echo RTL || echo "$netlist")"
run_cases "$work/obj" "$work/logs" "${cases[@]}"
failed=$?

# Revision A must fail every case that differs from it
if [ $revision_a -eq 1 ]; then
    echo "bench_revision_b: revision A fails $failed of ${#cases[@]} cases"
    [ "$failed" -eq ${#cases[@]} ] && echo "bench_revision_b: PASS" || echo "bench_revision_b: FAIL"
    [ "$failed" -eq ${#cases[@]} ]
    exit
fi
echo "bench_revision_b: $((${#cases[@]} - failed)) of ${#cases[@]} cases pass"

# Broken copies
# Each one that belongs to the change set must fail its case: round_late
# through the rounding register's check, spared_counted through the results.
caught_all=1
if [ $test -eq 1 ]; then
    for mutant in round_late spared_counted; do
        case $mutant in
            round_late) change=rounding; mutant_case=${cases[0]} ;;
            spared_counted) change=spared; mutant_case=spared_budget ;;
        esac
        [[ " ${changes[*]} " == *" $change "* ]] || continue
        folder=$work/mutants/$mutant
        mkdir -p "$folder"
        cp -r "$work/src/rtl" "$folder/rtl"
        python3 eco/mutate_revision_b.py "$folder/rtl" "$mutant" || { caught_all=0; continue; }
        mapfile -t sources < <(rtl_sources "$folder/rtl")
        if ! build "$folder/obj" "${sources[@]}"; then
            echo "broken copy $mutant: does not build"
            caught_all=0
            continue
        fi
        run_cases "$folder/obj" "$folder/logs" "$mutant_case" > "$folder/result.txt"
        caught=$?
        summary=
        [ $round_check -eq 0 ] || summary=", $(round_summary "$folder/logs/$mutant_case.log")"
        if [ $mutant = round_late ] && ! [[ $summary =~ [1-9][0-9]*\ wrong$ ]]; then
            caught=0
        fi
        if [ $caught -gt 0 ]; then
            echo "broken copy $mutant: caught by $mutant_case$summary"
        else
            echo "broken copy $mutant: NOT caught by $mutant_case"
            caught_all=0
        fi
    done
fi

if [ "$failed" -eq 0 ] && [ $caught_all -eq 1 ]; then
    echo "bench_revision_b: PASS"
else
    echo "bench_revision_b: FAIL"
    exit 1
fi
