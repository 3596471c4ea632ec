// Shared sizes and the slice timing contract
package mismi_pkg;

`ifndef MISMI_LANES
`define MISMI_LANES 8
`endif

  // Lanes per slice, 8 or 16; 8 came nearer the planned slice size
  localparam int LANES = `MISMI_LANES;

  // Tile geometry
  localparam int SLICES = 8;
  localparam int COLUMNS = 4;
  localparam int SLICE_TOKENS = 128;
  localparam int BANK_ENTRIES = 64;
  localparam int DIMS = 64;
  localparam int LIST_ENTRIES = 32;

  // Widths
  localparam int HIGH_SCORE_BITS = 18;
  localparam int SCORE_BITS = 22;
  localparam int IMPORTANCE_BITS = 10;
  localparam int PROB_BITS = 12;
  localparam int ACC_BITS = 24;
  localparam int SUM_BITS = 17;
  localparam int INV_BITS = 13;
  localparam int BIN_COUNT_BITS = 11;
  localparam int BUDGET_BITS = 11;
  localparam int SHIFT_BITS = 5;
  localparam int PO_BITS = 192;
  localparam int CMD_ARG_BITS = 72;

  // Pass rate
  localparam int TOKEN_CYCLES = DIMS / LANES;
  localparam int PASS_CYCLES = SLICE_TOKENS * TOKEN_CYCLES;
  localparam int ENTRY_CYCLES = TOKEN_CYCLES;
  localparam int SEND_SLOT_MAX = (LANES == 16) ? 3 : 7;

  // Slice latencies in core_clk cycles, counted from the cycle in which a
  // command or fill write is at the slice's input ports
  localparam int CAND_LAT = 20;
  localparam int PO_LAT = 6;
  localparam int LIST_LAT = 24;
  localparam int HIST_LAT = 80;
  localparam int EVICT_LAT = 80;
  localparam int FILL_LAT = 4;
  localparam int SWEEP_CYCLES = 72;

  // Slice commands (cmd_op)
  localparam logic [3:0] OP_SCORE = 4'd1;
  localparam logic [3:0] OP_REFETCH = 4'd2;
  localparam logic [3:0] OP_VALUE = 4'd3;
  localparam logic [3:0] OP_IMPORTANCE = 4'd4;
  localparam logic [3:0] OP_HIST = 4'd5;
  localparam logic [3:0] OP_EVICT = 4'd6;
  localparam logic [3:0] OP_SEND = 4'd7;

  // Beats that OP_SEND asks for (cmd_arg[4:0])
  localparam logic [4:0] SEND_VALUES = 5'd0;
  localparam logic [4:0] SEND_SUM = 5'd8;
  localparam logic [4:0] SEND_HIST = 5'd9;
  localparam logic [4:0] SEND_COUNT = 5'd10;
  localparam logic [4:0] SEND_MAP = 5'd16;

  // Broadcast kinds (qb_kind)
  localparam logic QB_QUERY = 1'b0;
  localparam logic QB_LIST = 1'b1;

  // Settings and their defaults after a reset
  localparam int SETTINGS_BITS = 16;
  localparam logic [SHIFT_BITS-1:0] EXP_SHIFT_DEFAULT = 5'd13;
  localparam logic [BUDGET_BITS-1:0] BUDGET_DEFAULT = 11'd0;

endpackage
