// Token state of the slice: live bits, importance updates, the histogram and
// eviction. Halving after OP_HIST is kept as a pending flag. The sweeps apply
// it when they form bins, and the next high pass, which rewrites every table
// word anyway, writes the halved importances back and clears the flag.
module importance_unit
  import mismi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic [2:0]                   slice_id,

  // fill writes
  input  logic                         fill_valid,
  input  logic [9:0]                   fill_addr,

  // importance share of an entry
  input  logic                         importance_mode,
  input  logic [PROB_BITS-1:0]         weight,
  input  logic [INV_BITS-1:0]          inv,
  input  logic [4:0]                   inv_exponent,

  // table words and writes
  input  logic [3:0]                   coarse_even,
  input  logic [3:0]                   coarse_odd,
  input  logic [27:0]                  rmw_word,
  input  logic [HIGH_SCORE_BITS-1:0]   score_sum,
  input  logic                         write_score,
  input  logic                         write_importance,
  output logic [27:0]                  table_wd,

  // histogram and eviction
  input  logic                         hist_start,
  input  logic                         halve,
  input  logic                         score_pass_done,
  input  logic                         evict_start,
  input  logic [8*SLICES-1:0]          quotas,
  input  logic [3:0]                   threshold_bin,
  input  logic                         sweep_valid,
  input  logic                         sweep_evict,
  input  logic [5:0]                   sweep_entry,

  output logic [SLICE_TOKENS-1:0]      live,
  output logic [16*8-1:0]              bin_counts
);

  localparam int MAX_IMPORTANCE = (1 << IMPORTANCE_BITS) - 1;

  // pending halving
  logic pending;

  always_ff @(posedge clk)
    if (!rst_n)                  pending <= 1'b0;
    else if (hist_start && halve) pending <= 1'b1;
    else if (score_pass_done)    pending <= 1'b0;

  // share = (w * inv) >> (e + 4), over three stages
  logic                        share_clk;
  logic [PROB_BITS+6:0]        product_low;
  logic [PROB_BITS+5:0]        product_high;
  logic [PROB_BITS+INV_BITS-1:0] product;
  logic [PROB_BITS+INV_BITS-1:0] product_shifted;
  logic [IMPORTANCE_BITS-1:0]  share;

  clock_gate share_gate (
    .clk        (clk),
    .enable     (importance_mode),
    .test_enable(test_enable),
    .gated_clk  (share_clk)
  );

  assign product_shifted = product >> (6'(inv_exponent) + 6'd4);

  always_ff @(posedge share_clk) begin
    product_low  <= weight * inv[6:0];
    product_high <= weight * inv[INV_BITS-1:7];
    product      <= (PROB_BITS+INV_BITS)'(product_low)
                  + ((PROB_BITS+INV_BITS)'(product_high) << 7);
    share        <= |product_shifted[PROB_BITS+INV_BITS-1:IMPORTANCE_BITS]
                  ? IMPORTANCE_BITS'(MAX_IMPORTANCE)
                  : product_shifted[IMPORTANCE_BITS-1:0];
  end

  // table write data
  logic [IMPORTANCE_BITS-1:0] rmw_importance;
  logic [IMPORTANCE_BITS:0]   importance_total;
  logic [IMPORTANCE_BITS-1:0] importance_added;
  logic [IMPORTANCE_BITS-1:0] importance_halved;

  assign rmw_importance    = rmw_word[27:18];
  assign importance_total  = {1'b0, rmw_importance} + {1'b0, share};
  assign importance_added  = importance_total[IMPORTANCE_BITS]
                           ? IMPORTANCE_BITS'(MAX_IMPORTANCE)
                           : importance_total[IMPORTANCE_BITS-1:0];
  assign importance_halved = pending ? rmw_importance >> 1 : rmw_importance;

  always_comb
    if (write_score)           table_wd = {importance_halved, score_sum};
    else if (write_importance) table_wd = {importance_added, rmw_word[17:0]};
    else                       table_wd = '0;

  // bins of the two tokens in the sweep, from importance >> 6
  logic [3:0] bin_even;
  logic [3:0] bin_odd;
  logic       live_even;
  logic       live_odd;

  assign bin_even  = pending ? coarse_even >> 1 : coarse_even;
  assign bin_odd   = pending ? coarse_odd >> 1 : coarse_odd;
  assign live_even = live[{sweep_entry, 1'b0}];
  assign live_odd  = live[{sweep_entry, 1'b1}];

  // histogram
  logic       hist_clk;
  logic [7:0] bin_count [16];

  clock_gate hist_gate (
    .clk        (clk),
    .enable     (hist_start || (sweep_valid && !sweep_evict)),
    .test_enable(test_enable),
    .gated_clk  (hist_clk)
  );

  for (genvar bin = 0; bin < 16; bin++) begin : g_bins
    logic [1:0] hits;

    assign hits = 2'(live_even && bin_even == bin) + 2'(live_odd && bin_odd == bin);

    always_ff @(posedge hist_clk)
      if (hist_start) bin_count[bin] <= '0;
      else            bin_count[bin] <= bin_count[bin] + 8'(hits);

    assign bin_counts[8*bin +: 8] = bin_count[bin];
  end

  // Eviction: every live token below the threshold bin, and in that bin up
  // to the quota, the even token of the pair first.
  logic [7:0] quota;
  logic       take_even;
  logic       take_odd;
  logic       evict_even;
  logic       evict_odd;
  logic [7:0] quota_after_even;

  assign take_even        = live_even && bin_even == threshold_bin && quota != '0;
  assign evict_even       = (live_even && bin_even < threshold_bin) || take_even;
  assign quota_after_even = quota - 8'(take_even);
  assign take_odd         = live_odd && bin_odd == threshold_bin && quota_after_even != '0;
  assign evict_odd        = (live_odd && bin_odd < threshold_bin) || take_odd;

  always_ff @(posedge clk)
    if (evict_start)                     quota <= quotas[8*slice_id +: 8];
    else if (sweep_valid && sweep_evict) quota <= quota_after_even - 8'(take_odd);

  // live bits
  logic [SLICE_TOKENS-1:0] live_next;
  logic [6:0]              fill_token;
  logic [2:0]              fill_part;

  assign fill_token = fill_addr[9:3];
  assign fill_part  = fill_addr[2:0];

  always_comb begin
    live_next = live;
    if (sweep_valid && sweep_evict) begin
      if (evict_even) live_next[{sweep_entry, 1'b0}] = 1'b0;
      if (evict_odd)  live_next[{sweep_entry, 1'b1}] = 1'b0;
    end
    if (fill_valid && fill_part == 3'd0) live_next[fill_token] = 1'b0;
    if (fill_valid && fill_part == 3'd7) live_next[fill_token] = 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst_n) live <= '0;
    else        live <= live_next;

endmodule
