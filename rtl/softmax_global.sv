// Global softmax terms: max, the list broadcast, and inv and e from sum.
// The list is read one entry every ENTRY_CYCLES into a register beside
// the pass_seq command register, so entry i reaches the slices exactly
// 1 + ENTRY_CYCLES*i cycles after the command that asked for it. The
// reciprocal of the summed weights is formed in a pipeline of
// SOFTMAX_LAT registers and held until the next sum arrives.
module softmax_global
  import mismi_pkg::*;
  import spine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic [ENTRY_BITS-1:0]   first_entry,
  output logic [SCORE_BITS-1:0]   max_score,

  input  logic                    list_send,
  output logic [LIST_ENTRIES-1:0] read_select,
  input  logic [ENTRY_BITS-1:0]   read_entry,
  output logic                    entry_valid,
  output logic [4:0]              entry_index,
  output logic [ENTRY_BITS-1:0]   entry,

  input  logic                    sum_valid,
  input  logic [SUM_BITS-1:0]     sum,
  output logic [INV_BITS-1:0]     inv,
  output logic [SHIFT_BITS-1:0]   e
);

  localparam int PHASE_BITS = $clog2(ENTRY_CYCLES);
  localparam int FRACTION_BITS = 16;
  localparam int PRODUCT_BITS = 17;

  // C[j] = round(32768 / (8 + j))
  function automatic logic [INV_BITS-1:0] reciprocal_point(input logic [3:0] j);
    case (j)
      4'd0: return 13'd4096;
      4'd1: return 13'd3641;
      4'd2: return 13'd3277;
      4'd3: return 13'd2979;
      4'd4: return 13'd2731;
      4'd5: return 13'd2521;
      4'd6: return 13'd2341;
      4'd7: return 13'd2185;
      default: return 13'd2048;
    endcase
  endfunction

  // An empty list has max 0
  assign max_score = first_entry[ENTRY_BITS-1] ? first_entry[SCORE_BITS-1:0] : '0;

  // List broadcast
  logic sending;
  logic [PHASE_BITS-1:0] phase;
  logic [4:0] next_index;
  logic read;

  assign read = list_send || (sending && phase == 0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      phase <= '0;
      next_index <= '0;
      read_select <= LIST_ENTRIES'(1);
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= read;
      if (read) begin
        read_select <= {read_select[LIST_ENTRIES-2:0], read_select[LIST_ENTRIES-1]};
        next_index <= (list_send ? 5'd0 : next_index) + 1'b1;
        sending <= !(next_index == 5'(LIST_ENTRIES - 1) && !list_send);
      end
      phase <= list_send ? PHASE_BITS'(1) : phase + 1'b1;
    end
  end

  // Entry register, clocked only on a read
  logic entry_clk;

  clock_gate entry_gate (
    .clk(clk),
    .enable(read),
    .test_enable(scan_en || test_mode),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_index <= list_send ? 5'd0 : next_index;
    entry <= read_entry;
  end

  // Reciprocal pipeline. sum is held until the next one arrives, and every
  // stage is recomputed each cycle from the held value and the stages
  // before it. Nothing has to be delayed alongside, because each input
  // stays steady once it has settled, and inv and e are final SOFTMAX_LAT
  // cycles after the sum beat.
  logic [SUM_BITS-1:0] sum_held;
  logic sum_clk;

  clock_gate sum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en || test_mode),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk)
    sum_held <= sum;

  logic [SHIFT_BITS-1:0] top_bit, top_bit_held;
  logic zero;
  logic [FRACTION_BITS-1:5] fraction;
  logic [INV_BITS-1:0] base, step;
  logic [7:0] weight;
  logic [PRODUCT_BITS-1:0] product_high, product_low, product;

  always_comb begin
    top_bit = '0;
    for (int bit_index = 0; bit_index < SUM_BITS; bit_index++)
      if (sum_held[bit_index])
        top_bit = SHIFT_BITS'(bit_index);
  end

  always_ff @(posedge clk) begin
    // leading one
    top_bit_held <= top_bit;
    zero <= sum_held == '0;

    // bits below it, left-aligned
    fraction <= 11'(((33'(sum_held) << FRACTION_BITS) >> top_bit_held) >> 5);

    // table points
    base <= reciprocal_point(4'(fraction[15:13]));
    step <= reciprocal_point(4'(fraction[15:13])) - reciprocal_point(4'(fraction[15:13]) + 1'b1);
    weight <= fraction[12:5];
    e <= zero ? '0 : top_bit_held;

    // interpolation, the product in two halves of the weight
    product_high <= PRODUCT_BITS'(step) * PRODUCT_BITS'(weight[7:4]);
    product_low <= PRODUCT_BITS'(step) * PRODUCT_BITS'(weight[3:0]);
    product <= (product_high << 4) + product_low;
    inv <= zero ? '0 : base - INV_BITS'(product >> 8);
  end

endmodule
