// Query assembly and the broadcast to the slices.
// Beats are taken while the block is idle or assembling, q_first always
// restarts a query, and the fourth beat starts pass_seq. Each beat is
// broadcast as it comes and summed into the margin M. The broadcast source
// merges query beats, commands and list entries and runs east one register
// a column, and the western ports load from it on the way so that every
// slice sees it in the same cycle.
module query_bcast
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int MARGIN_BITS = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    q_valid,
  input  logic                    q_first,
  input  logic [PAYLOAD_BITS-1:0] q_data,
  output logic                    q_ready,

  input  logic                    slices_ready,
  input  logic                    query_done,
  output logic                    query_active_next,
  output logic                    query_start,

  input  logic [SHIFT_BITS-1:0]   exp_shift,
  input  logic [BUDGET_BITS-1:0]  budget,
  output logic [SHIFT_BITS-1:0]   query_exp_shift,
  output logic [BUDGET_BITS-1:0]  query_budget,
  output logic [MARGIN_BITS-1:0]  margin,

  input  logic                    cmd_valid,
  input  logic [3:0]              cmd_op,
  input  logic [CMD_ARG_BITS-1:0] cmd_arg,
  input  logic                    entry_valid,
  input  logic [4:0]              entry_index,
  input  logic [ENTRY_BITS-1:0]   entry,

  output logic                    qb_valid [COLUMNS],
  output logic                    qb_kind [COLUMNS],
  output logic [4:0]              qb_index [COLUMNS],
  output logic [PAYLOAD_BITS-1:0] qb_data [COLUMNS],
  output logic                    slice_cmd_valid [COLUMNS],
  output logic [3:0]              slice_cmd_op [COLUMNS],
  output logic [CMD_ARG_BITS-1:0] slice_cmd_arg [COLUMNS]
);

  localparam int BEAT_BYTES = PAYLOAD_BITS / 8;
  localparam int QUARTER_SUM_BITS = 10;
  localparam int BEAT_SUM_BITS = 12;
  localparam int QUERY_SUM_BITS = 14;

  // Assembly. A beat without q_first outside a query is taken and dropped.
  logic take, start_beat, next_beat, last_beat;
  logic assembling, processing;
  logic assembling_next, processing_next;
  logic [1:0] beat_count;

  assign take = q_valid && q_ready;
  assign start_beat = take && q_first;
  assign next_beat = take && !q_first && assembling;
  assign last_beat = next_beat && beat_count == 2'd3;

  always_comb begin
    assembling_next = assembling;
    if (start_beat)
      assembling_next = 1'b1;
    else if (last_beat)
      assembling_next = 1'b0;

    processing_next = processing;
    if (last_beat)
      processing_next = 1'b1;
    else if (query_done)
      processing_next = 1'b0;
  end

  assign query_active_next = assembling_next || processing_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembling <= 1'b0;
      processing <= 1'b0;
      beat_count <= '0;
      q_ready <= 1'b0;
      query_start <= 1'b0;
      query_exp_shift <= EXP_SHIFT_DEFAULT;
      query_budget <= BUDGET_DEFAULT;
    end else begin
      assembling <= assembling_next;
      processing <= processing_next;
      q_ready <= slices_ready && !processing_next;
      query_start <= last_beat;
      if (start_beat)
        beat_count <= 2'd1;
      else if (next_beat)
        beat_count <= beat_count + 1'b1;
      if (last_beat) begin
        query_exp_shift <= exp_shift;
        query_budget <= budget;
      end
    end
  end

  // Beat register
  logic beat_valid;
  logic [1:0] beat_index;
  logic [PAYLOAD_BITS-1:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= start_beat || next_beat;
    beat_index <= start_beat ? 2'd0 : beat_count;
    beat_data <= q_data;
  end

  // Margin: sum of |q| in three stages a beat, then (15 * sum + 15) >> 4
  logic quarter_valid;
  logic quarter_first;
  logic [QUARTER_SUM_BITS-1:0] quarter_sum [4];
  logic [QUERY_SUM_BITS-1:0] query_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quarter_valid <= 1'b0;
    else
      quarter_valid <= beat_valid;
    quarter_first <= beat_index == 2'd0;
    for (int quarter = 0; quarter < 4; quarter++) begin
      logic [QUARTER_SUM_BITS-1:0] partial;
      partial = '0;
      for (int i = 0; i < BEAT_BYTES / 4; i++) begin
        logic signed [7:0] element;
        element = beat_data[8 * (4 * quarter + i) +: 8];
        partial += QUARTER_SUM_BITS'(element < 0 ? -9'(element) : 9'(element));
      end
      quarter_sum[quarter] <= partial;
    end
  end

  logic beat_sum_valid, beat_sum_first;
  logic [BEAT_SUM_BITS-1:0] beat_sum;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_sum_valid <= 1'b0;
    else
      beat_sum_valid <= quarter_valid;
    beat_sum_first <= quarter_first;
    beat_sum <= BEAT_SUM_BITS'(quarter_sum[0]) + BEAT_SUM_BITS'(quarter_sum[1])
              + BEAT_SUM_BITS'(quarter_sum[2]) + BEAT_SUM_BITS'(quarter_sum[3]);
    if (beat_sum_valid)
      query_sum <= (beat_sum_first ? '0 : query_sum) + QUERY_SUM_BITS'(beat_sum);
    margin <= MARGIN_BITS'(((QUERY_SUM_BITS + 4)'(query_sum) * 15 + 15) >> 4);
  end

  // Broadcast source. Query beats, commands and list entries never meet,
  // except an OP_SEND next to a list entry, which use separate fields.
  // Payload bits that the present kind does not use are left as they come.
  typedef struct packed {
    logic                    qb_valid;
    logic                    qb_kind;
    logic [4:0]              qb_index;
    logic                    cmd_valid;
    logic [3:0]              cmd_op;
    logic [PAYLOAD_BITS-1:0] payload;
  } bcast_t;

  bcast_t source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source.qb_valid <= 1'b0;
      source.cmd_valid <= 1'b0;
    end else begin
      source.qb_valid <= beat_valid || entry_valid;
      source.cmd_valid <= cmd_valid;
    end
    source.qb_kind <= beat_valid ? QB_QUERY : QB_LIST;
    source.qb_index <= beat_valid ? 5'(beat_index) : entry_index;
    source.cmd_op <= cmd_op;
    source.payload <= {beat_valid ? beat_data[PAYLOAD_BITS-1:ARG_LSB] : cmd_arg,
                       beat_data[ARG_LSB-1:ENTRY_BITS],
                       beat_valid ? beat_data[ENTRY_BITS-1:0] : entry};
  end

  // Every column must see the broadcast in the same cycle, COLUMNS cycles
  // after the source, and each register may load only from its own column
  // or the next one. Eight registers do it. The hops run east one column a
  // cycle, the hop of column 2 also loads the ports of columns 1 and 2, and
  // column 0 loads from a register at column 1 that holds the broadcast for
  // one more cycle. Each register sits at its own column, so keep stops
  // synthesis from merging the ones that hold the same value. They are
  // single variables, not arrays, because the attribute is lost when an
  // array is turned into registers.
  localparam int STAGES = 8;
  localparam int SOURCE = -1;

  // Register each stage loads from
  function automatic int stage_from(input int stage);
    case (stage)
      0: return SOURCE;
      1: return 0;
      2, 6: return 1;
      3, 4, 5: return 2;
      default: return 6;
    endcase
  endfunction

  // Stage at each column's port
  function automatic int port_stage(input int column);
    case (column)
      0: return 7;
      1: return 5;
      2: return 4;
      default: return 3;
    endcase
  endfunction

  if (COLUMNS != 4) begin : column_check
    $error("query_bcast: the broadcast registers are laid out for four columns");
  end

  for (genvar r = 0; r < STAGES; r++) begin : stage
    localparam int FROM = stage_from(r);
    bcast_t value, from;

    if (FROM == SOURCE) begin : first
      assign from = source;
    end else begin : next
      assign from = stage[FROM].value;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      value <= from;
      if (!rst_n) begin
        value.qb_valid <= 1'b0;
        value.cmd_valid <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : column
    localparam int PORT = port_stage(c);
    bcast_t port;

    assign port = stage[PORT].value;
    assign qb_valid[c] = port.qb_valid;
    assign qb_kind[c] = port.qb_kind;
    assign qb_index[c] = port.qb_index;
    assign qb_data[c] = port.payload;
    assign slice_cmd_valid[c] = port.cmd_valid;
    assign slice_cmd_op[c] = port.cmd_op;
    assign slice_cmd_arg[c] = port.payload[ARG_LSB+:CMD_ARG_BITS];
  end

endmodule
