// Partial-output beats from the slices to their users.
// The adder chain sums the beats of both slices of each column lane by
// lane, one register a column from east to west, and a tag line of the same
// length says what each summed beat is. Value beats are scaled one lane a
// cycle and queued for output with the live-map beats behind them, and the
// sum, histogram and count beats go to softmax_global and evict_ctrl.
module out_reduce
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int OUT_BITS = 128,
  localparam int RESULT_BITS = 16,
  localparam int BINS = 16,
  localparam int OCCUPANCY_BITS = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,

  input  logic [PO_BITS-1:0]        po_data [SLICES],
  input  beat_kind_t                beat_kind,

  input  logic [INV_BITS-1:0]       inv,
  input  logic [SHIFT_BITS-1:0]     e,

  output logic                      sum_valid,
  output logic [SUM_BITS-1:0]       sum,
  output logic                      hist_valid,
  output logic [BIN_COUNT_BITS-1:0] hist [BINS],
  output logic                      count_valid,
  output logic [BIN_COUNT_BITS-1:0] count [SLICES],

  output logic                      o_valid,
  output logic [OUT_BITS-1:0]       o_data,
  output logic                      o_last,
  input  logic                      o_ready,
  output logic [OCCUPANCY_BITS-1:0] occupancy
);

  localparam int PRODUCT_BITS = ACC_BITS + INV_BITS + 1;

  // Adder chain, east to west. The chain stays in carry-save form, with a
  // sum and a carry vector a column, so that a column costs only two
  // full-adder levels. Carries move left within a lane and drop out of its
  // top bit. The carry-propagate add has a register stage of its own at the
  // west end.
  function automatic logic [PO_BITS-1:0] lane_carries(input logic [PO_BITS-1:0] a,
                                                      input logic [PO_BITS-1:0] b,
                                                      input logic [PO_BITS-1:0] c);
    logic [PO_BITS-1:0] majority, shifted;
    majority = (a & b) | (a & c) | (b & c);
    for (int lane = 0; lane < VALUE_LANES; lane++)
      shifted[ACC_BITS*lane+:ACC_BITS] = {majority[ACC_BITS*lane+:ACC_BITS-1], 1'b0};
    return shifted;
  endfunction

  logic [PO_BITS-1:0] chain_sum [COLUMNS];
  logic [PO_BITS-1:0] chain_carry [COLUMNS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [PO_BITS-1:0] sum_in, carry_in, partial_sum, partial_carry;
      if (c == COLUMNS - 1) begin
        sum_in = '0;
        carry_in = '0;
      end else begin
        sum_in = chain_sum[(c == COLUMNS - 1) ? 0 : c + 1];
        carry_in = chain_carry[(c == COLUMNS - 1) ? 0 : c + 1];
      end
      partial_sum = sum_in ^ carry_in ^ po_data[c];
      partial_carry = lane_carries(sum_in, carry_in, po_data[c]);
      if (!rst_n) begin
        chain_sum[c] <= '0;
        chain_carry[c] <= '0;
      end else begin
        chain_sum[c] <= partial_sum ^ partial_carry ^ po_data[c + COLUMNS];
        chain_carry[c] <= lane_carries(partial_sum, partial_carry, po_data[c + COLUMNS]);
      end
    end
  end

  logic [PO_BITS-1:0] beat;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VALUE_LANES; lane++) begin
      if (!rst_n)
        beat[ACC_BITS*lane+:ACC_BITS] <= '0;
      else
        beat[ACC_BITS*lane+:ACC_BITS] <= chain_sum[0][ACC_BITS*lane+:ACC_BITS]
                                       + chain_carry[0][ACC_BITS*lane+:ACC_BITS];
    end
  end

  // What the beat at the west end is
  beat_kind_t tag_line [PO_RETURN];
  beat_kind_t arrived;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < PO_RETURN; stage++) begin
      if (!rst_n)
        tag_line[stage] <= BEAT_NONE;
      else
        tag_line[stage] <= (stage == 0) ? beat_kind : tag_line[(stage == 0) ? 0 : stage - 1];
    end
  end

  assign arrived = tag_line[PO_RETURN-1];

  // Beats for softmax_global and evict_ctrl
  assign sum_valid = arrived == BEAT_SUM;
  assign sum = beat[SUM_BITS-1:0];
  assign hist_valid = arrived == BEAT_HIST;
  assign count_valid = arrived == BEAT_COUNT;

  always_comb begin
    for (int lane = 0; lane < VALUE_LANES; lane++) begin
      hist[2 * lane] = beat[ACC_BITS * lane +: BIN_COUNT_BITS];
      hist[2 * lane + 1] = beat[ACC_BITS * lane + 12 +: BIN_COUNT_BITS];
      count[lane] = beat[ACC_BITS * lane +: BIN_COUNT_BITS];
    end
  end

  // Value beats, one lane a cycle
  logic [PO_BITS-1:0] value_hold;
  logic [3:0] lanes_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_hold <= '0;
      lanes_left <= '0;
    end else if (arrived == BEAT_VALUE) begin
      value_hold <= beat;
      lanes_left <= 4'(VALUE_LANES);
    end else if (lanes_left != 0) begin
      value_hold <= value_hold >> ACC_BITS;
      lanes_left <= lanes_left - 1'b1;
    end
  end

  // Scaling: (acc * inv) >> (e + 4), limited to 16 bits. The 13 partial
  // products go through a carry-save tree over two register stages, the
  // carry-propagate add is split in halves over two more, and the shift and
  // the limit take one each.
  localparam int HALF_BITS = PRODUCT_BITS / 2;

  function automatic logic [2*PRODUCT_BITS-1:0] compress(input logic [PRODUCT_BITS-1:0] a,
                                                          input logic [PRODUCT_BITS-1:0] b,
                                                          input logic [PRODUCT_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic lane_valid, lane_last;
  logic signed [ACC_BITS-1:0] lane_acc;

  logic [PRODUCT_BITS-1:0] terms [INV_BITS];
  logic [PRODUCT_BITS-1:0] level1 [9];
  logic [PRODUCT_BITS-1:0] level2 [6];
  logic [PRODUCT_BITS-1:0] level3 [4];
  logic [PRODUCT_BITS-1:0] level4 [3];
  logic [PRODUCT_BITS-1:0] level5 [2];

  logic tree_valid, tree_last;
  logic [PRODUCT_BITS-1:0] tree [6];
  logic pair_valid, pair_last;
  logic [PRODUCT_BITS-1:0] pair [2];
  logic low_valid, low_last, low_carry;
  logic [HALF_BITS-1:0] low_half;
  logic [PRODUCT_BITS-HALF_BITS-1:0] high_sum, high_carry;
  logic product_valid, product_last;
  logic signed [PRODUCT_BITS-1:0] product;
  logic shifted_valid, shifted_last;
  logic signed [PRODUCT_BITS-1:0] shifted;
  logic result_valid, result_last;
  logic signed [RESULT_BITS-1:0] result;

  // First two tree levels
  always_comb begin
    for (int i = 0; i < INV_BITS; i++)
      terms[i] = inv[i] ? PRODUCT_BITS'(lane_acc) << i : '0;
    for (int group = 0; group < 4; group++)
      {level1[2 * group + 1], level1[2 * group]} = compress(terms[3 * group], terms[3 * group + 1],
                                                            terms[3 * group + 2]);
    level1[8] = terms[12];
    for (int group = 0; group < 3; group++)
      {level2[2 * group + 1], level2[2 * group]} = compress(level1[3 * group], level1[3 * group + 1],
                                                            level1[3 * group + 2]);
  end

  // Last three tree levels
  always_comb begin
    for (int group = 0; group < 2; group++)
      {level3[2 * group + 1], level3[2 * group]} = compress(tree[3 * group], tree[3 * group + 1],
                                                            tree[3 * group + 2]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      lane_acc <= '0;
      tree_valid <= 1'b0;
      tree_last <= 1'b0;
      for (int i = 0; i < 6; i++)
        tree[i] <= '0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair[0] <= '0;
      pair[1] <= '0;
      low_valid <= 1'b0;
      low_last <= 1'b0;
      low_carry <= 1'b0;
      low_half <= '0;
      high_sum <= '0;
      high_carry <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product <= '0;
      shifted_valid <= 1'b0;
      shifted_last <= 1'b0;
      shifted <= '0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result <= '0;
    end else begin
      lane_valid <= lanes_left != 0;
      lane_last <= lanes_left == 4'd1;
      lane_acc <= value_hold[ACC_BITS-1:0];

      tree_valid <= lane_valid;
      tree_last <= lane_last;
      for (int i = 0; i < 6; i++)
        tree[i] <= level2[i];

      pair_valid <= tree_valid;
      pair_last <= tree_last;
      pair[0] <= level5[0];
      pair[1] <= level5[1];

      low_valid <= pair_valid;
      low_last <= pair_last;
      {low_carry, low_half} <= (HALF_BITS + 1)'(pair[0][HALF_BITS-1:0])
                             + (HALF_BITS + 1)'(pair[1][HALF_BITS-1:0]);
      high_sum <= pair[0][PRODUCT_BITS-1:HALF_BITS];
      high_carry <= pair[1][PRODUCT_BITS-1:HALF_BITS];

      product_valid <= low_valid;
      product_last <= low_last;
      product <= {high_sum + high_carry + (PRODUCT_BITS - HALF_BITS)'(low_carry), low_half};

      shifted_valid <= product_valid;
      shifted_last <= product_last;
      shifted <= product >>> (e + SHIFT_BITS'(4));

      result_valid <= shifted_valid;
      result_last <= shifted_last;
      result <= saturate(shifted);
    end
  end

  function automatic logic signed [RESULT_BITS-1:0] saturate(input logic signed [PRODUCT_BITS-1:0] value);
    if (value > PRODUCT_BITS'(32767))
      return 16'sd32767;
    else if (value < -PRODUCT_BITS'(32768))
      return -16'sd32768;
    else
      return RESULT_BITS'(value);
  endfunction

  // Results gather into one output beat, lane 0 at the bottom
  logic [OUT_BITS-RESULT_BITS-1:0] gathered;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gathered <= '0;
    else if (result_valid)
      gathered <= {result, gathered[OUT_BITS-RESULT_BITS-1:RESULT_BITS]};
  end

  // Output buffer
  logic push, push_last;
  logic [OUT_BITS-1:0] push_data;
  logic [OUT_BITS-1:0] live_map;

  always_comb begin
    for (int lane = 0; lane < VALUE_LANES; lane++)
      live_map[RESULT_BITS * lane +: RESULT_BITS] = beat[ACC_BITS * lane +: RESULT_BITS];
  end

  always_comb begin
    if (arrived == BEAT_MAP || arrived == BEAT_MAP_LAST) begin
      push = 1'b1;
      push_data = live_map;
      push_last = arrived == BEAT_MAP_LAST;
    end else begin
      push = result_valid && result_last;
      push_data = {result, gathered};
      push_last = 1'b0;
    end
  end

  output_fifo #(
    .DEPTH(16),
    .WIDTH(OUT_BITS)
  ) fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .push(push),
    .push_data(push_data),
    .push_last(push_last),
    .o_valid(o_valid),
    .o_data(o_data),
    .o_last(o_last),
    .o_ready(o_ready),
    .occupancy(occupancy)
  );

endmodule
