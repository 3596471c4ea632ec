// The value MAC multiplies the entry's weight with LANES value bytes and adds
// the products into 64 accumulators of 24 bits, beside a 17-bit sum of
// weights. A word (a half-word at 8 lanes) updates one group of LANES
// accumulators, and each group has its own clock gate. The product takes two
// stages, a carry-save reduction and then one add, so a word issued in cycle
// I reaches its group in I+6.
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

  // word tags by stage, with a one-hot group at the accumulators
  logic [GROUP_INDEX_BITS-1:0] word_group;
  logic [5:1]                  valid_q;
  logic [GROUP_INDEX_BITS-1:0] group_q [1:4];
  logic [GROUPS-1:0]           group_select;
  logic [3:1]                  half_q;
  logic [3:1]                  bank_q;

  assign word_group = LANES == 16 ? GROUP_INDEX_BITS'(word_quarter)
                                  : GROUP_INDEX_BITS'({word_quarter, word_half});

  always_ff @(posedge clk)
    if (!rst_n) valid_q <= '0;
    else        valid_q <= {valid_q[4:1], word_valid};

  always_ff @(posedge clk) begin
    group_q[1] <= word_group;
    for (int stage = 2; stage <= 4; stage++) group_q[stage] <= group_q[stage-1];
    for (int group = 0; group < GROUPS; group++) group_select[group] <= group_q[4] == GROUP_INDEX_BITS'(group);
    half_q     <= {half_q[2:1], word_half};
    bank_q     <= {bank_q[2:1], word_bank};
  end

  // value elements of the word
  logic [127:0]       value_word;
  logic [LANES*8-1:0] elements;

  assign value_word = bank_q[3] ? value_word_odd : value_word_even;
  assign elements   = LANES == 16 ? value_word[LANES*8-1:0]
                                  : value_word[half_q[3]*64 +: LANES*8];

  // one row of 3:2 compressors, {carry, sum}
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

  // products, carry-save then added
  logic partial_clk;
  logic product_clk;

  clock_gate partial_gate (
    .clk        (clk),
    .enable     (valid_q[3]),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  clock_gate product_gate (
    .clk        (clk),
    .enable     (valid_q[4]),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  logic [PRODUCT_BITS-1:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_products
    logic [7:0]              element;
    logic [PRODUCT_BITS-1:0] weight_wide;
    logic [PRODUCT_BITS-1:0] row [9];
    logic [PRODUCT_BITS-1:0] first_sum [3];
    logic [PRODUCT_BITS-1:0] first_carry [3];
    logic [PRODUCT_BITS-1:0] second_sum [2];
    logic [PRODUCT_BITS-1:0] second_carry [2];
    logic [PRODUCT_BITS-1:0] third_sum;
    logic [PRODUCT_BITS-1:0] third_carry;
    logic [PRODUCT_BITS-1:0] last_sum;
    logic [PRODUCT_BITS-1:0] last_carry;
    logic [PRODUCT_BITS-1:0] partial_sum;
    logic [PRODUCT_BITS-1:0] partial_carry;

    assign element     = elements[8*lane +: 8];
    assign weight_wide = PRODUCT_BITS'(weight);

    // The sign bit weighs -128, so its row is negated. It is inverted here,
    // and the +1 is the last row.
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_rows
      assign row[bit_index] = element[bit_index] ? weight_wide << bit_index : '0;
    end
    assign row[7] = element[7] ? ~(weight_wide << 7) : '0;
    assign row[8] = PRODUCT_BITS'(element[7]);

    // nine rows to two in four levels
    assign {first_carry[0], first_sum[0]} = compress(row[0], row[1], row[2]);
    assign {first_carry[1], first_sum[1]} = compress(row[3], row[4], row[5]);
    assign {first_carry[2], first_sum[2]} = compress(row[6], row[7], row[8]);
    assign {second_carry[0], second_sum[0]} = compress(first_sum[0], first_carry[0], first_sum[1]);
    assign {second_carry[1], second_sum[1]} = compress(first_carry[1], first_sum[2], first_carry[2]);
    assign {third_carry, third_sum} = compress(second_sum[0], second_carry[0], second_sum[1]);
    assign {last_carry, last_sum}   = compress(third_sum, third_carry, second_carry[1]);

    always_ff @(posedge partial_clk) begin
      partial_sum   <= last_sum;
      partial_carry <= last_carry;
    end

    always_ff @(posedge product_clk) product[lane] <= partial_sum + partial_carry;
  end

  // accumulate into the word's group
  logic [ACC_BITS-1:0] lane_next [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_sums
    logic [ACC_BITS-1:0] current;
    logic [ACC_BITS-1:0] lane_sum;

    always_comb begin
      current = '0;
      for (int group = 0; group < GROUPS; group++)
        if (group_select[group]) current |= accumulators[(LANES*group + lane)*ACC_BITS +: ACC_BITS];
    end

    assign lane_sum        = current + ACC_BITS'($signed(product[lane]));
    assign lane_next[lane] = clear ? '0 : lane_sum;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_groups
    logic group_load;
    logic group_clk;

    assign group_load = clear || (valid_q[5] && group_select[group]);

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
