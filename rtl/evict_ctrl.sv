// Eviction threshold and per-slice quotas.
// The merged histogram is walked one bin a cycle, lowest first, until the
// running count reaches the budget; that bin is the threshold, or bin 15 if
// none reaches it. The counts of the slices in the threshold bin are then
// walked lowest slice first, each taking as much of the rest of the budget
// as it has tokens. Bins 8 to 15 of the histogram decide whether the next
// query halves every importance.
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

  localparam int TOTAL_BITS = BUDGET_BITS + 1;

  // Threshold search
  logic [BIN_COUNT_BITS-1:0] stored_bins [BINS];
  logic [BIN_BITS-1:0] step;
  logic searching, found;
  logic [TOTAL_BITS-1:0] running, below;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_bins <= '{default: '0};
      step <= '0;
      searching <= 1'b0;
      found <= 1'b0;
      running <= '0;
      below <= '0;
      threshold_bin <= '0;
      halve <= 1'b0;
    end else if (hist_valid) begin
      logic upper;
      upper = 1'b0;
      for (int index = BINS / 2; index < BINS; index++)
        upper |= hist[index] != 0;
      stored_bins <= hist;
      halve <= upper;
      step <= '0;
      searching <= 1'b1;
      found <= 1'b0;
      running <= '0;
    end else if (searching) begin
      logic [TOTAL_BITS-1:0] with_bin;
      with_bin = running + TOTAL_BITS'(stored_bins[0]);
      if (!found) begin
        if (step == BIN_BITS'(BINS - 1) || with_bin >= TOTAL_BITS'(budget)) begin
          found <= 1'b1;
          threshold_bin <= step;
          below <= running;
        end else begin
          running <= with_bin;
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
  logic [TOTAL_BITS-1:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts <= '{default: '0};
      slices_left <= '0;
      remaining <= '0;
      quotas <= '0;
    end else if (count_valid) begin
      counts <= count;
      slices_left <= ($clog2(SLICES+1))'(SLICES);
      remaining <= TOTAL_BITS'(budget) - below;
    end else if (slices_left != 0) begin
      logic [TOTAL_BITS-1:0] quota;
      quota = (TOTAL_BITS'(counts[0]) < remaining) ? TOTAL_BITS'(counts[0]) : remaining;
      quotas <= {QUOTA_BITS'(quota), quotas[SLICES*QUOTA_BITS-1:QUOTA_BITS]};
      remaining <= remaining - quota;
      for (int s = 0; s < SLICES - 1; s++)
        counts[s] <= counts[s + 1];
      slices_left <= slices_left - 1'b1;
    end
  end

endmodule
