// The token slice holds 128 tokens in two banks and scores, weights and
// evicts them under commands from the spine. Every input is registered on
// entry and every output leaves a register. We walk a pass in local token
// order and return partial-output beats after a delay set by the column, so
// every time the spine sees is fixed.
module token_slice
  import mismi_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic [2:0]              slice_id,
  input  logic                    qb_valid,
  input  logic                    qb_kind,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]              qb_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [127:0]            qb_data,
  input  logic                    cmd_valid,
  input  logic [3:0]              cmd_op,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CMD_ARG_BITS-1:0] cmd_arg,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    cand_valid,
  output logic [6:0]              cand_slot,
  output logic [SCORE_BITS-1:0]   cand_score,
  output logic                    po_valid,
  output logic [PO_BITS-1:0]      po_data,
  input  logic                    fb_valid,
  input  logic [9:0]              fb_addr,
  input  logic [127:0]            fb_data,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]              scan_out
);

  if (LANES != 8 && LANES != 16) begin : g_lanes_check
    $fatal(1, "token_slice: LANES must be 8 or 16");
  end

  // arguments end at the eviction threshold bin, bit 67
  localparam int ARG_BITS = 68;
  localparam int LANE_BITS = PO_BITS / 8;

  logic clk;
  logic test_enable;

  assign clk         = core_clk;
  assign test_enable = scan_en || test_mode;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // input registers
  logic         rst_n;
  logic [2:0]   slice;
  logic         qb_valid_q;
  logic         qb_kind_q;
  logic [1:0]   qb_beat_q;
  logic [127:0] qb_data_q;
  logic         cmd_valid_q;
  logic [3:0]   cmd_op_q;
  logic [8:0]   send_arg_q;
  logic [ARG_BITS-1:0] cmd_arg_q;
  logic         fb_valid_q;
  logic [9:0]   fb_addr_q;
  logic [127:0] fb_data_q;

  always_ff @(posedge clk) begin
    rst_n      <= core_rst_n;
    slice      <= slice_id;
    qb_kind_q  <= qb_kind;
    qb_beat_q  <= qb_index[1:0];
    cmd_op_q   <= cmd_op;
    send_arg_q <= cmd_arg[8:0];
    fb_addr_q  <= fb_addr;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      qb_valid_q  <= 1'b0;
      cmd_valid_q <= 1'b0;
      fb_valid_q  <= 1'b0;
    end else begin
      qb_valid_q  <= qb_valid;
      cmd_valid_q <= cmd_valid;
      fb_valid_q  <= fb_valid;
    end

  // wide inputs load only with their valid
  logic arg_load;
  logic qb_clk;
  logic arg_clk;
  logic fb_clk;

  assign arg_load = cmd_valid && cmd_op != OP_SEND;

  clock_gate qb_gate (
    .clk        (clk),
    .enable     (qb_valid),
    .test_enable(test_enable),
    .gated_clk  (qb_clk)
  );

  clock_gate arg_gate (
    .clk        (clk),
    .enable     (arg_load),
    .test_enable(test_enable),
    .gated_clk  (arg_clk)
  );

  clock_gate fb_gate (
    .clk        (clk),
    .enable     (fb_valid),
    .test_enable(test_enable),
    .gated_clk  (fb_clk)
  );

  always_ff @(posedge qb_clk)  qb_data_q <= qb_data;
  always_ff @(posedge arg_clk) cmd_arg_q <= cmd_arg[ARG_BITS-1:0];
  always_ff @(posedge fb_clk)  fb_data_q <= fb_data;

  // command arguments, held until the next command
  logic signed [SCORE_BITS-1:0]      max_score;
  logic [SHIFT_BITS-1:0]             exp_shift;
  logic [INV_BITS-1:0]               inv;
  logic [4:0]                        inv_exponent;
  logic signed [HIGH_SCORE_BITS-1:0] refetch_threshold;
  logic                              refetch_all;
  logic                              halve;
  logic [8*SLICES-1:0]               quotas;
  logic [3:0]                        threshold_bin;

  assign max_score         = cmd_arg_q[21:0];
  assign exp_shift         = cmd_arg_q[26:22];
  assign inv               = cmd_arg_q[39:27];
  assign inv_exponent      = cmd_arg_q[44:40];
  assign refetch_threshold = cmd_arg_q[17:0];
  assign refetch_all       = cmd_arg_q[18];
  assign halve             = cmd_arg_q[0];
  assign quotas            = cmd_arg_q[63:0];
  assign threshold_bin     = cmd_arg_q[67:64];

  // broadcast kinds
  logic list_entry;
  logic query_load;

  assign list_entry = qb_valid_q && qb_kind_q == QB_LIST;
  assign query_load = qb_valid_q && qb_kind_q == QB_QUERY;

  // sequencer
  logic [7:0]               word_addr;
  logic [1:0]               high_ce;
  logic [1:0]               low_ce;
  logic [1:0]               value_ce;
  logic                     word_we;
  logic [5:0]               table_addr;
  logic [1:0]               table_ce;
  logic                     table_we;
  logic [27:0]              table_wd;
  logic                     write_score;
  logic                     write_importance;
  logic                     rmw_bank;
  logic                     lane_valid;
  logic                     lane_first;
  logic                     lane_last;
  logic [1:0]               lane_quarter;
  logic                     lane_half;
  logic                     lane_bank;
  logic                     nibble_high;
  logic                     value_valid;
  logic [1:0]               value_quarter;
  logic                     value_half;
  logic                     value_bank;
  logic                     accumulate_clear;
  logic                     weight_start;
  logic                     value_mode;
  logic                     importance_mode;
  logic [6:0]               cand_token;
  logic                     refetch_pass;
  logic                     score_pass_done;
  logic                     hist_start;
  logic                     evict_start;
  logic                     sweep_valid;
  logic                     sweep_evict;
  logic [5:0]               sweep_entry;
  logic [SLICE_TOKENS-1:0]  live;
  logic [63:0]              key_word [2];
  logic [127:0]             value_word [2];
  logic [27:0]              table_word [2];

  slice_seq seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .slice_id         (slice),
    .cmd_valid        (cmd_valid_q),
    .cmd_op           (cmd_op_q),
    .refetch_threshold(refetch_threshold),
    .refetch_all      (refetch_all),
    .entry_valid      (list_entry),
    .entry_listed     (qb_data_q[32]),
    .entry_slot       (qb_data_q[31:22]),
    .fill_valid       (fb_valid_q),
    .fill_addr        (fb_addr_q),
    .live             (live),
    .table_high_even  (table_word[0][HIGH_SCORE_BITS-1:0]),
    .table_high_odd   (table_word[1][HIGH_SCORE_BITS-1:0]),
    .word_addr        (word_addr),
    .high_ce          (high_ce),
    .low_ce           (low_ce),
    .value_ce         (value_ce),
    .word_we          (word_we),
    .table_addr       (table_addr),
    .table_ce         (table_ce),
    .table_we         (table_we),
    .write_score      (write_score),
    .write_importance (write_importance),
    .rmw_bank         (rmw_bank),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .lane_quarter     (lane_quarter),
    .lane_half        (lane_half),
    .lane_bank        (lane_bank),
    .nibble_high      (nibble_high),
    .value_valid      (value_valid),
    .value_quarter    (value_quarter),
    .value_half       (value_half),
    .value_bank       (value_bank),
    .accumulate_clear (accumulate_clear),
    .weight_start     (weight_start),
    .value_mode       (value_mode),
    .importance_mode  (importance_mode),
    .cand_token       (cand_token),
    .refetch_pass     (refetch_pass),
    .score_pass_done  (score_pass_done),
    .hist_start       (hist_start),
    .evict_start      (evict_start),
    .sweep_valid      (sweep_valid),
    .sweep_evict      (sweep_evict),
    .sweep_entry      (sweep_entry)
  );

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_banks
    kv_bank bank_macros (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .word_addr  (word_addr),
      .high_ce    (high_ce[bank]),
      .low_ce     (low_ce[bank]),
      .value_ce   (value_ce[bank]),
      .word_we    (word_we),
      .fill_data  (fb_data_q),
      .key_word   (key_word[bank]),
      .value_word (value_word[bank]),
      .table_addr (table_addr),
      .table_ce   (table_ce[bank]),
      .table_we   (table_we),
      .table_wd   (table_wd),
      .table_word (table_word[bank])
    );
  end

  // score lanes
  logic                       sum_valid;
  logic [HIGH_SCORE_BITS-1:0] token_sum;

  score_lanes lanes (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .query_load   (query_load),
    .query_beat   (qb_beat_q),
    .query_data   (qb_data_q),
    .word_valid   (lane_valid),
    .word_first   (lane_first),
    .word_last    (lane_last),
    .word_quarter (lane_quarter),
    .word_half    (lane_half),
    .word_bank    (lane_bank),
    .nibble_high  (nibble_high),
    .key_word_even(key_word[0]),
    .key_word_odd (key_word[1]),
    .sum_valid    (sum_valid),
    .sum          (token_sum)
  );

  // exponent
  logic                 weight_valid;
  logic [PROB_BITS-1:0] weight;

  exp2_unit exponent (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (weight_start),
    .score       (qb_data_q[SCORE_BITS-1:0]),
    .max_score   (max_score),
    .exp_shift   (exp_shift),
    .weight_valid(weight_valid),
    .weight      (weight)
  );

  // value MAC
  logic [DIMS*ACC_BITS-1:0] accumulators;
  logic [SUM_BITS-1:0]      weight_sum;

  value_mac mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .clear          (accumulate_clear),
    .weight         (weight),
    .weight_add     (weight_valid && value_mode),
    .word_valid     (value_valid),
    .word_quarter   (value_quarter),
    .word_half      (value_half),
    .word_bank      (value_bank),
    .value_word_even(value_word[0]),
    .value_word_odd (value_word[1]),
    .accumulators   (accumulators),
    .weight_sum     (weight_sum)
  );

  // token state
  logic [27:0]     rmw_word;
  logic [16*8-1:0] bin_counts;

  assign rmw_word = table_word[rmw_bank];

  importance_unit importance (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .slice_id        (slice),
    .fill_valid      (fb_valid_q),
    .fill_addr       (fb_addr_q),
    .importance_mode (importance_mode),
    .weight          (weight),
    .inv             (inv),
    .inv_exponent    (inv_exponent),
    .coarse_even     (table_word[0][27:24]),
    .coarse_odd      (table_word[1][27:24]),
    .rmw_word        (rmw_word),
    .score_sum       (token_sum),
    .write_score     (write_score),
    .write_importance(write_importance),
    .table_wd        (table_wd),
    .hist_start      (hist_start),
    .halve           (halve),
    .score_pass_done (score_pass_done),
    .evict_start     (evict_start),
    .quotas          (quotas),
    .threshold_bin   (threshold_bin),
    .sweep_valid     (sweep_valid),
    .sweep_evict     (sweep_evict),
    .sweep_entry     (sweep_entry),
    .live            (live),
    .bin_counts      (bin_counts)
  );

  // candidates: high score, or 16 * stored high score + low score
  logic signed [SCORE_BITS-1:0] exact_score;

  assign exact_score = {rmw_word[HIGH_SCORE_BITS-1:0], 4'b0}
                     + SCORE_BITS'($signed(token_sum));

  always_ff @(posedge clk)
    if (!rst_n) cand_valid <= 1'b0;
    else        cand_valid <= sum_valid;

  always_ff @(posedge clk) begin
    cand_slot  <= cand_token;
    cand_score <= refetch_pass ? exact_score : SCORE_BITS'($signed(token_sum));
  end

  // Partial-output requests wait PO_LAT - 2 cycles plus the column's offset,
  // so that the spine receives the columns' beats one cycle apart.
  localparam int SEND_DEPTH = PO_LAT + 1;

  logic [SEND_DEPTH:1] send_valid;
  logic [8:0]          send_arg [1:SEND_DEPTH];
  logic [2:0]          send_tap;
  logic                beat_valid;
  logic [4:0]          beat;
  logic [3:0]          count_bin;

  always_ff @(posedge clk)
    if (!rst_n) send_valid <= '0;
    else        send_valid <= {send_valid[SEND_DEPTH-1:1], cmd_valid_q && cmd_op_q == OP_SEND};

  always_ff @(posedge clk) begin
    send_arg[1] <= send_arg_q;
    for (int stage = 2; stage <= SEND_DEPTH; stage++) send_arg[stage] <= send_arg[stage-1];
  end

  assign send_tap   = 3'(SEND_DEPTH) - {1'b0, slice[1:0]};
  assign beat_valid = send_valid[send_tap];
  assign beat       = send_arg[send_tap][4:0];
  assign count_bin  = send_arg[send_tap][8:5];

  // beat contents
  logic [PO_BITS-1:0] beat_data;

  always_comb begin
    beat_data = '0;
    if (beat[4:3] == SEND_VALUES[4:3]) begin
      for (int lane = 0; lane < 8; lane++)
        beat_data[LANE_BITS*lane +: LANE_BITS] = accumulators[ACC_BITS*(8*beat[2:0] + lane) +: ACC_BITS];
    end else if (beat == SEND_SUM) begin
      beat_data[LANE_BITS-1:0] = LANE_BITS'(weight_sum);
    end else if (beat == SEND_HIST) begin
      for (int lane = 0; lane < 8; lane++) begin
        beat_data[LANE_BITS*lane +: 11]      = 11'(bin_counts[8*(2*lane) +: 8]);
        beat_data[LANE_BITS*lane + 12 +: 11] = 11'(bin_counts[8*(2*lane+1) +: 8]);
      end
    end else if (beat == SEND_COUNT) begin
      // Pick the lane by compare, not by a part-select at LANE_BITS*slice.
      // Yosys writes that select as a shift with a negative base, and the
      // netlist then reads as zero in Verilator for slices 1 to 7.
      for (int lane = 0; lane < 8; lane++)
        if (lane == slice)
          beat_data[LANE_BITS*lane +: LANE_BITS] = LANE_BITS'(bin_counts[8*count_bin +: 8]);
    end else if (beat[4:3] == SEND_MAP[4:3] && beat[2:0] == slice) begin
      for (int lane = 0; lane < 8; lane++)
        beat_data[LANE_BITS*lane +: 16] = live[16*lane +: 16];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n) po_valid <= 1'b0;
    else        po_valid <= beat_valid;

  always_ff @(posedge clk) po_data <= beat_valid ? beat_data : '0;

endmodule
