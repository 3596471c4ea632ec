# Revision B in spare cells of the token slice
#
# One line a gate: spare type, gate name, then PIN=SIGNAL for each input
# that leaves the tie net (an AO22 with B1 and B2 left tied is an AND). A
# signal is another gate's name, qn:REGISTER (the net on that register's
# QN), d:REGISTER (the net on its D pin before any change) or tap:NAME.
# Every register keeps its true value on D, so QN is its complement.
# "reconnect REGISTER PIN=SIGNAL" moves a register's pin to a gate output.

# Rounding bit r = {scaled, 9'b0}[exp_shift]
# The E3 shifter applies exp_shift[0] first, so after its third level it
# holds every V[(exp_shift & 7) + j] that the fraction needs. r takes two of
# them and two from the level before, which the shifter leaves out because
# the fraction never looks below V[exp_shift + 1]. tap: names a net that
# eco/trace_taps.py finds by its function in the routed netlist.
ao22  level3_8    A1=tap:shift2 A2=tap:stage1_12 B1=tap:shift2_n B2=tap:stage1_8
ao22  level4_0    A1=tap:shift3 A2=level3_8
ao22  level4_16   A1=tap:shift3 A2=tap:stage2_24 B1=tap:shift3_n B2=tap:stage2_16
ao22  round_bit   A1=tap:shift4 A2=level4_16 B1=tap:shift4_n B2=level4_0

# Rounding register
# The spare flop runs on core_clk rather than stage_clk[3]. It is read only
# by E4, which loads exactly one cycle after E3, so it then holds the same
# bit as a gated copy would, and the clock tree stays as routed.
sdfh  round_n     D=round_bit
inv   round       A=round_n

# E4 mantissa, 512 - (f + r)
# With r = 1 it is {01, ~f}, otherwise the old sum. Bits 8 and 9 of the old
# sum are f != 0 and f == 0.
xor2  mantissa0   A=round B=d:exponent/mantissa[0]
ao22  mantissa1   A1=round A2=qn:exponent/fraction[1] B1=round_n B2=d:exponent/mantissa[1]
ao22  mantissa2   A1=round A2=qn:exponent/fraction[2] B1=round_n B2=d:exponent/mantissa[2]
ao22  mantissa3   A1=round A2=qn:exponent/fraction[3] B1=round_n B2=d:exponent/mantissa[3]
ao22  mantissa4   A1=round A2=qn:exponent/fraction[4] B1=round_n B2=d:exponent/mantissa[4]
ao22  mantissa5   A1=round A2=qn:exponent/fraction[5] B1=round_n B2=d:exponent/mantissa[5]
ao22  mantissa6   A1=round A2=qn:exponent/fraction[6] B1=round_n B2=d:exponent/mantissa[6]
ao22  mantissa7   A1=round A2=qn:exponent/fraction[7] B1=round_n B2=d:exponent/mantissa[7]
nand2 mantissa8   A=round_n B=d:exponent/mantissa[9]
nor2  mantissa9   A=round B=d:exponent/mantissa[8]

reconnect exponent/mantissa[0] D=mantissa0
reconnect exponent/mantissa[1] D=mantissa1
reconnect exponent/mantissa[2] D=mantissa2
reconnect exponent/mantissa[3] D=mantissa3
reconnect exponent/mantissa[4] D=mantissa4
reconnect exponent/mantissa[5] D=mantissa5
reconnect exponent/mantissa[6] D=mantissa6
reconnect exponent/mantissa[7] D=mantissa7
reconnect exponent/mantissa[8] D=mantissa8
reconnect exponent/mantissa[9] D=mantissa9

# Spared slots, slice 0 and sweep_entry < 2
# A token is kept live for counting unless slice and sweep_entry[5:1] are
# all zero. The slice register's QN gives its complement.
nor2  entry_12    A=d:importance/swept_entry[1] B=d:importance/swept_entry[2]
nor2  entry_34    A=d:importance/swept_entry[3] B=d:importance/swept_entry[4]
nand2 entry_any   A=entry_12 B=entry_34
nand2 slice_01    A=qn:slice[0] B=qn:slice[1]
nor2  slice_entry A=slice_01 B=d:importance/swept_entry[5]
nand2 slice_any   A=qn:slice[2] B=slice_entry
ao22  live_even   A1=d:importance/swept_live_even A2=entry_any B1=d:importance/swept_live_even B2=slice_any
ao22  live_odd    A1=d:importance/swept_live_odd A2=entry_any B1=d:importance/swept_live_odd B2=slice_any

reconnect importance/swept_live_even D=live_even
reconnect importance/swept_live_odd D=live_odd
