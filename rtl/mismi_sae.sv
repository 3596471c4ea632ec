// MISMI-SAE top level: eight token slices around the spine
module mismi_sae
  import mismi_pkg::*;
  import spine_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         q_valid,
  input  logic         q_first,
  input  logic [127:0] q_data,
  output logic         q_ready,

  output logic         o_valid,
  output logic [127:0] o_data,
  output logic         o_last,
  input  logic         o_ready,

  input  logic         f_valid,
  input  logic [12:0]  f_addr,
  input  logic [127:0] f_data,
  output logic         f_ready,

  input  logic         cfg_in,
  input  logic         cfg_shift,
  input  logic         cfg_update,
  output logic         cfg_out,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int MARGIN_BITS = 13;
  localparam int OCCUPANCY_BITS = 5;
  localparam int QUOTA_BITS = 8;
  localparam int STATUS_COUNT_BITS = 11;
  localparam int BINS = 16;

  // Chains 0 to 15 enter slice chain/2 at its chain chain%2; the flow puts the
  // spine's flops between the slice's output and scan_out. Chain 16 is the
  // ring's, which the flow stitches from scan_in[16] to scan_out[16], so the
  // RTL leaves scan_in[16] unread.
  logic [2*SLICES-1:0] slice_scan_out;
  assign scan_out = {1'b0, slice_scan_out};

  // Resets
  logic core_rst_sync_n, ring_rst_sync_n;

  reset_sync core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_sync_n)
  );

  // Link handshakes
  // No link completes a transfer at an edge at which the core is in reset.
  // The ready and valid registers clear only at an edge, so each port is
  // gated by a flop that core_rst_n sets at once and that then takes the
  // inverted synchronized reset at each edge. A port is thus blocked until
  // after the first edge at which the synchronized reset is high, also after
  // a pulse that ends between two edges. The registers that it gates rise
  // only after the slices' first sweep, many cycles later. The flops are set
  // rather than cleared because the set arc of the only asynchronous flop is
  // the faster one, and its inverted output then gates the port directly.
  // The flow places one beside the east port's gate (f_ready) and one beside
  // the west ports' gates (q_ready, o_valid); keep stops synthesis from
  // merging the two.
  logic east_blocked, west_blocked;
  logic query_ready, fill_ready, output_valid;

  (* keep *)
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      east_blocked <= 1'b1;
      west_blocked <= 1'b1;
    end else begin
      east_blocked <= !core_rst_sync_n;
      west_blocked <= !core_rst_sync_n;
    end
  end

  assign q_ready = query_ready && !west_blocked;
  assign f_ready = fill_ready && !east_blocked;
  assign o_valid = output_valid && !west_blocked;

  // Settings
  logic [SHIFT_BITS-1:0] exp_shift, query_exp_shift;
  logic [BUDGET_BITS-1:0] budget, query_budget;
  logic [STATUS_COUNT_BITS-1:0] score_pass_cycles;

  cfg_ring settings (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .score_pass_cycles(score_pass_cycles),
    .exp_shift(exp_shift),
    .budget(budget)
  );

  // Spine signals
  logic [COLUMNS-1:0] slice_rst_n;
  logic slices_ready;
  logic query_start, query_done, query_active_next;
  logic fill_busy;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [MARGIN_BITS-1:0] margin;

  logic cmd_valid;
  logic [3:0] cmd_op;
  logic [CMD_ARG_BITS-1:0] cmd_arg;
  beat_kind_t beat_kind;
  logic list_clear, list_send, measure_start, measure_end;

  logic [ENTRY_BITS-1:0] cand_x [INPUT_COPIES];
  logic [ENTRY_BITS-1:0] cand_y [INPUT_COPIES];
  logic [LIST_ENTRIES-1:0] read_select;
  logic [ENTRY_BITS-1:0] read_entry, first_entry, last_entry;
  logic entry_valid;
  logic [4:0] entry_index;
  logic [ENTRY_BITS-1:0] entry;
  logic [SCORE_BITS-1:0] max_score;

  logic sum_valid, hist_valid, count_valid;
  logic [SUM_BITS-1:0] sum;
  logic [BIN_COUNT_BITS-1:0] hist [BINS];
  logic [BIN_COUNT_BITS-1:0] count [SLICES];
  logic [INV_BITS-1:0] inv;
  logic [SHIFT_BITS-1:0] e;
  logic halve;
  logic [3:0] threshold_bin;
  logic [SLICES*QUOTA_BITS-1:0] quotas;

  // Per column broadcast, per slice boundary signals
  logic qb_valid [COLUMNS];
  logic qb_kind [COLUMNS];
  logic [4:0] qb_index [COLUMNS];
  logic [PAYLOAD_BITS-1:0] qb_data [COLUMNS];
  logic slice_cmd_valid [COLUMNS];
  logic [3:0] slice_cmd_op [COLUMNS];
  logic [CMD_ARG_BITS-1:0] slice_cmd_arg [COLUMNS];

  logic [SLICES-1:0] cand_valid;
  logic [6:0] cand_slot [SLICES];
  logic [SCORE_BITS-1:0] cand_score [SLICES];
  logic [PO_BITS-1:0] po_data [SLICES];

  logic [SLICES-1:0] fb_valid;
  logic [9:0] fb_addr [COLUMNS];
  logic [127:0] fb_data [COLUMNS];

  query_bcast query (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .q_valid(q_valid),
    .q_first(q_first),
    .q_data(q_data),
    .q_ready(query_ready),
    .slices_ready(slices_ready),
    .query_done(query_done),
    .query_active_next(query_active_next),
    .query_start(query_start),
    .exp_shift(exp_shift),
    .budget(budget),
    .query_exp_shift(query_exp_shift),
    .query_budget(query_budget),
    .margin(margin),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry(entry),
    .qb_valid(qb_valid),
    .qb_kind(qb_kind),
    .qb_index(qb_index),
    .qb_data(qb_data),
    .slice_cmd_valid(slice_cmd_valid),
    .slice_cmd_op(slice_cmd_op),
    .slice_cmd_arg(slice_cmd_arg)
  );

  pass_seq sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .slice_rst_n(slice_rst_n),
    .slices_ready(slices_ready),
    .query_start(query_start),
    .query_done(query_done),
    .fill_busy(fill_busy),
    .occupancy(occupancy),
    .last_entry(last_entry),
    .max_score(max_score),
    .margin(margin),
    .exp_shift(query_exp_shift),
    .inv(inv),
    .e(e),
    .halve(halve),
    .threshold_bin(threshold_bin),
    .quotas(quotas),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg),
    .beat_kind(beat_kind),
    .list_clear(list_clear),
    .list_send(list_send),
    .measure_start(measure_start),
    .measure_end(measure_end)
  );

  cand_merge merge (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_score(cand_score),
    .cand_x(cand_x),
    .cand_y(cand_y),
    .measure_start(measure_start),
    .measure_end(measure_end),
    .score_pass_cycles(score_pass_cycles)
  );

  topk_list list (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .clear(list_clear),
    .cand_x(cand_x),
    .cand_y(cand_y),
    .read_select(read_select),
    .read_entry(read_entry),
    .first_entry(first_entry),
    .last_entry(last_entry)
  );

  softmax_global softmax (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .first_entry(first_entry),
    .max_score(max_score),
    .list_send(list_send),
    .read_select(read_select),
    .read_entry(read_entry),
    .entry_valid(entry_valid),
    .entry_index(entry_index),
    .entry(entry),
    .sum_valid(sum_valid),
    .sum(sum),
    .inv(inv),
    .e(e)
  );

  out_reduce reduce (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .po_data(po_data),
    .beat_kind(beat_kind),
    .inv(inv),
    .e(e),
    .sum_valid(sum_valid),
    .sum(sum),
    .hist_valid(hist_valid),
    .hist(hist),
    .count_valid(count_valid),
    .count(count),
    .o_valid(output_valid),
    .o_data(o_data),
    .o_last(o_last),
    .o_ready(o_ready),
    .occupancy(occupancy)
  );

  evict_ctrl evict (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .budget(query_budget),
    .hist_valid(hist_valid),
    .hist(hist),
    .count_valid(count_valid),
    .count(count),
    .halve(halve),
    .threshold_bin(threshold_bin),
    .quotas(quotas)
  );

  fill_route fill (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .f_valid(f_valid),
    .f_addr(f_addr),
    .f_data(f_data),
    .f_ready(fill_ready),
    .slices_ready(slices_ready),
    .query_active_next(query_active_next),
    .fill_busy(fill_busy),
    .fb_valid(fb_valid),
    .fb_addr(fb_addr),
    .fb_data(fb_data)
  );

  // Slices: column s[1:0], north row for s < 4. po_valid is not needed because every beat arrives
  // on a fixed cycle.
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar s = 0; s < SLICES; s++) begin : slice
    localparam int COLUMN = s % COLUMNS;

    token_slice tile (
      .core_clk(core_clk),
      .core_rst_n(slice_rst_n[COLUMN]),
      .slice_id(3'(s)),
      .qb_valid(qb_valid[COLUMN]),
      .qb_kind(qb_kind[COLUMN]),
      .qb_index(qb_index[COLUMN]),
      .qb_data(qb_data[COLUMN]),
      .cmd_valid(slice_cmd_valid[COLUMN]),
      .cmd_op(slice_cmd_op[COLUMN]),
      .cmd_arg(slice_cmd_arg[COLUMN]),
      .cand_valid(cand_valid[s]),
      .cand_slot(cand_slot[s]),
      .cand_score(cand_score[s]),
      .po_valid(),
      .po_data(po_data[s]),
      .fb_valid(fb_valid[s]),
      .fb_addr(fb_addr[COLUMN]),
      .fb_data(fb_data[COLUMN]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[2*s +: 2]),
      .scan_out(slice_scan_out[2*s +: 2])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
