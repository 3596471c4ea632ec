// Spine pipeline depths and the fixed query schedule
package spine_pkg;
  import mismi_pkg::*;

  // Registers between the command register of pass_seq and the slice
  // ports: the broadcast source and one register a column
  localparam int BCAST_LAT = COLUMNS + 1;

  // Slice port to list: column, list input and presort registers
  localparam int CAND_PIPE = 4;

  // Command register to the summed beat at the west end of the adder
  // chain: one register a column and the carry-propagate register
  localparam int PO_RETURN = BCAST_LAT + PO_LAT + COLUMNS + 1;

  // Command register to the cycle in which the last candidate of a pass
  // is in the list
  localparam int PASS_SPAN = BCAST_LAT + CAND_LAT + TOKEN_CYCLES * (SLICE_TOKENS - 1)
                           + SEND_SLOT_MAX + CAND_PIPE;

  // OP_VALUE or OP_IMPORTANCE to the next command other than OP_SEND
  localparam int LIST_SPAN = 1 + ENTRY_CYCLES * LIST_ENTRIES + LIST_LAT;

  // Spine arithmetic, counted from the cycle in which the beat it needs is
  // at the west end of the adder chain to the cycle its result is valid
  localparam int SOFTMAX_LAT = 7;
  localparam int BIN_LAT = 17;
  localparam int QUOTA_LAT = 9;

  // Value beats are scaled one lane every SCALE_STEPS cycles. Eight beats
  // must go out within the importance broadcast, so 16 lanes take only two
  // steps a lane.
  localparam int VALUE_LANES = PO_BITS / ACC_BITS;
  localparam int SCALE_STEPS = (LANES == 16) ? 2 : 4;
  localparam int VALUE_GAP = SCALE_STEPS * VALUE_LANES;

  // A fill taken at the east edge is written by then
  localparam int FILL_DRAIN = 1 + COLUMNS + FILL_LAT;

  // The list input register is built twice, each copy feeding the
  // comparators of half of the list
  localparam int INPUT_COPIES = 2;

  // List entry {valid, slot, score}
  localparam int SLOT_BITS = 10;
  localparam int ENTRY_BITS = 1 + SLOT_BITS + SCORE_BITS;

  // Query beats fill the whole broadcast payload. List entries use its
  // bottom and command arguments its top, so an OP_SEND can go out in the
  // same cycle as a list entry.
  localparam int PAYLOAD_BITS = 128;
  localparam int ARG_LSB = PAYLOAD_BITS - CMD_ARG_BITS;

  // Beats in flight to out_reduce
  typedef enum logic [2:0] {
    BEAT_NONE,
    BEAT_VALUE,
    BEAT_SUM,
    BEAT_HIST,
    BEAT_COUNT,
    BEAT_MAP,
    BEAT_MAP_LAST
  } beat_kind_t;

endpackage
