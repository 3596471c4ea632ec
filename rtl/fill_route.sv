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

  typedef struct packed {
    logic                      valid;
    logic [FILL_ADDR_BITS-1:0] addr;
    logic [FILL_DATA_BITS-1:0] data;
  } fill_t;

  // f_ready drops in the cycle after a query beat is taken, so the write
  // taken together with beat 0 is the last one
  always_ff @(posedge clk) begin
    if (!rst_n)
      f_ready <= 1'b0;
    else
      f_ready <= slices_ready && !query_active_next;
  end

  // East edge input register
  fill_t taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken.valid <= f_valid && f_ready;
      taken.addr <= f_addr;
      taken.data <= f_data;
    end
  end

  // Column registers, east to west
  fill_t column [COLUMNS];
  logic [COLUMNS-1:0] north_valid, south_valid;

  always_ff @(posedge clk) begin
    for (int c = COLUMNS - 1; c >= 0; c--) begin
      fill_t from;
      from = (c == COLUMNS - 1) ? taken : column[(c == COLUMNS - 1) ? 0 : c + 1];
      if (!rst_n) begin
        column[c] <= '0;
        north_valid[c] <= 1'b0;
        south_valid[c] <= 1'b0;
      end else begin
        column[c] <= from;
        north_valid[c] <= from.valid && from.addr[12:10] == 3'(c);
        south_valid[c] <= from.valid && from.addr[12:10] == 3'(c + COLUMNS);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      fb_valid[c] = north_valid[c];
      fb_valid[c + COLUMNS] = south_valid[c];
      fb_addr[c] = column[c].addr[SLICE_ADDR_BITS-1:0];
      fb_data[c] = column[c].data;
    end
  end

  // Busy until the last write taken is done in its slice
  logic [DRAIN_BITS-1:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain <= '0;
    else if (taken.valid)
      drain <= DRAIN_BITS'(FILL_DRAIN);
    else if (drain != 0)
      drain <= drain - 1'b1;
  end

  assign fill_busy = taken.valid || drain != 0;

endmodule
