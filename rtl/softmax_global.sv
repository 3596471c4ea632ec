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
  localparam logic [INV_BITS-1:0] RECIPROCAL [9] = '{
    13'd4096, 13'd3641, 13'd3277, 13'd2979, 13'd2731, 13'd2521, 13'd2341, 13'd2185, 13'd2048
  };

  // An empty list has max 0
  assign max_score = first_entry[ENTRY_BITS-1] ? first_entry[SCORE_BITS-1:0] : '0;

  // List broadcast
  logic sending;
  logic [PHASE_BITS-1:0] phase;
  logic [4:0] next_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      phase <= '0;
      next_index <= '0;
      read_select <= LIST_ENTRIES'(1);
      entry_valid <= 1'b0;
      entry_index <= '0;
      entry <= '0;
    end else begin
      entry_valid <= 1'b0;
      if (list_send || (sending && phase == 0)) begin
        entry_valid <= 1'b1;
        entry_index <= list_send ? 5'd0 : next_index;
        entry <= read_entry;
        read_select <= {read_select[LIST_ENTRIES-2:0], read_select[LIST_ENTRIES-1]};
        next_index <= (list_send ? 5'd0 : next_index) + 1'b1;
        sending <= !(next_index == 5'(LIST_ENTRIES - 1) && !list_send);
      end
      phase <= list_send ? PHASE_BITS'(1) : phase + 1'b1;
    end
  end

  // Reciprocal pipeline
  logic [SUM_BITS-1:0] sum_held, sum_delayed;
  logic [SHIFT_BITS-1:0] lead, lead_delayed, lead_out;
  logic zero, zero_delayed, zero_out;
  logic [FRACTION_BITS-1:5] fraction;
  logic [INV_BITS-1:0] base;
  logic [PRODUCT_BITS-1:0] product;

  always_comb begin
    lead = '0;
    for (int bit_index = 0; bit_index < SUM_BITS; bit_index++)
      if (sum_held[bit_index])
        lead = SHIFT_BITS'(bit_index);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_held <= '0;
      sum_delayed <= '0;
      lead_delayed <= '0;
      zero <= 1'b1;
      fraction <= '0;
      zero_delayed <= 1'b1;
      lead_out <= '0;
      base <= '0;
      product <= '0;
      zero_out <= 1'b1;
      inv <= '0;
      e <= '0;
    end else begin
      if (sum_valid)
        sum_held <= sum;

      // leading one
      sum_delayed <= sum_held;
      lead_delayed <= lead;
      zero <= sum_held == '0;

      // bits below it, left-aligned
      fraction <= 11'(((33'(sum_delayed) << FRACTION_BITS) >> lead_delayed) >> 5);
      zero_delayed <= zero;
      lead_out <= lead_delayed;

      // interpolation between table points
      base <= RECIPROCAL[4'(fraction[15:13])];
      product <= PRODUCT_BITS'(RECIPROCAL[4'(fraction[15:13])] - RECIPROCAL[4'(fraction[15:13]) + 1'b1])
               * PRODUCT_BITS'(fraction[12:5]);
      zero_out <= zero_delayed;
      e <= zero_delayed ? '0 : lead_out;

      inv <= zero_out ? '0 : base - INV_BITS'(product >> 8);
    end
  end

endmodule
