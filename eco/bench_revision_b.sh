#!/usr/bin/env bash
# Top-level testbench on the revision B cases, with a gate-level slice
# usage: eco/bench_revision_b.sh NETLIST WORK [CASE...]
set -u -o pipefail
cd "$(dirname "$0")/.."

netlist=$1
work=$2
shift 2
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(budget_one importance evict_map last_token workload short_list resync ordering core_reset ring_reset)
jobs=${BENCH_JOBS:-2}
export TMPDIR=/tmp
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work/logs"

# Patched RTL
# The patch applies to a copy, and only the spine's files are read from it,
# since the slice comes from the netlist.
rm -rf "$work/src"
mkdir -p "$work/src"
cp -r rtl "$work/src/rtl"
(cd "$work/src" && patch -s -p1) < eco/revision_b.patch || { echo "bench_revision_b: FAIL, the patch does not apply"; exit 1; }
spine=(mismi_pkg spine_pkg cand_merge cfg_ring clock_gate evict_ctrl fill_route mismi_sae out_reduce output_fifo
    pass_seq query_bcast reset_sync softmax_global sync_2ff topk_list)

# Kit models in every Vt, as the scan shift check builds them. Verilator
# cannot read the kit's UDP tables, so flops and clock gates come from tb/cells.
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO OA SIMPLE INVBUF; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
        "$kit_models/asap7sc7p5t_${group}_RVT_TT_201020.v"
done > "$work/kit_cells_rvt.v"
cat "$kit_models/empty.v" >> "$work/kit_cells_rvt.v"
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$work/kit_cells_rvt.v"
done > "$work/kit_cells.v"

sources=("${spine[@]/#/$work/src/rtl/}")
sources=("${sources[@]/%/.sv}" rtl/sim/fakeram_256x64.sv rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_64x28.sv
    "$work/kit_cells.v" tb/cells/flops.v tb/cells/clock_gates.v "$netlist" tb/mismi_sae_tb.sv)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-SPECIFYIGN -j "$jobs" \
        --build-jobs "$jobs" --timescale 1ns/1ps --top-module mismi_sae_tb -Mdir "$work/obj" "${sources[@]}" \
        > "$work/logs/build.log" 2>&1; then
    grep -E "%Error" "$work/logs/build.log" | head -5
    echo "bench_revision_b: FAIL, the bench does not build"
    exit 1
fi

# Cases, one at a time
failed=0
for case in "${cases[@]}"; do
    start=$SECONDS
    "$work/obj/Vmismi_sae_tb" +test="$case" +cases=tests/cases/revision_b > "$work/logs/$case.log" 2>&1
    if [ $? -eq 0 ] && grep -q "^BENCH PASS" "$work/logs/$case.log"; then
        echo "PASS  $case ($((SECONDS - start)) s)"
    else
        echo "FAIL  $case ($((SECONDS - start)) s)"
        grep -m 3 -iE "error|mismatch|expected" "$work/logs/$case.log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
done
echo "bench_revision_b: $((${#cases[@]} - failed)) of ${#cases[@]} cases pass"
[ "$failed" -eq 0 ]
