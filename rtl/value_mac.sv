// Weighted value sum: LANES products of the entry's weight with value bytes,
// added into 64 accumulators of 24 bits and a 17-bit sum of weights. A word
// (a half-word at 8 lanes) updates one group of LANES accumulators, and each
// group has its own clock gate. A word issued in cycle I reaches the products
// in I+3 and its group in I+5.
module value_mac
  import mismi_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,
  input  logic                      clear,

  // weight of the current entry, and its add into the sum
  input  logic [PROB_BITS-1:0]      weight,
  input  logic                      weight_add,

  // word issue
  input  logic                      word_valid,
  input  logic [1:0]                word_quarter,
  input  logic                      word_half,
  input  logic                      word_bank,

  // value words, three cycles after issue
  input  logic [127:0]              value_word_even,
  input  logic [127:0]              value_word_odd,

  output logic [DIMS*ACC_BITS-1:0]  accumulators,
  output logic [SUM_BITS-1:0]       weight_sum
);

  localparam int GROUPS = DIMS / LANES;
  localparam int GROUP_INDEX_BITS = $clog2(GROUPS);
  // The weight is at most 2048, so 19 bits hold every product.
  localparam int PRODUCT_BITS = PROB_BITS + 7;

  // word tags by stage
  logic [GROUP_INDEX_BITS-1:0] word_group;
  logic [4:1]                  valid_q;
  logic [GROUP_INDEX_BITS-1:0] group_q [1:4];
  logic [3:1]                  half_q;
  logic [3:1]                  bank_q;

  assign word_group = LANES == 16 ? GROUP_INDEX_BITS'(word_quarter)
                                  : GROUP_INDEX_BITS'({word_quarter, word_half});

  always_ff @(posedge clk)
    if (!rst_n) valid_q <= '0;
    else        valid_q <= {valid_q[3:1], word_valid};

  always_ff @(posedge clk) begin
    group_q[1] <= word_group;
    group_q[2] <= group_q[1];
    group_q[3] <= group_q[2];
    group_q[4] <= group_q[3];
    half_q     <= {half_q[2:1], word_half};
    bank_q     <= {bank_q[2:1], word_bank};
  end

  // value elements of the word
  logic [127:0]       value_word;
  logic [LANES*8-1:0] elements;

  assign value_word = bank_q[3] ? value_word_odd : value_word_even;
  assign elements   = LANES == 16 ? value_word[LANES*8-1:0]
                                  : value_word[half_q[3]*64 +: LANES*8];

  // products
  logic product_clk;

  clock_gate product_gate (
    .clk        (clk),
    .enable     (valid_q[3]),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  logic signed [PRODUCT_BITS-1:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_products
    logic signed [PRODUCT_BITS-1:0] weight_wide;
    logic signed [PRODUCT_BITS-1:0] element_wide;

    assign weight_wide  = {{(PRODUCT_BITS-PROB_BITS){1'b0}}, weight};
    assign element_wide = {{(PRODUCT_BITS-8){elements[8*lane+7]}}, elements[8*lane +: 8]};

    always_ff @(posedge product_clk) product[lane] <= weight_wide * element_wide;
  end

  // accumulate into the word's group
  logic [ACC_BITS-1:0] lane_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sums
    logic [ACC_BITS-1:0] lane_sum;

    assign lane_sum        = accumulators[(LANES*group_q[4] + lane)*ACC_BITS +: ACC_BITS]
                           + ACC_BITS'(product[lane]);
    assign lane_next[lane] = clear ? '0 : lane_sum;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_groups
    logic group_load;
    logic group_clk;

    assign group_load = clear || (valid_q[4] && group_q[4] == group);

    clock_gate group_gate (
      .clk        (clk),
      .enable     (group_load),
      .test_enable(test_enable),
      .gated_clk  (group_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lanes
      logic [ACC_BITS-1:0] total;

      always_ff @(posedge group_clk) total <= lane_next[lane];

      assign accumulators[(group*LANES + lane)*ACC_BITS +: ACC_BITS] = total;
    end
  end

  // sum of weights
  always_ff @(posedge clk)
    if (clear)           weight_sum <= '0;
    else if (weight_add) weight_sum <= weight_sum + SUM_BITS'(weight);

endmodule
