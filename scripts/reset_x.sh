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

    # Both power-up orders, each with its own log
    local order failed=0
    for order in ring_first core_first; do
        vvp -n "$work/reset_x.vvp" +power_up=$order > "$work/$order.log" 2>&1
        local status=$?
        grep -E "^(power-up|order|cycle|reset edge|settings|idle|checked|message|q_ready|pulse)" "$work/$order.log"
        if [ $status -ne 0 ] || ! grep -q "^reset x: PASS" "$work/$order.log"; then
            failed=1
        fi
    done
    return $failed
}

# $1 work folder, $2 RTL file, $3 sed script that breaks it, rest: the power-up
# orders that must catch the broken copy
expect_caught() {
    local work=$1 source=$2 edit=$3
    shift 3
    local broken=$work/$(basename "$source")
    mkdir -p "$work"
    sed "$edit" "$source" > "$broken"
    if cmp -s "$source" "$broken"; then
        echo "reset_x test: FAIL, the edit left $source unchanged"
        return 1
    fi
    diff "$source" "$broken"

    simulate "$work" "$broken"
    local status=$? order
    if [ $status -ne 1 ]; then
        echo "reset_x test: FAIL, $source with the edit was not caught"
        return 1
    fi
    for order in "$@"; do
        if ! grep -q "reset x: FAIL" "$work/$order.log"; then
            echo "reset_x test: FAIL, $source with the edit passes the $order order"
            return 1
        fi
    done
    echo "caught by the $* order"
}

start=$SECONDS
case $mode in
    check)
        if simulate "$build/real"; then
            echo "reset_x: PASS ($((SECONDS - start)) s)"
        else
            echo "reset_x: FAIL, see the logs in $build/real"
            exit 1
        fi
        ;;

    test)
        # Output FIFO whose o_valid is left out of the reset
        expect_caught "$build/no_o_valid_reset" rtl/output_fifo.sv \
            '/if (!rst_n) begin/,/end else begin/{/o_valid <= 1.b0;/d}' ring_first core_first || exit 1

        # Ring whose request reaches the core while the ring is still in reset. Only
        # the core_first order leaves the core running before the ring's first edge.
        expect_caught "$build/ungated_request" rtl/cfg_ring.sv \
            's/\.d(request_sent)/.d(request)/' core_first || exit 1

        # Query port that takes a beat at the edge that starts the reset
        expect_caught "$build/ungated_q_ready" rtl/mismi_sae.sv \
            's/assign q_ready = query_ready \&\& !west_blocked;/assign q_ready = query_ready;/' ring_first core_first || exit 1

        # Ports gated by the reset pin alone, which reopen at the edge after a short pulse
        expect_caught "$build/pin_gated_ports" rtl/mismi_sae.sv \
            's/ \&\& !\(east\|west\)_blocked;/ \&\& core_rst_n;/' ring_first core_first || exit 1

        echo "reset_x test: PASS, every edited copy fails the check ($((SECONDS - start)) s)"
        ;;

    *)
        echo "usage: $0 check|test"
        exit 2
        ;;
esac
