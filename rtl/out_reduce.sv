// Partial-output beats from the slices to their users.
// The adder chain sums the beats of both slices of each column lane by
// lane, one register a column from east to west, and a tag line of the same
// length says what each summed beat is. Value beats are scaled one lane
// every SCALE_STEPS cycles and queued for output with the live-map beats
// behind them, and the sum, histogram and count beats go to softmax_global
// and evict_ctrl.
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

  // Adder chain, east to west. The chain stays in carry-save form, with a
  // sum and a carry vector a column, so that a column costs only two
  // full-adder levels. Carries move left within a lane and drop out of its
  // top bit. The east column registers its two beats as they are, and the
  // carry-propagate add has a register stage of its own at the west end.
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
      if (c == COLUMNS - 1) begin
        chain_sum[c] <= po_data[c];
        chain_carry[c] <= po_data[c + COLUMNS];
      end else begin
        logic [PO_BITS-1:0] sum_in, carry_in, partial_sum, partial_carry;
        sum_in = chain_sum[(c == COLUMNS - 1) ? 0 : c + 1];
        carry_in = chain_carry[(c == COLUMNS - 1) ? 0 : c + 1];
        partial_sum = sum_in ^ carry_in ^ po_data[c];
        partial_carry = lane_carries(sum_in, carry_in, po_data[c]);
        chain_sum[c] <= partial_sum ^ partial_carry ^ po_data[c + COLUMNS];
        chain_carry[c] <= lane_carries(partial_sum, partial_carry, po_data[c + COLUMNS]);
      end
    end
  end

  logic [PO_BITS-1:0] beat;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < VALUE_LANES; lane++)
      beat[ACC_BITS*lane+:ACC_BITS] <= chain_sum[0][ACC_BITS*lane+:ACC_BITS]
                                     + chain_carry[0][ACC_BITS*lane+:ACC_BITS];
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

  // Scaling: (acc * inv) >> (e + 4), limited to 16 bits. A lane takes
  // SCALE_STEPS cycles. Each step adds acc times one digit of inv, lowest
  // digit first, to a running product kept in carry-save form, and a small
  // adder settles the digit's low bits, which then shift out. The loop
  // works on acc + 2^23, which is never negative, so the two vectors can be
  // shifted apart, and 2^23 * inv is taken off again when the carry-save
  // pair is added up. The shift and the limit take one more stage.
  localparam int DIGIT_BITS = (INV_BITS + SCALE_STEPS - 1) / SCALE_STEPS;
  localparam int LOW_BITS = DIGIT_BITS * SCALE_STEPS;
  localparam int PART_BITS = ACC_BITS + DIGIT_BITS + 1;
  localparam int TERMS = DIGIT_BITS + 2;
  localparam int OFFSET_SHIFT = ACC_BITS - 1 - LOW_BITS;
  localparam int PRODUCT_BITS = ACC_BITS + INV_BITS + 1;
  localparam int STEP_COUNT_BITS = (SCALE_STEPS > 1) ? $clog2(SCALE_STEPS) : 1;

  function automatic logic [2*PART_BITS-1:0] compress(input logic [PART_BITS-1:0] a,
                                                       input logic [PART_BITS-1:0] b,
                                                       input logic [PART_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Carry-save tree, three terms to two at each level
  function automatic logic [2*PART_BITS-1:0] reduce(input logic [TERMS-1:0][PART_BITS-1:0] terms);
    logic [TERMS-1:0][PART_BITS-1:0] work;
    int remaining;
    work = terms;
    remaining = TERMS;
    while (remaining > 2) begin
      int next, index;
      next = 0;
      index = 0;
      while (index + 3 <= remaining) begin
        {work[next + 1], work[next]} = compress(work[index], work[index + 1], work[index + 2]);
        next += 2;
        index += 3;
      end
      while (index < remaining) begin
        work[next] = work[index];
        next++;
        index++;
      end
      remaining = next;
    end
    return {work[1], work[0]};
  endfunction

  function automatic logic signed [RESULT_BITS-1:0] saturate(input logic signed [PRODUCT_BITS-1:0] value);
    if (value > PRODUCT_BITS'(32767))
      return 16'sd32767;
    else if (value < -PRODUCT_BITS'(32768))
      return -16'sd32768;
    else
      return RESULT_BITS'(value);
  endfunction

  // Lane and step counters. The digit and the first-step flag are
  // registered a cycle ahead to keep the step counter out of the loop.
  logic [3:0] lanes_left;
  logic [STEP_COUNT_BITS-1:0] step, step_next;
  logic value_arrived, lane_done;
  logic [LOW_BITS-1:0] inv_digits;
  logic [DIGIT_BITS-1:0] digit;
  logic first;

  assign value_arrived = arrived == BEAT_VALUE;
  assign lane_done = lanes_left != 0 && step == STEP_COUNT_BITS'(SCALE_STEPS - 1);
  assign inv_digits = LOW_BITS'(inv);

  always_comb begin
    if (value_arrived || lane_done)
      step_next = '0;
    else if (lanes_left != 0)
      step_next = step + 1'b1;
    else
      step_next = step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_left <= '0;
      step <= '0;
    end else begin
      if (value_arrived)
        lanes_left <= 4'(VALUE_LANES);
      else if (lane_done)
        lanes_left <= lanes_left - 1'b1;
      step <= step_next;
    end
    digit <= inv_digits[DIGIT_BITS*step_next +: DIGIT_BITS];
    first <= step_next == 0;
  end

  // Value beat, shifted down a lane as each lane is done
  logic [PO_BITS-1:0] value_hold;
  logic value_clk;

  clock_gate value_gate (
    .clk(clk),
    .enable(value_arrived || lane_done),
    .test_enable(scan_en || test_mode),
    .gated_clk(value_clk)
  );

  always_ff @(posedge value_clk)
    value_hold <= value_arrived ? beat : value_hold >> ACC_BITS;

  // Product step
  logic [PART_BITS-1:0] part_sum, part_carry;
  logic part_bit;
  logic [LOW_BITS-1:0] low;
  logic [TERMS-1:0][PART_BITS-1:0] terms;
  logic [PART_BITS-1:0] step_sum, step_carry;
  logic [DIGIT_BITS:0] settled;

  always_comb begin
    logic [PART_BITS-1:0] offset_acc;
    offset_acc = PART_BITS'({~value_hold[ACC_BITS-1], value_hold[ACC_BITS-2:0]});
    terms[0] = first ? '0 : part_sum;
    terms[1] = first ? '0 : part_carry;
    for (int i = 0; i < DIGIT_BITS; i++)
      terms[i + 2] = digit[i] ? offset_acc << i : '0;
    {step_carry, step_sum} = reduce(terms);
    settled = (DIGIT_BITS + 1)'(step_sum[DIGIT_BITS-1:0]) + (DIGIT_BITS + 1)'(step_carry[DIGIT_BITS-1:0])
            + (DIGIT_BITS + 1)'(!first && part_bit);
  end

  // The finished product is read in the cycle after its last step, so the
  // step registers run every cycle without an enable
  always_ff @(posedge clk) begin
    part_sum <= step_sum >> DIGIT_BITS;
    part_carry <= step_carry >> DIGIT_BITS;
    part_bit <= settled[DIGIT_BITS];
    low <= {settled[DIGIT_BITS-1:0], low[LOW_BITS-1:DIGIT_BITS]};
  end

  // Carry-propagate add with the offset taken off, then shift and limit
  logic finish, finish_last;
  logic product_valid, product_last;
  logic signed [PRODUCT_BITS-1:0] product;
  logic result_valid, result_last;
  logic signed [RESULT_BITS-1:0] result;

  always_ff @(posedge clk) begin
    logic signed [PART_BITS:0] high;
    if (!rst_n) begin
      finish <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finish <= lane_done;
      product_valid <= finish;
      result_valid <= product_valid;
    end
    finish_last <= lanes_left == 4'd1;
    product_last <= finish_last;
    result_last <= product_last;

    high = (PART_BITS + 1)'(part_sum) + (PART_BITS + 1)'(part_carry) + (PART_BITS + 1)'(part_bit)
         - ((PART_BITS + 1)'(inv) << OFFSET_SHIFT);
    product <= PRODUCT_BITS'({high, low});
    result <= saturate(product >>> (e + SHIFT_BITS'(4)));
  end

  // Results gather into one output beat, lane 0 at the bottom
  logic [OUT_BITS-RESULT_BITS-1:0] gathered;
  logic gather_clk;

  clock_gate gather_gate (
    .clk(clk),
    .enable(result_valid),
    .test_enable(scan_en || test_mode),
    .gated_clk(gather_clk)
  );

  always_ff @(posedge gather_clk)
    gathered <= {result, gathered[OUT_BITS-RESULT_BITS-1:RESULT_BITS]};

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
