// Eviction threshold and per-slice quotas.
// The merged histogram is walked one bin a cycle, lowest first, and the
// bin in which the running count reaches the budget is the threshold (bin
// 15 if none reaches it). The counts of the slices in that bin are then
// walked lowest slice first, each taking as much of the rest of the budget
// as it has tokens. Bins 8 to 15 decide whether the next query halves
// every importance.
module evict_ctrl
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int BINS = 16,
  localparam int BIN_BITS = $clog2(BINS),
  localparam int QUOTA_BITS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [BUDGET_BITS-1:0]      budget,

  input  logic                        hist_valid,
  input  logic [BIN_COUNT_BITS-1:0]   hist [BINS],
  input  logic                        count_valid,
  input  logic [BIN_COUNT_BITS-1:0]   count [SLICES],

  output logic                        halve,
  output logic [BIN_BITS-1:0]         threshold_bin,
  output logic [SLICES*QUOTA_BITS-1:0] quotas
);

  // Threshold search. The search keeps the part of the budget that the
  // bins so far have not used, so a step compares and subtracts side by
  // side. Whatever is left at the threshold bin is shared out in that bin.
  logic [BIN_COUNT_BITS-1:0] stored_bins [BINS];
  logic [BIN_BITS-1:0] step;
  logic searching, found;
  logic [BUDGET_BITS-1:0] left, bin_share;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < BINS; index++)
        stored_bins[index] <= '0;
      step <= '0;
      searching <= 1'b0;
      found <= 1'b0;
      left <= '0;
      bin_share <= '0;
      threshold_bin <= '0;
      halve <= 1'b0;
    end else if (hist_valid) begin
      logic upper;
      upper = 1'b0;
      for (int index = BINS / 2; index < BINS; index++)
        upper |= hist[index] != 0;
      for (int index = 0; index < BINS; index++)
        stored_bins[index] <= hist[index];
      halve <= upper;
      step <= '0;
      searching <= 1'b1;
      found <= 1'b0;
      left <= budget;
    end else if (searching) begin
      if (!found) begin
        if (step == BIN_BITS'(BINS - 1) || stored_bins[0] >= left) begin
          found <= 1'b1;
          threshold_bin <= step;
          bin_share <= left;
        end else begin
          left <= left - stored_bins[0];
        end
      end
      for (int index = 0; index < BINS - 1; index++)
        stored_bins[index] <= stored_bins[index + 1];
      step <= step + 1'b1;
      if (step == BIN_BITS'(BINS - 1))
        searching <= 1'b0;
    end
  end

  // Quotas, lowest slice first
  logic [BIN_COUNT_BITS-1:0] counts [SLICES];
  logic [$clog2(SLICES+1)-1:0] slices_left;
  logic [BUDGET_BITS-1:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++)
        counts[s] <= '0;
      slices_left <= '0;
      remaining <= '0;
      quotas <= '0;
    end else if (count_valid) begin
      for (int s = 0; s < SLICES; s++)
        counts[s] <= count[s];
      slices_left <= ($clog2(SLICES+1))'(SLICES);
      remaining <= bin_share;
    end else if (slices_left != 0) begin
      logic [BUDGET_BITS-1:0] quota;
      quota = (counts[0] < remaining) ? counts[0] : remaining;
      quotas <= {QUOTA_BITS'(quota), quotas[SLICES*QUOTA_BITS-1:QUOTA_BITS]};
      remaining <= remaining - quota;
      for (int s = 0; s < SLICES - 1; s++)
        counts[s] <= counts[s + 1];
      slices_left <= slices_left - 1'b1;
    end
  end

endmodule
