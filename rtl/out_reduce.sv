// Partial-output beats from the slices to their users.
// The adder chain adds the beats of the two slices of each column lane by
// lane, one register a column from east to west, so the summed beat is at
// the west end PO_RETURN cycles after its OP_SEND left pass_seq. A tag line
// of the same length says what the beat is. Value beats are scaled one lane
// a cycle and queued for output, live-map beats are queued as they are, and
// the sum, histogram and count beats go to softmax_global and evict_ctrl.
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

  function automatic logic [PO_BITS-1:0] add_lanes(input logic [PO_BITS-1:0] a,
                                                   input logic [PO_BITS-1:0] b);
    logic [PO_BITS-1:0] total;
    for (int lane = 0; lane < VALUE_LANES; lane++)
      total[ACC_BITS*lane+:ACC_BITS] = a[ACC_BITS*lane+:ACC_BITS] + b[ACC_BITS*lane+:ACC_BITS];
    return total;
  endfunction

  // Adder chain, east to west
  logic [PO_BITS-1:0] chain [COLUMNS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [PO_BITS-1:0] column_sum;
      column_sum = add_lanes(po_data[c], po_data[c + COLUMNS]);
      if (!rst_n)
        chain[c] <= '0;
      else if (c == COLUMNS - 1)
        chain[c] <= column_sum;
      else
        chain[c] <= add_lanes(chain[(c == COLUMNS - 1) ? 0 : c + 1], column_sum);
    end
  end

  // What the beat at the west end is
  beat_kind_t tag_line [PO_RETURN];
  beat_kind_t arrived;
  logic [PO_BITS-1:0] beat;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < PO_RETURN; stage++) begin
      if (!rst_n)
        tag_line[stage] <= BEAT_NONE;
      else
        tag_line[stage] <= (stage == 0) ? beat_kind : tag_line[(stage == 0) ? 0 : stage - 1];
    end
  end

  assign arrived = tag_line[PO_RETURN-1];
  assign beat = chain[0];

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

  // Scaling: (acc * inv) >> (e + 4), limited to 16 bits
  logic lane_valid, lane_last;
  logic signed [ACC_BITS-1:0] lane_acc;
  logic product_valid, product_last;
  logic signed [PRODUCT_BITS-1:0] product;
  logic result_valid, result_last;
  logic signed [RESULT_BITS-1:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
      lane_acc <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product <= '0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      result <= '0;
    end else begin
      lane_valid <= lanes_left != 0;
      lane_last <= lanes_left == 4'd1;
      lane_acc <= value_hold[ACC_BITS-1:0];

      product_valid <= lane_valid;
      product_last <= lane_last;
      product <= PRODUCT_BITS'(lane_acc) * $signed({1'b0, inv});

      result_valid <= product_valid;
      result_last <= product_last;
      result <= saturate(product >>> (e + SHIFT_BITS'(4)));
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
