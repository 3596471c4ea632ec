// Output message buffer, 16 beats behind a registered output stage.
// Each storage row has its own clock gate and is clocked only when it is
// written, and a one-hot read pointer picks the oldest row. The output
// register loads that row whenever it is empty or its beat is being taken,
// so o_ready only reaches the pointers, o_valid and the output clock gate.
module output_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 128,
  localparam int POINTER_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 2)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  push_last,

  output logic                  o_valid,
  output logic [WIDTH-1:0]      o_data,
  output logic                  o_last,
  input  logic                  o_ready,

  output logic [COUNT_BITS-1:0] occupancy
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [POINTER_BITS:0] stored;
  logic load;

  assign load = stored != 0 && (!o_valid || o_ready);

  // Storage rows
  logic [WIDTH:0] rows [DEPTH];

  for (genvar r = 0; r < DEPTH; r++) begin : row
    logic row_clk;
    logic [WIDTH:0] stored_beat;

    clock_gate gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(r)),
      .test_enable(scan_en || test_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk)
      stored_beat <= {push_last, push_data};

    assign rows[r] = stored_beat;
  end

  // Oldest stored beat, with a one-hot read pointer
  logic [WIDTH:0] oldest;

  always_comb begin
    oldest = '0;
    for (int r = 0; r < DEPTH; r++)
      oldest |= {(WIDTH + 1){read_select[r]}} & rows[r];
  end

  // Pointers and output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      stored <= '0;
      o_valid <= 1'b0;
      o_last <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (load)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      stored <= stored + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load);

      if (load) begin
        o_valid <= 1'b1;
        o_last <= oldest[WIDTH];
      end else if (o_ready) begin
        o_valid <= 1'b0;
      end
    end
  end

  // Output data, clocked only on a load
  logic output_clk;

  clock_gate output_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en || test_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk)
    o_data <= oldest[WIDTH-1:0];

  assign occupancy = COUNT_BITS'(stored) + COUNT_BITS'(o_valid);

endmodule
