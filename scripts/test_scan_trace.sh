#!/usr/bin/env bash
# The scan tracer's own test: a chain through a NOR2 whose second input is
# on a tie-low cell traces through it, and the same chain fails once the tie
# cell is a tie-high one, since the gate then holds its output low.
set -u -o pipefail
cd "$(dirname "$0")/.."
work=${1:-build/ci/scan_trace_test}
mkdir -p "$work"

# $1 tie cell, $2 its output pin
netlist() {
    cat <<NETLIST
module chain_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire q0, q1, low, middle, repeated;
  SDFHx1_ASAP7_75t_R first (.CLK(clk), .D(q1), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  $1 tie (.$2(low));
  NOR2x1_ASAP7_75t_R hold_a (.A(q0), .B(low), .Y(middle));
  NOR2x1_ASAP7_75t_R hold_b (.A(low), .B(middle), .Y(repeated));
  SDFHx1_ASAP7_75t_R second (.CLK(clk), .D(q0), .SE(scan_en), .SI(repeated), .QN(q1));
  INVx2_ASAP7_75t_R out (.A(q1), .Y(scan_out[0]));
endmodule
NETLIST
}

status=0
netlist TIELOx1_ASAP7_75t_R L > "$work/held_low.v"
if python3 scripts/scan_shift.py trace --top chain_top --chains 1 --lengths "$work/low.txt" \
        "$work/held_low.v" > "$work/low.log" 2>&1 && grep -q "^chain 0: 2 flops, inverting" "$work/low.log"; then
    echo "tie low: the chain traces through both NOR2 gates (2 flops)"
else
    echo "tie low: FAIL, the chain does not trace through the held gates"
    cat "$work/low.log"
    status=1
fi

netlist TIEHIx1_ASAP7_75t_R H > "$work/held_high.v"
if python3 scripts/scan_shift.py trace --top chain_top --chains 1 --lengths "$work/high.txt" \
        "$work/held_high.v" > "$work/high.log" 2>&1; then
    echo "tie high: FAIL, the chain traces through gates whose output is held low"
    cat "$work/high.log"
    status=1
elif grep -q "^error: chain 0: ends after 1 flops" "$work/high.log"; then
    echo "tie high: the chain ends after the first flop, as it should"
else
    echo "tie high: FAIL, an error other than the broken chain"
    cat "$work/high.log"
    status=1
fi

if [ $status -eq 0 ]; then echo "scan_trace test: PASS"; else echo "scan_trace test: FAIL"; fi
exit $status
