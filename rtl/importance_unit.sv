// This unit keeps the token state of the slice, that is the live bits,
// importance updates, the histogram and eviction. Halving after OP_HIST is
// kept as a pending flag. The sweeps apply it when they form bins, and the
// next high pass, which rewrites every table word anyway, writes the halved
// importances back and clears the flag.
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

  // share = (w * inv) >> (e + 4) over three stages: a carry-save reduction of
  // the thirteen partial products, one add, then the shift and saturation
  localparam int PRODUCT_BITS = PROB_BITS + INV_BITS;

  function automatic logic [2*PRODUCT_BITS-1:0] compress(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [PRODUCT_BITS-2:0] carry;

    carry = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0])
          | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0])
          | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  logic [PRODUCT_BITS-1:0] row [INV_BITS];
  logic [PRODUCT_BITS-1:0] first_sum [4];
  logic [PRODUCT_BITS-1:0] first_carry [4];
  logic [PRODUCT_BITS-1:0] second_sum [3];
  logic [PRODUCT_BITS-1:0] second_carry [3];
  logic [PRODUCT_BITS-1:0] third_sum [2];
  logic [PRODUCT_BITS-1:0] third_carry [2];
  logic [PRODUCT_BITS-1:0] fourth_sum;
  logic [PRODUCT_BITS-1:0] fourth_carry;
  logic [PRODUCT_BITS-1:0] last_sum;
  logic [PRODUCT_BITS-1:0] last_carry;

  for (genvar bit_index = 0; bit_index < INV_BITS; bit_index++) begin : g_rows
    assign row[bit_index] = inv[bit_index] ? PRODUCT_BITS'(weight) << bit_index : '0;
  end

  // thirteen rows to two in five levels
  for (genvar group = 0; group < 4; group++) begin : g_first
    assign {first_carry[group], first_sum[group]} =
      compress(row[3*group], row[3*group+1], row[3*group+2]);
  end
  assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
  assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
  assign {second_carry[2], second_sum[2]} = compress(first_sum[3], first_carry[3], row[12]);
  assign {third_carry[0], third_sum[0]}   = compress(second_sum[0], second_carry[0], second_sum[1]);
  assign {third_carry[1], third_sum[1]}   = compress(second_carry[1], second_sum[2], second_carry[2]);
  assign {fourth_carry, fourth_sum}       = compress(third_sum[0], third_carry[0], third_sum[1]);
  assign {last_carry, last_sum}           = compress(fourth_sum, fourth_carry, third_carry[1]);

  logic                       share_clk;
  logic [PRODUCT_BITS-1:0]    partial_sum;
  logic [PRODUCT_BITS-1:0]    partial_carry;
  logic [PRODUCT_BITS-1:0]    product;
  logic [PRODUCT_BITS-1:0]    product_shifted;
  logic [IMPORTANCE_BITS-1:0] share;

  clock_gate share_gate (
    .clk        (clk),
    .enable     (importance_mode),
    .test_enable(test_enable),
    .gated_clk  (share_clk)
  );

  assign product_shifted = product >> (6'(inv_exponent) + 6'd4);

  always_ff @(posedge share_clk) begin
    partial_sum   <= last_sum;
    partial_carry <= last_carry;
    product       <= partial_sum + partial_carry;
    share         <= |product_shifted[PRODUCT_BITS-1:IMPORTANCE_BITS]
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

  // Both tokens are registered before they are counted or evicted, which
  // keeps the live-bit select apart from the quota chain.
  logic       swept;
  logic       swept_evict;
  logic [5:0] swept_entry;
  logic       swept_live_even;
  logic       swept_live_odd;
  logic [3:0] swept_bin_even;
  logic [3:0] swept_bin_odd;

  always_ff @(posedge clk)
    if (!rst_n) swept <= 1'b0;
    else        swept <= sweep_valid;

  always_ff @(posedge clk) begin
    swept_evict     <= sweep_evict;
    swept_entry     <= sweep_entry;
    swept_live_even <= live_even;
    swept_live_odd  <= live_odd;
    swept_bin_even  <= bin_even;
    swept_bin_odd   <= bin_odd;
  end

  // histogram
  logic       hist_clk;
  logic [7:0] bin_count [16];

  clock_gate hist_gate (
    .clk        (clk),
    .enable     (hist_start || (swept && !swept_evict)),
    .test_enable(test_enable),
    .gated_clk  (hist_clk)
  );

  for (genvar bin = 0; bin < 16; bin++) begin : g_bins
    logic [1:0] hits;

    assign hits = 2'(swept_live_even && swept_bin_even == bin)
                + 2'(swept_live_odd && swept_bin_odd == bin);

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

  assign take_even        = swept_live_even && swept_bin_even == threshold_bin && quota != '0;
  assign evict_even       = (swept_live_even && swept_bin_even < threshold_bin) || take_even;
  assign quota_after_even = quota - 8'(take_even);
  assign take_odd         = swept_live_odd && swept_bin_odd == threshold_bin
                         && quota_after_even != '0;
  assign evict_odd        = (swept_live_odd && swept_bin_odd < threshold_bin) || take_odd;

  always_ff @(posedge clk)
    if (evict_start)                quota <= quotas[8*slice_id +: 8];
    else if (swept && swept_evict) quota <= quota_after_even - 8'(take_odd);

  // live bits
  logic [SLICE_TOKENS-1:0] live_next;
  logic [6:0]              fill_token;
  logic [2:0]              fill_part;

  assign fill_token = fill_addr[9:3];
  assign fill_part  = fill_addr[2:0];

  always_comb begin
    live_next = live;
    if (swept && swept_evict) begin
      if (evict_even) live_next[{swept_entry, 1'b0}] = 1'b0;
      if (evict_odd)  live_next[{swept_entry, 1'b1}] = 1'b0;
    end
    if (fill_valid && fill_part == 3'd0) live_next[fill_token] = 1'b0;
    if (fill_valid && fill_part == 3'd7) live_next[fill_token] = 1'b1;
  end

  always_ff @(posedge clk)
    if (!rst_n) live <= '0;
    else        live <= live_next;

endmodule
