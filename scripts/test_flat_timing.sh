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
# The stand-ins have no link port flops, so only the case that names a port looks for one
export FLAT_LINK_PORTS=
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

# A slice with a register and an output buffer, once in a top that feeds it
# from a register and samples it. Each SPEF holds its own side of the nets through the slice
# pins, as the flow writes them, and the slice's names hold a divider.
cat > "$scratch/small_slice.v" <<'VERILOG'
module token_slice (core_clk,
    fb_valid,
    cand_valid);
 input core_clk;
 input fb_valid;
 output cand_valid;
 wire \score/held ;
 DFFHQNx1_ASAP7_75t_R \score/hold  (.CLK(core_clk), .D(fb_valid), .QN(\score/held ));
 BUFx2_ASAP7_75t_R drive (.A(\score/held ), .Y(cand_valid));
endmodule
VERILOG
cat > "$scratch/small_top.v" <<'VERILOG'
module mismi_sae (core_clk,
    f_valid,
    o_valid);
 input core_clk;
 input f_valid;
 output o_valid;
 wire sent;
 wire fill;
 wire candidate;
 wire taken;
 DFFHQNx1_ASAP7_75t_R send (.CLK(core_clk), .D(f_valid), .QN(sent));
 BUFx2_ASAP7_75t_R feed (.A(sent), .Y(fill));
 token_slice \slice[0].tile  (.cand_valid(candidate),
    .core_clk(core_clk),
    .fb_valid(fill));
 DFFHQNx1_ASAP7_75t_R take (.CLK(core_clk), .D(candidate), .QN(taken));
 BUFx2_ASAP7_75t_R drive (.A(taken), .Y(o_valid));
endmodule
VERILOG
spef_header() {
    printf '*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n' "$1"
    printf '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
    printf '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n'
}
{
    spef_header token_slice
    cat <<'SPEF'
*NAME_MAP
*1 score/held
*2 score/hold
*3 drive

*PORTS
core_clk I
fb_valid I
cand_valid O

*D_NET core_clk 0.002
*CONN
*P core_clk I
*I *2:CLK I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 core_clk 0.001
2 *2:CLK 0.001
*RES
1 core_clk *2:CLK 10
*END

*D_NET fb_valid 0.0021
*CONN
*P fb_valid I
*I *2:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 fb_valid 0.001
2 fb_valid:1 0.001
3 fb_valid:1 *1:1 0.0001
*RES
1 fb_valid fb_valid:1 20
2 fb_valid:1 *2:D 20
*END

*D_NET *1 0.0011
*CONN
*I *2:QN O *D DFFHQNx1_ASAP7_75t_R
*I *3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *1:1 0.001
2 *1:1 fb_valid:1 0.0001
*RES
1 *2:QN *1:1 10
2 *1:1 *3:A 10
*END

*D_NET cand_valid 0.002
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*P cand_valid O
*CAP
1 cand_valid:1 0.001
2 cand_valid 0.001
*RES
1 *3:Y cand_valid:1 20
2 cand_valid:1 cand_valid 20
*END
SPEF
} > "$scratch/small_slice.spef"
{
    spef_header mismi_sae
    cat <<'SPEF'
*NAME_MAP
*1 fill
*2 candidate
*3 taken
*4 feed
*5 slice\[0\]\.tile
*6 take
*7 drive
*8 sent
*9 send

*PORTS
core_clk I
f_valid I
o_valid O

*D_NET core_clk 0.002
*CONN
*P core_clk I
*I *5:core_clk I *D token_slice
*I *6:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *9:CLK I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 core_clk 0.001
2 core_clk:1 0.001
*RES
1 core_clk core_clk:1 10
2 core_clk:1 *5:core_clk 10
3 core_clk:1 *6:CLK 10
4 core_clk:1 *9:CLK 10
*END

*D_NET f_valid 0.001
*CONN
*P f_valid I
*I *9:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 f_valid:1 0.001
*RES
1 f_valid f_valid:1 10
2 f_valid:1 *9:D 10
*END

*D_NET *8 0.001
*CONN
*I *9:QN O *D DFFHQNx1_ASAP7_75t_R
*I *4:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *4:A 0.001
*RES
1 *9:QN *4:A 20
*END

*D_NET *1 0.001
*CONN
*I *4:Y O *D BUFx2_ASAP7_75t_R
*I *5:fb_valid I *D token_slice
*CAP
1 *1:1 0.001
*RES
1 *4:Y *1:1 30
2 *1:1 *5:fb_valid 30
*END

*D_NET *2 0.001
*CONN
*I *5:cand_valid O *D token_slice
*I *6:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *2:1 0.001
*RES
1 *5:cand_valid *2:1 30
2 *2:1 *6:D 30
*END

*D_NET *3 0.001
*CONN
*I *6:QN O *D DFFHQNx1_ASAP7_75t_R
*I *7:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *3:1 0.001
*RES
1 *6:QN *3:1 10
2 *3:1 *7:A 10
*END

*D_NET o_valid 0.001
*CONN
*I *7:Y O *D BUFx2_ASAP7_75t_R
*P o_valid O
*CAP
1 o_valid:1 0.001
*RES
1 *7:Y o_valid:1 10
2 o_valid:1 o_valid 10
*END
SPEF
} > "$scratch/small_top.spef"
cat > "$scratch/small.sdc" <<'SDC'
source /opt/signoff/sdc.tcl
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_input_delay 100 -clock core_clk [get_ports f_valid]
set_output_delay 100 -clock core_clk [get_ports o_valid]
SDC
# Each SPEF without one net through a slice pin and one register output
without_nets() {
    awk -v nets=" $2 " '$1 == "*D_NET" && index(nets, " " $2 " ") { skip = 1 } !skip { print } $1 == "*END" { skip = 0 }' "$1"
}
without_nets "$scratch/small_top.spef" '*1 *3' > "$scratch/small_top_gap.spef"
without_nets "$scratch/small_slice.spef" '*1 cand_valid' > "$scratch/small_slice_gap.spef"

