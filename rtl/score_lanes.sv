// The score lanes hold the slice's copy of the query and form LANES products
// of a key nibble with a query byte, a two-stage adder tree and the per-token
// sum. High nibbles are signed and low nibbles unsigned. A word issued in
// cycle I meets its key word at the products in I+3, and the token's sum is
// ready in I+7 after its last word.
module score_lanes
  import mismi_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // query beats
  input  logic                       query_load,
  input  logic [1:0]                 query_beat,
  input  logic [127:0]               query_data,

  // word issue
  input  logic                       word_valid,
  input  logic                       word_first,
  input  logic                       word_last,
  input  logic [1:0]                 word_quarter,
  input  logic                       word_half,
  input  logic                       word_bank,
  input  logic                       nibble_high,

  // key words, three cycles after issue
  input  logic [63:0]                key_word_even,
  input  logic [63:0]                key_word_odd,

  // token sum
  output logic                       sum_valid,
  output logic [HIGH_SCORE_BITS-1:0] sum
);

  localparam int GROUPS = LANES / 4;
  localparam int PRODUCT_BITS = 12;
  localparam int GROUP_BITS = PRODUCT_BITS + 2;
  localparam int WORD_BITS = GROUP_BITS + $clog2(GROUPS);

  // query store, one gated beat at a time
  wire [3:0][127:0] query;

  for (genvar beat = 0; beat < 4; beat++) begin : g_query
    logic         beat_load;
    logic         beat_clk;
    logic [127:0] elements;

    assign beat_load = query_load && query_beat == beat;

    clock_gate beat_gate (
      .clk        (clk),
      .enable     (beat_load),
      .test_enable(test_enable),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) elements <= query_data;

    assign query[beat] = elements;
  end

  // word tags by stage
  logic [6:1] valid_q;
  logic [6:1] first_q;
  logic [6:1] last_q;
  logic [1:0] quarter_q [1:2];
  logic [3:1] half_q;
  logic [3:1] bank_q;

  always_ff @(posedge clk)
    if (!rst_n) valid_q <= '0;
    else        valid_q <= {valid_q[5:1], word_valid};

  always_ff @(posedge clk) begin
    first_q      <= {first_q[5:1], word_first};
    last_q       <= {last_q[5:1], word_last};
    quarter_q[1] <= word_quarter;
    quarter_q[2] <= quarter_q[1];
    half_q       <= {half_q[2:1], word_half};
    bank_q       <= {bank_q[2:1], word_bank};
  end

  // stage clocks: query slice, products, groups, word, token
  logic [6:2] stage_clk;

  for (genvar stage = 2; stage <= 6; stage++) begin : g_stage_gates
    clock_gate stage_gate (
      .clk        (clk),
      .enable     (valid_q[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  // query elements of the word
  logic [127:0]        query_word;
  logic [LANES*8-1:0]  query_slice;
  logic [LANES*8-1:0]  query_slice_q;

  assign query_word  = query[quarter_q[2]];
  assign query_slice = LANES == 16 ? query_word[LANES*8-1:0]
                                   : query_word[half_q[2]*64 +: LANES*8];

  always_ff @(posedge stage_clk[2]) query_slice_q <= query_slice;

  // key nibbles of the word
  logic [63:0]          key_word;
  logic [LANES*4-1:0]   key_nibbles;

  assign key_word    = bank_q[3] ? key_word_odd : key_word_even;
  assign key_nibbles = LANES == 16 ? key_word[LANES*4-1:0]
                                   : key_word[half_q[3]*32 +: LANES*4];

  // products
  logic signed [PRODUCT_BITS-1:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_products
    logic [3:0]                     nibble;
    logic signed [PRODUCT_BITS-1:0] nibble_wide;
    logic signed [PRODUCT_BITS-1:0] element_wide;

    assign nibble       = key_nibbles[4*lane +: 4];
    assign nibble_wide  = {{(PRODUCT_BITS-4){nibble_high && nibble[3]}}, nibble};
    assign element_wide = {{(PRODUCT_BITS-8){query_slice_q[8*lane+7]}},
                           query_slice_q[8*lane +: 8]};

    always_ff @(posedge stage_clk[3]) product[lane] <= nibble_wide * element_wide;
  end

  // adder tree, groups of four
  logic signed [GROUP_BITS-1:0] group_sum [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_groups
    always_ff @(posedge stage_clk[4])
      group_sum[group] <= GROUP_BITS'(product[4*group])   + GROUP_BITS'(product[4*group+1])
                        + GROUP_BITS'(product[4*group+2]) + GROUP_BITS'(product[4*group+3]);
  end

  logic signed [WORD_BITS-1:0] word_sum;
  logic signed [WORD_BITS-1:0] word_total;

  always_comb begin
    word_total = '0;
    for (int group = 0; group < GROUPS; group++)
      word_total = word_total + WORD_BITS'(group_sum[group]);
  end

  always_ff @(posedge stage_clk[5]) word_sum <= word_total;

  // per-token sum
  logic signed [HIGH_SCORE_BITS-1:0] token_base;

  assign token_base = first_q[6] ? '0 : sum;

  always_ff @(posedge stage_clk[6]) sum <= token_base + HIGH_SCORE_BITS'(word_sum);

  always_ff @(posedge clk)
    if (!rst_n) sum_valid <= 1'b0;
    else        sum_valid <= valid_q[6] && last_q[6];

endmodule
