#!/usr/bin/env bash
# The flat timing and clock skew checks must fail on broken inputs
# usage: scripts/test_flat_timing.sh [quick|full] [SCRATCH]; full adds a broken SDC and a
# broken slice clock tree on the real inputs, which FLAT_* variables pick as for flat_timing.sh
set -u -o pipefail
cd "$(dirname "$0")/.."
depth=${1:-quick}
scratch=${2:-build/own_checks/flat_timing_test}
rm -rf "$scratch"
mkdir -p "$scratch"
export FLAT_THREADS=${FLAT_THREADS:-2}
start=$SECONDS
status=0

# $1 case, $2 script, $3 pattern its output must show; the environment gives the inputs
expect_fail() {
    local name=$1 script=$2 pattern=$3
    sta -no_init -exit "scripts/$script.tcl" > "$scratch/$name.log" 2>&1
    local code=$?
    local verdict
    verdict=$(grep -E "^(flat_timing|clock_skew) .*(PASS|FAIL)" "$scratch/$name.log" | tail -1)
    if [ "$code" -eq 0 ]; then
        echo "FAIL: $name passes: $verdict"
        status=1
    elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
        echo "FAIL: $name fails, but without '$pattern': ${verdict:-$(tail -1 "$scratch/$name.log")}"
        status=1
    else
        echo "$name fails: $(grep -m1 -- "$pattern" "$scratch/$name.log")"
    fi
}

# Small stand-ins for the two netlists, whose instance connects a port that the slice lacks
cat > "$scratch/slice.v" <<'VERILOG'
module token_slice (core_clk,
    cand_valid);
 input core_clk;
 output cand_valid;
endmodule
VERILOG
cat > "$scratch/top.v" <<'VERILOG'
module mismi_sae (core_clk,
    ready);
 input core_clk;
 output ready;
 token_slice \slice[0].tile  (.cand_valid(ready),
    .core_clk(core_clk),
    .fill_ready(ready));
endmodule
VERILOG
: > "$scratch/empty.spef"

# Inputs that cannot load
FLAT_SLICE_NETLIST=$scratch/slice.v FLAT_SLICE_SPEF=$scratch/empty.spef FLAT_TOP_NETLIST=$scratch/top.v FLAT_TOP_SPEF= \
    FLAT_CORNER=ss FLAT_MODE=func expect_fail port_list flat_timing "port list differs"
FLAT_SLICE_NETLIST=$scratch/slice.v FLAT_SLICE_SPEF=$scratch/empty.spef FLAT_TOP_NETLIST=$scratch/top.v FLAT_TOP_SPEF= \
    FLAT_CORNER=ss expect_fail skew_port_list clock_skew "port list differs"
FLAT_SLICE_NETLIST=$scratch/slice.v FLAT_SLICE_SPEF=$scratch/none.spef FLAT_CORNER=ff FLAT_MODE=shift \
    expect_fail missing_spef flat_timing "FLAT_SLICE_SPEF: no file"
FLAT_CORNER=tt FLAT_MODE=func expect_fail wrong_corner flat_timing "not ss or ff"
FLAT_CORNER=ss FLAT_MODE=scan expect_fail wrong_mode flat_timing "not func or shift"

# The driver fails when its sessions do
FLAT_BUILD=$scratch/driver FLAT_SLICE_NETLIST=$scratch/slice.v FLAT_SLICE_SPEF=$scratch/none.spef \
    bash scripts/flat_timing.sh timing > "$scratch/driver.log" 2>&1
if [ $? -eq 0 ] || [ "$(grep -c ': FAIL, FLAT_SLICE_SPEF: no file' "$scratch/driver.log")" -ne 4 ]; then
    echo "FAIL: flat_timing.sh does not fail all four sessions on a missing SPEF"
    status=1
else
    echo "driver fails: $(tail -1 "$scratch/driver.log")"
fi

if [ "$depth" = full ]; then
    # Functional constraints with the core clock at 60% of its period
    sed -E 's/^(create_clock -name core_clk -period) 937.5/\1 562.5/' constraints/mismi_sae.func.sdc > "$scratch/fast_clock.sdc"
    cmp -s constraints/mismi_sae.func.sdc "$scratch/fast_clock.sdc" && { echo "FAIL: the period was not cut"; exit 1; }
    FLAT_SDC=$scratch/fast_clock.sdc FLAT_CORNER=ss FLAT_MODE=func FLAT_REPORTS=$scratch/fast_clock \
        expect_fail fast_clock flat_timing "setup -[0-9.]* ps ([1-9][0-9]* failing)"

    # A slice whose fill-port clock branch runs through delay cells, so that
    # the fill registers are clocked late against the rest
    slice_netlist=${FLAT_SLICE_NETLIST:-build/token_slice/final.v}
    sed -E 's/^( *)BUFx(12|16|24)f?_ASAP7_75t_(L|R|SL) (clkbuf_[0-9_]+f?_?fb_clk) /\1HB4xp67_ASAP7_75t_\3 \4 /' \
        "$slice_netlist" > "$scratch/slow_fill_clock.v"
    echo "slow_fill_clock: $(diff "$slice_netlist" "$scratch/slow_fill_clock.v" | grep -c '^>') clock buffers made delay cells"
    FLAT_SLICE_NETLIST=$scratch/slow_fill_clock.v FLAT_CORNER=ss expect_fail slow_fill_clock clock_skew \
        "slice_capture skew"
fi

if [ $status -eq 0 ]; then
    echo "flat_timing test ($depth): PASS, every broken input fails ($((SECONDS - start)) s)"
else
    echo "flat_timing test ($depth): FAIL"
fi
exit $status
