// Candidates from the slices to the list input register.
// Each column registers the candidates of its north and south slice, and
// the list input register ORs the columns, because the timing contract
// lets only one column send in a cycle. The module also measures the
// spread of the high pass for the status word.
module cand_merge
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int LOCAL_BITS = 7,
  localparam int STATUS_COUNT_BITS = 11
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SLICES-1:0]            cand_valid,
  input  logic [LOCAL_BITS-1:0]        cand_slot [SLICES],
  input  logic [SCORE_BITS-1:0]        cand_score [SLICES],

  output logic [ENTRY_BITS-1:0]        cand_x [INPUT_COPIES],
  output logic [ENTRY_BITS-1:0]        cand_y [INPUT_COPIES],

  input  logic                         measure_start,
  input  logic                         measure_end,
  output logic [STATUS_COUNT_BITS-1:0] score_pass_cycles
);

  // Column registers
  logic [ENTRY_BITS-1:0] column_entry [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      column_entry[s] <= {cand_valid[s], 3'(s), cand_slot[s], cand_score[s]};
      if (!rst_n)
        column_entry[s][ENTRY_BITS-1] <= 1'b0;
    end
  end

  // List input register, built in copies that keep stops synthesis from
  // merging
  logic [ENTRY_BITS-1:0] north, south;

  always_comb begin
    north = '0;
    south = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (column_entry[c][ENTRY_BITS-1])
        north |= column_entry[c];
      if (column_entry[c + COLUMNS][ENTRY_BITS-1])
        south |= column_entry[c + COLUMNS];
    end
  end

  for (genvar copy = 0; copy < INPUT_COPIES; copy++) begin : list_input
    logic [ENTRY_BITS-1:0] x, y;

    (* keep *)
    always_ff @(posedge clk) begin
      x <= north;
      y <= south;
      if (!rst_n) begin
        x[ENTRY_BITS-1] <= 1'b0;
        y[ENTRY_BITS-1] <= 1'b0;
      end
    end

    assign cand_x[copy] = x;
    assign cand_y[copy] = y;
  end

  // Cycles from the first to the last candidate of the high pass
  logic measuring, started;
  logic [STATUS_COUNT_BITS-1:0] elapsed, last_seen;
  logic arrived;

  assign arrived = cand_x[0][ENTRY_BITS-1] || cand_y[0][ENTRY_BITS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      started <= 1'b0;
      elapsed <= '0;
      last_seen <= '0;
      score_pass_cycles <= '0;
    end else if (measure_start) begin
      measuring <= 1'b1;
      started <= 1'b0;
      elapsed <= '0;
      last_seen <= '0;
    end else if (measure_end) begin
      measuring <= 1'b0;
      score_pass_cycles <= last_seen;
    end else if (measuring) begin
      logic [STATUS_COUNT_BITS-1:0] now;
      if (!started)
        now = STATUS_COUNT_BITS'(1);
      else if (elapsed == '1)
        now = elapsed;
      else
        now = elapsed + 1'b1;
      if (started || arrived) begin
        started <= 1'b1;
        elapsed <= now;
      end
      if (arrived)
        last_seen <= now;
    end
  end

endmodule
