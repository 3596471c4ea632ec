// A bank holds the high and low key macros, the value macro and the token
// table. Every macro input comes from a register here, and every read lands
// in an output register three cycles after the request.
module kv_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // key and value words at {entry, quarter}
  input  logic [7:0]   word_addr,
  input  logic         high_ce,
  input  logic         low_ce,
  input  logic         value_ce,
  input  logic         word_we,
  input  logic [127:0] fill_data,
  output logic [63:0]  key_word,
  output logic [127:0] value_word,

  // token table {importance, high score}
  input  logic [5:0]   table_addr,
  input  logic         table_ce,
  input  logic         table_we,
  input  logic [27:0]  table_wd,
  output logic [27:0]  table_word
);

  // input registers
  logic [7:0]   word_addr_q;
  logic         high_ce_q;
  logic         low_ce_q;
  logic         value_ce_q;
  logic         word_we_q;
  logic [127:0] fill_data_q;
  logic [5:0]   table_addr_q;
  logic         table_ce_q;
  logic         table_we_q;
  logic [27:0]  table_wd_q;

  always_ff @(posedge clk) begin
    word_addr_q  <= word_addr;
    table_addr_q <= table_addr;
    table_wd_q   <= table_wd;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      high_ce_q  <= 1'b0;
      low_ce_q   <= 1'b0;
      value_ce_q <= 1'b0;
      word_we_q  <= 1'b0;
      table_ce_q <= 1'b0;
      table_we_q <= 1'b0;
    end else begin
      high_ce_q  <= high_ce;
      low_ce_q   <= low_ce;
      value_ce_q <= value_ce;
      word_we_q  <= word_we;
      table_ce_q <= table_ce;
      table_we_q <= table_we;
    end

  logic fill_clk;

  clock_gate fill_gate (
    .clk        (clk),
    .enable     (word_we && (high_ce || value_ce)),
    .test_enable(test_enable),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) fill_data_q <= fill_data;

  // nibble split of the key bytes
  logic [63:0] high_wd;
  logic [63:0] low_wd;

  for (genvar i = 0; i < 16; i++) begin : g_nibbles
    assign high_wd[4*i +: 4] = fill_data_q[8*i+4 +: 4];
    assign low_wd[4*i +: 4]  = fill_data_q[8*i +: 4];
  end

  // macros
  logic [63:0]  high_rd;
  logic [63:0]  low_rd;
  logic [127:0] value_rd;
  logic [27:0]  table_rd;

  sram_256x64 key_high (
    .clk (clk),
    .ce  (high_ce_q),
    .we  (word_we_q),
    .addr(word_addr_q),
    .wd  (high_wd),
    .rd  (high_rd)
  );

  sram_256x64 key_low (
    .clk (clk),
    .ce  (low_ce_q),
    .we  (word_we_q),
    .addr(word_addr_q),
    .wd  (low_wd),
    .rd  (low_rd)
  );

  sram_256x128 values (
    .clk (clk),
    .ce  (value_ce_q),
    .we  (word_we_q),
    .addr(word_addr_q),
    .wd  (fill_data_q),
    .rd  (value_rd)
  );

  sram_64x28 token_table (
    .clk (clk),
    .ce  (table_ce_q),
    .we  (table_we_q),
    .addr(table_addr_q),
    .wd  (table_wd_q),
    .rd  (table_rd)
  );

  // read tags, one per macro output
  logic key_read_q;
  logic high_read_q;
  logic value_read_q;
  logic table_read_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      key_read_q   <= 1'b0;
      value_read_q <= 1'b0;
      table_read_q <= 1'b0;
    end else begin
      key_read_q   <= (high_ce_q || low_ce_q) && !word_we_q;
      value_read_q <= value_ce_q && !word_we_q;
      table_read_q <= table_ce_q && !table_we_q;
    end

  always_ff @(posedge clk) high_read_q <= high_ce_q;

  // output registers
  logic key_clk;
  logic value_clk;
  logic table_clk;

  clock_gate key_gate (
    .clk        (clk),
    .enable     (key_read_q),
    .test_enable(test_enable),
    .gated_clk  (key_clk)
  );

  clock_gate value_gate (
    .clk        (clk),
    .enable     (value_read_q),
    .test_enable(test_enable),
    .gated_clk  (value_clk)
  );

  clock_gate table_gate (
    .clk        (clk),
    .enable     (table_read_q),
    .test_enable(test_enable),
    .gated_clk  (table_clk)
  );

  always_ff @(posedge key_clk)   key_word   <= high_read_q ? high_rd : low_rd;
  always_ff @(posedge value_clk) value_word <= value_rd;
  always_ff @(posedge table_clk) table_word <= table_rd;

endmodule