# $1 slice SPEF, $2 top SPEF, $3 reports; runs the rest on the small design
small() {
    local slice_spef=$1 top_spef=$2 reports=$3
    shift 3
    FLAT_SLICE_NETLIST=$scratch/small_slice.v FLAT_TOP_NETLIST=$scratch/small_top.v FLAT_SDC=$scratch/small.sdc \
        FLAT_SLICE_SPEF=$slice_spef FLAT_TOP_SPEF=$top_spef FLAT_REPORTS=$reports FLAT_CORNER=ss FLAT_MODE=func "$@"
}

# Both sides of the nets through the slice pins reach their drivers, and both checks pass
for script in flat_timing clock_skew; do
    log=$scratch/joined_$script.log
    small "$scratch/small_slice.spef" "$scratch/small_top.spef" "$scratch/joined" \
        sta -no_init -exit "scripts/$script.tcl" > "$log" 2>&1
    if ! grep -q "^unannotated loaded drivers: 0 in the slices, 0 at the top" "$log" \
        || grep -qE "^Warning [0-9]+: .*\.spef" "$log" || ! grep -qE "^$script .*[:,] PASS \(" "$log"; then
        echo "FAIL: $script joined: $(grep -E "^(unannotated|Warning [0-9]+: .*\.spef|problem|$script)" "$log" | head -3)"
        status=1
    else
        echo "$script joined passes: $(grep "^unannotated" "$log")"
    fi
done

# Parasitics that lack loaded nets
small "$scratch/small_slice.spef" "$scratch/small_top_gap.spef" "$scratch/top_gap" \
    expect_fail top_gap flat_timing "problem: 2 top drivers without parasitics"
small "$scratch/small_slice_gap.spef" "$scratch/small_top.spef" "$scratch/slice_gap" \
    expect_fail slice_gap flat_timing "problem: 2 slice drivers without parasitics"
small "$scratch/small_slice.spef" "$scratch/small_top_gap.spef" "$scratch/top_gap" \
    expect_fail skew_top_gap clock_skew "problem: 2 top drivers without parasitics"
small "$scratch/small_slice_gap.spef" "$scratch/small_top.spef" "$scratch/slice_gap" \
    expect_fail skew_slice_gap clock_skew "problem: 2 slice drivers without parasitics"

# A link port that no flop blocks
FLAT_LINK_PORTS=o_valid small "$scratch/small_slice.spef" "$scratch/small_top.spef" "$scratch/link" \
    expect_fail link_port flat_timing "no timed path from core_rst_n through a blocking flop's set to o_valid"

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
