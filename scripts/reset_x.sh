#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -u -o pipefail
cd "$(dirname "$0")/.."

mode=${1:-check}
build=${RESET_X_BUILD:-build/own_checks/reset_x}

# $1 work folder, rest: files that stand in for the RTL files of the same name
simulate() {
    local work=$1
    shift
    mkdir -p "$work"

    local sources=(rtl/mismi_pkg.sv rtl/spine_pkg.sv)
    local file replacement
    for file in rtl/*.sv; do
        case $file in *_pkg.sv) continue ;; esac
        for replacement in "$@"; do
            [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
        done
        sources+=("$file")
    done
    sources+=(rtl/sim/*.sv tb/cells/clock_gates.v tb/reset_x_tb.sv)

    if ! iverilog -g2012 -s reset_x_tb -o "$work/reset_x.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
        grep -v "sorry: constant selects" "$work/compile.log" | head -20
        echo "reset_x: FAIL, the bench does not compile"
        return 2
    fi
    vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
    local status=$?
    grep -E "^(cycle|idle|checked|message|q_ready)" "$work/sim.log"
    if [ $status -eq 0 ] && grep -q "^reset x: PASS" "$work/sim.log"; then
        return 0
    fi
    return 1
}

start=$SECONDS
case $mode in
    check)
        if simulate "$build/real"; then
            echo "reset_x: PASS ($((SECONDS - start)) s)"
        else
            echo "reset_x: FAIL, see $build/real/sim.log"
            exit 1
        fi
        ;;

    test)
        # Copy of the output FIFO whose o_valid is left out of the reset
        broken=$build/broken/output_fifo.sv
        mkdir -p "$(dirname "$broken")"
        awk '/if \(!rst_n\) begin/ { in_reset = 1 }
             in_reset && /o_valid <= 1.b0;/ && !done { done = 1; next }
             in_reset && /end else begin/ { in_reset = 0 }
             { print }' rtl/output_fifo.sv > "$broken"
        if cmp -s rtl/output_fifo.sv "$broken"; then
            echo "reset_x test: FAIL, could not remove the o_valid reset from the copy"
            exit 1
        fi
        diff rtl/output_fifo.sv "$broken"

        simulate "$build/broken" "$broken"
        status=$?
        if [ $status -eq 1 ] && grep -q "reset x: FAIL" "$build/broken/sim.log"; then
            echo "reset_x test: PASS, the copy without the o_valid reset fails the check ($((SECONDS - start)) s)"
        else
            echo "reset_x test: FAIL, the copy without the o_valid reset was not caught"
            exit 1
        fi
        ;;

    *)
        echo "usage: $0 check|test"
        exit 2
        ;;
esac
