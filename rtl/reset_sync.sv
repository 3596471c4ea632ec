// Reset synchronizer, asserted at once and released on the clock
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in)
      stages <= '0;
    else
      stages <= {stages[0], 1'b1};
  end

  // Scan patterns drive the reset pin directly
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
