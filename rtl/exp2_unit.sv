// This unit turns a list entry's distance from the best score into its
// weight, 2 to the power of minus the scaled distance, with shifts and adds
// only. An entry takes five stages, and each stage loads only behind a valid
// entry. The weight therefore stays in the last stage until the next own
// entry, and the value MAC reads it there for every word of the token.
module exp2_unit
  import mismi_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         in_valid,
  input  logic signed [SCORE_BITS-1:0] score,
  input  logic signed [SCORE_BITS-1:0] max_score,
  input  logic [SHIFT_BITS-1:0]        exp_shift,
  output logic                         weight_valid,
  output logic [PROB_BITS-1:0]         weight
);

  localparam int SCALED_BITS = SCORE_BITS + 1;

  // stage valids and clocks
  logic [5:1] stage_valid;
  logic [5:1] stage_load;
  logic [5:1] stage_clk;

  assign stage_load = {stage_valid[4:1], in_valid};

  always_ff @(posedge clk)
    if (!rst_n) stage_valid <= '0;
    else        stage_valid <= stage_load;

  for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gates
    clock_gate stage_gate (
      .clk        (clk),
      .enable     (stage_load[stage]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[stage])
    );
  end

  assign weight_valid = stage_valid[5];

  // E1 distance from the best score
  logic [SCORE_BITS-1:0] distance;

  always_ff @(posedge stage_clk[1]) distance <= max_score - score;

  // E2 distance times about log2 e. The three terms pass one carry-save row
  // first, so the stage holds a single carry-propagate add. The +1 of the
  // subtraction goes into the carry row's empty low bit.
  logic [SCALED_BITS-1:0] whole;
  logic [SCALED_BITS-1:0] half;
  logic [SCALED_BITS-1:0] sixteenth_inverted;
  logic [SCALED_BITS-1:0] row_sum;
  logic [SCALED_BITS-1:0] row_carry;
  logic [SCALED_BITS-1:0] scaled;

  assign whole              = {1'b0, distance};
  assign half               = {2'b0, distance[SCORE_BITS-1:1]};
  assign sixteenth_inverted = ~{5'b0, distance[SCORE_BITS-1:4]};
  assign row_sum            = whole ^ half ^ sixteenth_inverted;
  assign row_carry          = {(whole[SCALED_BITS-2:0] & half[SCALED_BITS-2:0])
                            | (whole[SCALED_BITS-2:0] & sixteenth_inverted[SCALED_BITS-2:0])
                            | (half[SCALED_BITS-2:0] & sixteenth_inverted[SCALED_BITS-2:0]), 1'b1};

  always_ff @(posedge stage_clk[2]) scaled <= row_sum + row_carry;

  // E3 integer part and fraction. The weight is already zero from i = 12
  // on, so a flag for i >= 16 and a four-bit shift give p = 0 for i >= 17.
  logic [SCALED_BITS+7:0] fixed;
  logic [7:0]             fraction;
  logic [3:0]             integer_part;
  logic                   vanishes;

  assign fixed = {scaled, 8'b0} >> exp_shift;

  always_ff @(posedge stage_clk[3]) begin
    fraction     <= fixed[7:0];
    integer_part <= fixed[11:8];
    vanishes     <= |fixed[SCALED_BITS+7:12];
  end

  // E4 mantissa in units of 128, since its low seven bits are always zero.
  // 512 - f is formed as {1, ~f} + 1.
  logic [9:0] mantissa;
  logic [3:0] shift;
  logic       zero;

  always_ff @(posedge stage_clk[4]) begin
    mantissa <= {2'b01, ~fraction} + 10'd1;
    shift    <= integer_part;
    zero     <= vanishes;
  end

  // E5 weight = mantissa * 2^7 >> (shift + 5)
  logic [PROB_BITS-1:0] shifted;

  assign shifted = {mantissa, 2'b0} >> shift;

  always_ff @(posedge stage_clk[5]) weight <= zero ? '0 : shifted;

endmodule
