// Fill writes from the east edge to the addressed slice.
// A write taken at the port is registered at the east edge and then moves
// west one column a cycle. Each column register decodes it for its north
// and south slice, so a slice sees a valid write only for its own slots.
module fill_route
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int FILL_ADDR_BITS = 13,
  localparam int FILL_DATA_BITS = 128,
  localparam int SLICE_ADDR_BITS = 10
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       f_valid,
  input  logic [FILL_ADDR_BITS-1:0]  f_addr,
  input  logic [FILL_DATA_BITS-1:0]  f_data,
  output logic                       f_ready,

  input  logic                       slices_ready,
  input  logic                       query_active_next,
  output logic                       fill_busy,

  output logic [SLICES-1:0]          fb_valid,
  output logic [SLICE_ADDR_BITS-1:0] fb_addr [COLUMNS],
  output logic [FILL_DATA_BITS-1:0]  fb_data [COLUMNS]
);

  localparam int DRAIN_BITS = $clog2(FILL_DRAIN + 1);

  // f_ready drops in the cycle after a query beat is taken, so the write
  // taken together with beat 0 is the last one
  always_ff @(posedge clk) begin
    if (!rst_n)
      f_ready <= 1'b0;
    else
      f_ready <= slices_ready && !query_active_next;
  end

  // East edge input register
  logic taken_valid;
  logic [FILL_ADDR_BITS-1:0] taken_addr;
  logic [FILL_DATA_BITS-1:0] taken_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      taken_valid <= 1'b0;
    else
      taken_valid <= f_valid && f_ready;
    taken_addr <= f_addr;
    taken_data <= f_data;
  end

  // Column registers, east to west
  logic [COLUMNS-1:0] column_valid, north_valid, south_valid;
  logic [FILL_ADDR_BITS-1:0] column_addr [COLUMNS];
  logic [FILL_DATA_BITS-1:0] column_data [COLUMNS];

  always_ff @(posedge clk) begin
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      logic from_valid;
      logic [FILL_ADDR_BITS-1:0] from_addr;
      logic [FILL_DATA_BITS-1:0] from_data;
      if (c == COLUMNS - 1) begin
        from_valid = taken_valid;
        from_addr = taken_addr;
        from_data = taken_data;
      end else begin
        from_valid = column_valid[(c == COLUMNS - 1) ? 0 : c + 1];
        from_addr = column_addr[(c == COLUMNS - 1) ? 0 : c + 1];
        from_data = column_data[(c == COLUMNS - 1) ? 0 : c + 1];
      end
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        north_valid[c] <= 1'b0;
        south_valid[c] <= 1'b0;
      end else begin
        column_valid[c] <= from_valid;
        north_valid[c] <= from_valid && from_addr[12:10] == 3'(c);
        south_valid[c] <= from_valid && from_addr[12:10] == 3'(c + COLUMNS);
      end
      column_addr[c] <= from_addr;
      column_data[c] <= from_data;
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      fb_valid[c] = north_valid[c];
      fb_valid[c + COLUMNS] = south_valid[c];
      fb_addr[c] = column_addr[c][SLICE_ADDR_BITS-1:0];
      fb_data[c] = column_data[c];
    end
  end

  // Busy until the last write taken is done in its slice
  logic [DRAIN_BITS-1:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= '0;
    else if (taken_valid)
      drain <= DRAIN_BITS'(FILL_DRAIN);
    else if (drain != 0)
      drain <= drain - 1'b1;
  end

  assign fill_busy = taken_valid || drain != 0;

endmodule
