#!/usr/bin/env bash
# Scan shift simulation of the slice and top netlists
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:-check}
level=${2:-slice}
build=${SCAN_SHIFT_BUILD:-build/own_checks/scan_shift}/$level
threads=${SCAN_SHIFT_THREADS:-3}
seed=${SCAN_SHIFT_SEED:-1}
export TMPDIR=/tmp
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

case $level in
    slice) top=token_slice; chains=2; define= ;;
    top) top=mismi_sae; chains=17; define=-DSCAN_TOP ;;
    *) echo "usage: $0 check|test slice|top"; exit 2 ;;
esac
mkdir -p "$build/logs"
start=$SECONDS

# Netlists without power pins, from the placed databases
write_netlist() {
    local database=$1 netlist=$2
    if [ ! -f "$database" ]; then
        echo "scan_shift: FAIL, no $database"
        exit 1
    fi
    SCAN_DB=$database SCAN_NETLIST=$netlist openroad -exit -no_init -no_splash -threads 1 scripts/scan_shift.tcl \
        > "$build/logs/write_$(basename "$netlist" .v).log" 2>&1 \
        || { echo "scan_shift: FAIL, cannot write $netlist"; exit 1; }
}

# The placed databases unless told otherwise; make signoff passes the final ones
slice_db=${SCAN_SHIFT_SLICE_DB:-build/token_slice/10_place.odb}
top_db=${SCAN_SHIFT_TOP_DB:-build/mismi_sae/3_place.odb}
write_netlist "$slice_db" "$build/token_slice.v"
netlists=("$build/token_slice.v")
if [ "$level" = top ]; then
    write_netlist "$top_db" "$build/mismi_sae.v"
    netlists+=("$build/mismi_sae.v")
fi

# Combinational kit models in every threshold flavour. The kit ships RVT
# models only, and Verilator cannot read its UDP tables, so the flops and
# clock gates come from tb/cells.
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
for group in AO OA SIMPLE INVBUF; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
        "$kit_models/asap7sc7p5t_${group}_RVT_TT_201020.v"
done > "$build/kit_cells_rvt.v"
cat "$kit_models/empty.v" >> "$build/kit_cells_rvt.v"
for flavour in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$build/kit_cells_rvt.v"
done > "$build/kit_cells.v"

# $1 name, $2 chain file, rest: netlists. Traces the chains, then builds
# and runs the bench. Returns 1 on a chain fault, 2 on a shift mismatch.
shift_check() {
    local name=$1 chain_file=$2
    shift 2
    local work=$build/$name
    mkdir -p "$work"

    if ! python3 scripts/scan_shift.py trace --top "$top" --chains "$chains" --lengths "$chain_file" \
            --order "$work/order.txt" "$@" > "$work/trace.log" 2>&1; then
        grep -E "^error" "$work/trace.log" | head -5
        return 1
    fi
    grep -E "^(chain|scan flops)" "$work/trace.log" | head -20

    local sources=("$build/kit_cells.v" tb/cells/flops.v tb/cells/clock_gates.v rtl/sim/fakeram_256x64.sv
        rtl/sim/fakeram_256x128.sv rtl/sim/fakeram7_64x28.sv "$@" tb/scan_shift_tb.sv)
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-SPECIFYIGN $define \
            --top-module scan_shift_tb --x-initial unique --x-assign unique -j "$threads" --build-jobs "$threads" \
            -Mdir "$work/obj" -o scan_shift "${sources[@]}" > "$work/build.log" 2>&1; then
        tail -5 "$work/build.log"
        echo "scan_shift: FAIL, the bench does not build"
        exit 1
    fi
    "$work/obj/scan_shift" +chains="$chain_file" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        > "$work/sim.log" 2>&1
    local status=$?
    grep -E "^chain .*(wrong|mismatch)" "$work/sim.log" | grep -v " 0 wrong" | head -10
    if [ $status -eq 0 ] && grep -q "^scan shift: .* all right" "$work/sim.log"; then
        grep "^scan shift" "$work/sim.log"
        return 0
    fi
    return 2
}

case $mode in
    check)
        if shift_check real "$build/real_chains.txt" "${netlists[@]}"; then
            echo "scan_shift $level: PASS ($((SECONDS - start)) s)"
        else
            echo "scan_shift $level: FAIL, see $build/real"
            exit 1
        fi
        ;;

    test)
        # Chain order of the real netlists, to pick flops in the middle of chains 0 and 1
        python3 scripts/scan_shift.py trace --top "$top" --chains "$chains" --lengths "$build/real_chains.txt" \
            --order "$build/real_order.txt" "${netlists[@]}" > "$build/logs/real_trace.log" 2>&1 \
            || { echo "scan_shift $level test: FAIL, the real netlist does not trace"; exit 1; }

        # A cut or a swap breaks the traced chains. A flop whose scan enable
        # is cut keeps its chain intact, so only the shift can catch it.
        expected=(cut:1 swap:1 enable:2)
        caught=0
        for case in "${expected[@]}"; do
            fault=${case%%:*}
            want=${case##*:}
            broken=$build/broken_$fault/$top.v
            mkdir -p "$(dirname "$broken")"
            python3 scripts/scan_shift.py break --fault "$fault" --order "$build/real_order.txt" --seed "$seed" \
                --output "$broken" "$build/$top.v" | sed "s/^/$fault: /"
            inputs=("$broken")
            [ "$level" = top ] && inputs=("$build/token_slice.v" "$broken")
            shift_check "broken_$fault" "$build/broken_$fault/chains.txt" "${inputs[@]}" | sed "s/^/$fault: /"
            status=${PIPESTATUS[0]}
            if [ "$status" -eq "$want" ]; then
                echo "$fault: fails the check as it should"
                caught=$((caught + 1))
            else
                echo "$fault: not caught as expected (status $status, wanted $want)"
            fi
        done
        if [ $caught -eq ${#expected[@]} ]; then
            echo "scan_shift $level test: PASS, all ${#expected[@]} broken netlists fail the check ($((SECONDS - start)) s)"
        else
            echo "scan_shift $level test: FAIL, $((${#expected[@]} - caught)) broken netlists pass the check"
            exit 1
        fi
        ;;

    *)
        echo "usage: $0 check|test slice|top"
        exit 2
        ;;
esac
