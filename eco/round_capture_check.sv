// The rounding register runs on the free-running clock, so E4 must still
// read the bit that E3 made when it took the fraction
module round_capture_check (
  input logic [5:1] stage_clk,
  input logic       made,
  input logic       round
);

  logic captured;
  int   checked = 0;
  int   wrong = 0;

  always_ff @(posedge stage_clk[3]) captured <= made;

  // Both reads see the values from before the edge, as the E4 registers do
  always @(posedge stage_clk[4]) begin
    checked++;
    if (round !== captured) begin
      wrong++;
      if (wrong <= 3) $display("ROUND CHECK mismatch at %0t in %m: E4 reads %b, E3 made %b", $time, round, captured);
    end
  end

  final $display("ROUND CHECK %0d captures, %0d wrong", checked, wrong);

endmodule

bind exp2_unit round_capture_check round_check (.stage_clk(stage_clk), .made(fixed[0]), .round(round));
