# Spared slots, in spare cells of the token slice
#
# The format is that of eco/rounding.gates.

# Slice 0 and sweep_entry < 2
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

endpoints "swept live bits" {importance/swept_live_(even|odd)}
