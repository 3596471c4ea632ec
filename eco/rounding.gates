# Rounding of the exponent's fraction, in spare cells of the token slice
#
# One line a gate: spare type, gate name, then PIN=SIGNAL for each input
# that leaves the tie net (an AO22 with B1 and B2 left tied is an AND). A
# signal is another gate's name, qn:REGISTER (the net on that register's
# QN), d:REGISTER (the net on its D pin before any change) or tap:NAME.
# Every register keeps its true value on D, so QN is its complement.
# "reconnect REGISTER PIN=SIGNAL" moves a register's pin to a gate output,
# and "endpoints GROUP PATTERN" names registers whose timing is reported.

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
# The spare flop stays on its core_clk leaf, as the RTL's round register is
# on clk, so the clock tree keeps its routing.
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

# The cluster beside importance_unit is left alone. The shifter taps ran
# from there beside seq/_0669_, on the slice's worst path (seq/word_step to
# the fill clock gate of bank 0), and took 5 ps from it.
avoid spare_importance_50

# The taps load the E3 shifter, so the E3 registers are watched as well
endpoints "E4 mantissa" {exponent/mantissa\[\d+\]}
endpoints "E3 registers" {exponent/(fraction|integer_part)\[\d+\]|exponent/vanishes}
