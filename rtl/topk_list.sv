// The best 32 candidates of a pass, kept sorted best first.
// A pair of candidates enters the presort register, which compares the two
// with each other and with the list as it will be in the next cycle. The
// list then inserts the pair in one cycle: each entry keeps its value,
// takes its upper neighbour's, the one two above, or a candidate. Every
// entry has its own clock gate and is clocked only when it changes.
module topk_list
  import mismi_pkg::*;
  import spine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,

  input  logic                    clear,
  input  logic [ENTRY_BITS-1:0]   cand_x [INPUT_COPIES],
  input  logic [ENTRY_BITS-1:0]   cand_y [INPUT_COPIES],

  input  logic [LIST_ENTRIES-1:0] read_select,
  output logic [ENTRY_BITS-1:0]   read_entry,
  output logic [ENTRY_BITS-1:0]   first_entry,
  output logic [ENTRY_BITS-1:0]   last_entry
);

  localparam int SLICE_BITS = 3;
  localparam int KEY_BITS = SCORE_BITS + SLICE_BITS;
  localparam int N = LIST_ENTRIES;

  // A higher score wins and a lower slot breaks a tie. The key compares
  // only the slice part of the slot, which is enough because every pass
  // starts on a cleared list and each slice sends its candidates in slot
  // order. An entry of equal score that arrived earlier from the same slice
  // has the lower slot, so only a candidate from a lower slice can pass it.
  // The north and south candidates of one cycle keep this order too. The
  // key is the score with its sign flipped followed by the inverted slice.
  function automatic logic [KEY_BITS-1:0] rank_key(input logic [ENTRY_BITS-1:0] entry);
    return {~entry[SCORE_BITS-1], entry[SCORE_BITS-2:0],
            ~entry[SCORE_BITS+SLOT_BITS-SLICE_BITS+:SLICE_BITS]};
  endfunction

  // True when cand ranks above entry. An invalid entry ranks below
  // everything and an invalid candidate above nothing.
  function automatic logic ranks_above(input logic [ENTRY_BITS-1:0] cand,
                                       input logic [ENTRY_BITS-1:0] entry);
    return cand[ENTRY_BITS-1] && (!entry[ENTRY_BITS-1] || rank_key(cand) > rank_key(entry));
  endfunction

  logic [ENTRY_BITS-1:0] entries [N];

  // Presort stage, compared against the list of this cycle and the pair
  // now being inserted. The better of two candidates ranks above an entry
  // when either does and the worse one when both do, so none of the
  // comparisons waits for the pair to be ordered. By the same rule a
  // candidate ranks above the better of the inserted pair when it ranks
  // above both.
  logic swap;
  logic [N-1:0] x_vs_list, y_vs_list;
  logic [1:0] x_vs_pair, y_vs_pair;
  logic [ENTRY_BITS-1:0] x_last, y_last;
  logic [ENTRY_BITS-1:0] cand_a, cand_b;
  logic [N-1:0] a_above, b_above;

  always_comb begin
    logic x_vs_x, x_vs_y, y_vs_x, y_vs_y;
    swap = ranks_above(cand_y[0], cand_x[0]);
    for (int i = 0; i < N; i++) begin
      x_vs_list[i] = ranks_above(cand_x[i * INPUT_COPIES / N], entries[i]);
      y_vs_list[i] = ranks_above(cand_y[i * INPUT_COPIES / N], entries[i]);
    end
    x_vs_x = ranks_above(cand_x[0], x_last);
    x_vs_y = ranks_above(cand_x[0], y_last);
    y_vs_x = ranks_above(cand_y[0], x_last);
    y_vs_y = ranks_above(cand_y[0], y_last);
    x_vs_pair = {x_vs_x || x_vs_y, x_vs_x && x_vs_y};
    y_vs_pair = {y_vs_x || y_vs_y, y_vs_x && y_vs_y};
  end

  // Presort register. The pair is kept in arrival order with a swap bit,
  // so the swap compare does not also have to steer the data. The compare
  // bits have no reset, because clear_last is reset high and hides them in
  // the first cycle after a reset, by which time they have been written.
  logic clear_last;
  logic swap_last;
  logic [N-1:0] a_old, b_old, a_above_last, b_above_last;
  logic [1:0] a_pair, b_pair;

  always_ff @(posedge clk) begin
    x_last <= cand_x[INPUT_COPIES - 1];
    y_last <= cand_y[INPUT_COPIES - 1];
    swap_last <= swap;
    a_old <= x_vs_list | y_vs_list;
    b_old <= x_vs_list & y_vs_list;
    a_pair <= x_vs_pair | y_vs_pair;
    b_pair <= x_vs_pair & y_vs_pair;
    a_above_last <= a_above;
    b_above_last <= b_above;
    if (!rst_n) begin
      x_last[ENTRY_BITS-1] <= 1'b0;
      y_last[ENTRY_BITS-1] <= 1'b0;
      clear_last <= 1'b1;
    end else begin
      clear_last <= clear;
    end
  end

  assign cand_a = swap_last ? y_last : x_last;
  assign cand_b = swap_last ? x_last : y_last;

  // Moves made by the previous insertion
  logic [N-1:0] keep_last, take_a_last, up1_last, take_b_last, up2_last;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic a_prev, b_prev, b_prev2;
      a_prev = (i >= 1) ? a_above_last[(i >= 1) ? i - 1 : 0] : 1'b0;
      b_prev = (i >= 1) ? b_above_last[(i >= 1) ? i - 1 : 0] : 1'b0;
      b_prev2 = (i >= 2) ? b_above_last[(i >= 2) ? i - 2 : 0] : 1'b0;
      keep_last[i] = !a_above_last[i];
      take_a_last[i] = a_above_last[i] && !a_prev;
      up1_last[i] = a_prev && !b_prev;
      take_b_last[i] = b_prev && !b_prev2;
      up2_last[i] = b_prev2;
    end
  end

  // Comparisons with the current list, formed by applying those moves to
  // the comparisons made one cycle earlier
  function automatic logic [N-1:0] follow_moves(input logic [N-1:0] old_bits,
                                                input logic [1:0] pair_bits,
                                                input logic cand_valid,
                                                input logic cleared,
                                                input logic [N-1:0] keep,
                                                input logic [N-1:0] take_a,
                                                input logic [N-1:0] up1,
                                                input logic [N-1:0] take_b,
                                                input logic [N-1:0] up2);
    logic [N-1:0] bits;
    for (int i = 0; i < N; i++) begin
      bits[i] = (keep[i] && old_bits[i])
             || (take_a[i] && pair_bits[0])
             || (take_b[i] && pair_bits[1]);
      if (i >= 1)
        bits[i] = bits[i] || (up1[i] && old_bits[(i >= 1) ? i - 1 : 0]);
      if (i >= 2)
        bits[i] = bits[i] || (up2[i] && old_bits[(i >= 2) ? i - 2 : 0]);
    end
    return cleared ? {N{cand_valid}} : bits;
  endfunction

  assign a_above = follow_moves(a_old, a_pair, cand_a[ENTRY_BITS-1], clear_last,
                                keep_last, take_a_last, up1_last, take_b_last, up2_last);
  assign b_above = follow_moves(b_old, b_pair, cand_b[ENTRY_BITS-1], clear_last,
                                keep_last, take_a_last, up1_last, take_b_last, up2_last);

  // Insertion. An entry is clocked only when the better candidate ranks
  // above it, so its mux has no term for keeping the old value.
  for (genvar i = 0; i < N; i++) begin : entry
    logic a_prev, b_prev, b_prev2;
    logic take_a, take_up1, take_b, take_up2;
    logic [ENTRY_BITS-1:0] next, value;
    logic entry_clk;

    if (i == 0) begin : first
      assign a_prev = 1'b0;
      assign b_prev = 1'b0;
      assign b_prev2 = 1'b0;
    end else if (i == 1) begin : second
      assign a_prev = a_above[i - 1];
      assign b_prev = b_above[i - 1];
      assign b_prev2 = 1'b0;
    end else begin : other
      assign a_prev = a_above[i - 1];
      assign b_prev = b_above[i - 1];
      assign b_prev2 = b_above[i - 2];
    end

    assign take_a = !a_prev;
    assign take_up1 = a_prev && !b_prev;
    assign take_b = b_prev && !b_prev2;
    assign take_up2 = b_prev2;

    always_comb begin
      next = ({ENTRY_BITS{take_a}} & cand_a) | ({ENTRY_BITS{take_b}} & cand_b);
      if (i >= 1)
        next |= {ENTRY_BITS{take_up1}} & entries[(i >= 1) ? i - 1 : 0];
      if (i >= 2)
        next |= {ENTRY_BITS{take_up2}} & entries[(i >= 2) ? i - 2 : 0];
    end

    clock_gate gate (
      .clk(clk),
      .enable(a_above[i] || clear || !rst_n),
      .test_enable(scan_en || test_mode),
      .gated_clk(entry_clk)
    );

    // Only the valid bit is cleared
    always_ff @(posedge entry_clk) begin
      value <= next;
      if (!rst_n || clear)
        value[ENTRY_BITS-1] <= 1'b0;
    end

    assign entries[i] = value;
  end

  // Read ports, with a one-hot select to keep the read mux shallow
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < N; i++)
      read_entry |= {ENTRY_BITS{read_select[i]}} & entries[i];
  end

  assign first_entry = entries[0];
  assign last_entry = entries[N-1];

endmodule
