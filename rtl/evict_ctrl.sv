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
  input  logic                        scan_en,
  input  logic                        test_mode,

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
  logic [BIN_COUNT_BITS-1:0] bin_count;
  logic [BIN_BITS-1:0] step;
  logic searching, found, stop;
  logic [BUDGET_BITS-1:0] left, bin_share;
  logic bins_clk;

  clock_gate bins_gate (
    .clk(clk),
    .enable(hist_valid),
    .test_enable(scan_en || test_mode),
    .gated_clk(bins_clk)
  );

  always_ff @(posedge bins_clk)
    for (int index = 0; index < BINS; index++)
      stored_bins[index] <= hist[index];

  // The bin of the next step is read a cycle ahead, to keep the bin mux
  // out of the compare
  always_ff @(posedge clk)
    bin_count <= hist_valid ? hist[0] : stored_bins[BIN_BITS'(step + 1'b1)];

  assign stop = step == BIN_BITS'(BINS - 1) || bin_count >= left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      searching <= 1'b0;
      found <= 1'b0;
      halve <= 1'b0;
    end else if (hist_valid) begin
      logic upper;
      upper = 1'b0;
      for (int index = BINS / 2; index < BINS; index++)
        upper |= hist[index] != 0;
      halve <= upper;
      step <= '0;
      searching <= 1'b1;
      found <= 1'b0;
    end else if (searching) begin
      if (stop)
        found <= 1'b1;
      step <= step + 1'b1;
      if (step == BIN_BITS'(BINS - 1))
        searching <= 1'b0;
    end

    if (hist_valid) begin
      left <= budget;
    end else if (searching && !found) begin
      if (stop) begin
        threshold_bin <= step;
        bin_share <= left;
      end else begin
        left <= left - bin_count;
      end
    end
  end

  // Quotas, lowest slice first
  logic [BIN_COUNT_BITS-1:0] counts [SLICES];
  logic [$clog2(SLICES+1)-1:0] slices_left;
  logic [BUDGET_BITS-1:0] remaining, quota;
  logic [BIN_COUNT_BITS-1:0] slice_count;
  logic counts_clk, quotas_clk;

  clock_gate counts_gate (
    .clk(clk),
    .enable(count_valid),
    .test_enable(scan_en || test_mode),
    .gated_clk(counts_clk)
  );

  always_ff @(posedge counts_clk)
    for (int s = 0; s < SLICES; s++)
      counts[s] <= count[s];

  // Read a cycle ahead, as for the bins
  always_ff @(posedge clk)
    slice_count <= count_valid ? count[0] : counts[$clog2(SLICES)'(SLICES + 1 - slices_left)];

  assign quota = (slice_count < remaining) ? slice_count : remaining;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slices_left <= '0;
    else if (count_valid)
      slices_left <= ($clog2(SLICES+1))'(SLICES);
    else if (slices_left != 0)
      slices_left <= slices_left - 1'b1;

    if (count_valid)
      remaining <= bin_share;
    else if (slices_left != 0)
      remaining <= remaining - quota;
  end

  clock_gate quotas_gate (
    .clk(clk),
    .enable(slices_left != 0),
    .test_enable(scan_en || test_mode),
    .gated_clk(quotas_clk)
  );

  always_ff @(posedge quotas_clk)
    quotas <= {QUOTA_BITS'(quota), quotas[SLICES*QUOTA_BITS-1:QUOTA_BITS]};

endmodule
