// The sequencer turns commands, list entries and fill writes into macro
// requests and into the tags that the datapath units carry along. A pass runs
// on one counter, and every token's table reads, key words and ready point
// follow at fixed offsets, so a candidate leaves at an exact cycle. After a
// reset we write zeros to both token tables.
module slice_seq
  import mismi_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [2:0]                        slice_id,

  // commands
  input  logic                              cmd_valid,
  input  logic [3:0]                        cmd_op,
  input  logic signed [HIGH_SCORE_BITS-1:0] refetch_threshold,
  input  logic                              refetch_all,

  // list entries
  input  logic                              entry_valid,
  input  logic                              entry_listed,
  input  logic [9:0]                        entry_slot,

  // fill writes
  input  logic                              fill_valid,
  input  logic [9:0]                        fill_addr,

  // token state
  input  logic [SLICE_TOKENS-1:0]           live,
  input  logic [HIGH_SCORE_BITS-1:0]        table_high_even,
  input  logic [HIGH_SCORE_BITS-1:0]        table_high_odd,

  // macro requests
  output logic [7:0]                        word_addr,
  output logic [1:0]                        high_ce,
  output logic [1:0]                        low_ce,
  output logic [1:0]                        value_ce,
  output logic                              word_we,
  output logic [5:0]                        table_addr,
  output logic [1:0]                        table_ce,
  output logic                              table_we,
  output logic                              write_score,
  output logic                              write_importance,
  output logic                              rmw_bank,

  // score lanes
  output logic                              lane_valid,
  output logic                              lane_first,
  output logic                              lane_last,
  output logic [1:0]                        lane_quarter,
  output logic                              lane_half,
  output logic                              lane_bank,
  output logic                              nibble_high,

  // value MAC and exponent
  output logic                              value_valid,
  output logic [1:0]                        value_quarter,
  output logic                              value_half,
  output logic                              value_bank,
  output logic                              accumulate_clear,
  output logic                              weight_start,
  output logic                              value_mode,
  output logic                              importance_mode,

  // candidates
  output logic [6:0]                        cand_token,
  output logic                              refetch_pass,
  output logic                              score_pass_done,

  // histogram and eviction sweeps
  output logic                              hist_start,
  output logic                              evict_start,
  output logic                              sweep_valid,
  output logic                              sweep_evict,
  output logic [5:0]                        sweep_entry
);

  localparam int TC = TOKEN_CYCLES;
  localparam int TC_BITS = $clog2(TC);
  localparam int COUNT_BITS = 12;
  localparam int TABLE_LATENCY = 3;
  localparam int LANE_DEPTH = 7;

  // Pass offsets from a token's early table read. The late read lands in the
  // output register exactly when the token's sum is ready.
  localparam int WORD_START = TABLE_LATENCY;
  localparam int READY_START = WORD_START + TC - 1 + LANE_DEPTH;
  localparam int LATE_START = READY_START - TABLE_LATENCY;

  // Counter value in the cycle after the command, so that the candidate of
  // token 0 leaves CAND_LAT cycles after the command plus the send slot.
  localparam int PASS_LEAD = CAND_LAT - 2 - WORD_START - (TC - 1) - LANE_DEPTH - 1;

  localparam logic signed [COUNT_BITS-1:0] PASS_LIMIT = COUNT_BITS'(PASS_CYCLES);

  if (PASS_LEAD < 0) begin : g_lead_check
    $fatal(1, "slice_seq: CAND_LAT is too short for the score pipeline");
  end

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_SCORE,
    PHASE_REFETCH,
    PHASE_HIST,
    PHASE_EVICT
  } phase_t;

  typedef enum logic [1:0] {
    LIST_NONE,
    LIST_VALUE,
    LIST_IMPORTANCE
  } list_t;

  phase_t                        phase;
  list_t                         list_mode;
  logic signed [COUNT_BITS-1:0]  count;
  logic signed [COUNT_BITS-1:0]  word_step;
  logic signed [COUNT_BITS-1:0]  late_step;
  logic signed [COUNT_BITS-1:0]  ready_step;
  logic signed [COUNT_BITS-1:0]  start;
  logic [2:0]                    send_slot;
  logic                          phase_done;

  // passes start late by the lead and the send slot, sweeps at once
  assign send_slot = LANES == 16 ? {1'b0, slice_id[1:0]} : slice_id;
  assign start     = cmd_op == OP_SCORE || cmd_op == OP_REFETCH
                   ? -COUNT_BITS'(PASS_LEAD) - COUNT_BITS'(send_slot) : '0;

  always_comb
    case (phase)
      PHASE_CLEAR:                phase_done = count == COUNT_BITS'(BANK_ENTRIES - 1);
      PHASE_SCORE, PHASE_REFETCH: phase_done = ready_step == COUNT_BITS'(PASS_CYCLES - TC);
      PHASE_HIST, PHASE_EVICT:    phase_done = count == COUNT_BITS'(BANK_ENTRIES - 1 + TABLE_LATENCY);
      default:                    phase_done = 1'b0;
    endcase

  // Phase and counters. The word, late-read and ready steps are the counter
  // minus fixed offsets, kept in their own registers so that no subtraction
  // sits in front of the macro requests.
  always_ff @(posedge clk)
    if (!rst_n) begin
      phase     <= PHASE_CLEAR;
      list_mode <= LIST_NONE;
      count     <= '0;
    end else if (cmd_valid && cmd_op != OP_SEND) begin
      phase     <= PHASE_IDLE;
      list_mode <= LIST_NONE;
      count     <= start;
      case (cmd_op)
        OP_SCORE:      phase <= PHASE_SCORE;
        OP_REFETCH:    phase <= PHASE_REFETCH;
        OP_VALUE:      list_mode <= LIST_VALUE;
        OP_IMPORTANCE: list_mode <= LIST_IMPORTANCE;
        OP_HIST:       phase <= PHASE_HIST;
        OP_EVICT:      phase <= PHASE_EVICT;
        default:       ;
      endcase
    end else if (phase != PHASE_IDLE) begin
      count <= count + 1'b1;
      if (phase_done) phase <= PHASE_IDLE;
    end

  always_ff @(posedge clk)
    if (cmd_valid && cmd_op != OP_SEND) begin
      word_step  <= start - COUNT_BITS'(WORD_START);
      late_step  <= start - COUNT_BITS'(LATE_START);
      ready_step <= start - COUNT_BITS'(READY_START);
    end else if (phase != PHASE_IDLE) begin
      word_step  <= word_step + 1'b1;
      late_step  <= late_step + 1'b1;
      ready_step <= ready_step + 1'b1;
    end

  assign accumulate_clear = cmd_valid && cmd_op == OP_VALUE;
  assign hist_start       = cmd_valid && cmd_op == OP_HIST;
  assign evict_start      = cmd_valid && cmd_op == OP_EVICT;
  assign value_mode       = list_mode == LIST_VALUE;
  assign importance_mode  = list_mode == LIST_IMPORTANCE;
  assign nibble_high      = phase == PHASE_SCORE;
  assign refetch_pass     = phase == PHASE_REFETCH;
  assign score_pass_done  = phase == PHASE_SCORE && phase_done;

  // pass events
  logic               in_pass;
  logic               early_read;
  logic               word_active;
  logic               late_read;
  logic               token_ready;
  logic [6:0]         early_token;
  logic [6:0]         word_token;
  logic [TC_BITS-1:0] word_sub;
  logic [6:0]         late_token;

  assign in_pass = phase == PHASE_SCORE || phase == PHASE_REFETCH;

  assign early_read  = phase == PHASE_REFETCH && count >= 0 && count < PASS_LIMIT
                    && count[TC_BITS-1:0] == '0;
  assign word_active = in_pass && word_step >= 0 && word_step < PASS_LIMIT;
  assign late_read   = in_pass && late_step >= 0 && late_step < PASS_LIMIT
                    && late_step[TC_BITS-1:0] == '0;
  assign token_ready = in_pass && ready_step >= 0 && ready_step < PASS_LIMIT
                    && ready_step[TC_BITS-1:0] == '0;

  assign early_token = count[TC_BITS +: 7];
  assign word_token  = word_step[TC_BITS +: 7];
  assign word_sub    = word_step[TC_BITS-1:0];
  assign late_token  = late_step[TC_BITS +: 7];
  assign cand_token  = ready_step[TC_BITS +: 7];

  // Refetch qualification. The early read is in the output register for the
  // token's first word only, so later words use the registered decision.
  logic [HIGH_SCORE_BITS-1:0] early_high;
  logic                       qualify_now;
  logic                       qualify_q;
  logic                       qualified;

  assign early_high  = word_token[0] ? table_high_odd : table_high_even;
  assign qualify_now = refetch_all || $signed(early_high) >= refetch_threshold;
  assign qualified   = word_sub == '0 ? qualify_now : qualify_q;

  always_ff @(posedge clk)
    if (word_active && word_sub == '0) qualify_q <= qualify_now;

  assign lane_valid   = word_active && live[word_token] && (nibble_high || qualified);
  assign lane_first   = word_sub == '0;
  assign lane_last    = word_sub == TC_BITS'(TC - 1);
  assign lane_quarter = word_sub[TC_BITS-1 -: 2];
  assign lane_half    = TC == 8 && word_sub[0];
  assign lane_bank    = word_token[0];

  // list entries for this slice
  logic       entry_own;
  logic       entry_pending;
  logic [6:0] entry_token;

  assign entry_own    = entry_valid && entry_listed && entry_slot[9:7] == slice_id
                     && list_mode != LIST_NONE;
  assign weight_start = entry_own;

  always_ff @(posedge clk)
    if (!rst_n) entry_pending <= 1'b0;
    else        entry_pending <= entry_own;

  always_ff @(posedge clk) entry_token <= entry_slot[6:0];

  // Fetch of an own entry. Value words start in the third cycle after the
  // entry is registered, so that they meet its weight at the products.
  logic               fetch_active;
  logic [6:0]         fetch_slot;
  logic [TC_BITS-1:0] fetch_sub;

  always_ff @(posedge clk)
    if (!rst_n) fetch_active <= 1'b0;
    else if (entry_pending) fetch_active <= 1'b1;
    else if (fetch_sub == TC_BITS'(TC - 1)) fetch_active <= 1'b0;

  always_ff @(posedge clk)
    if (entry_pending) begin
      fetch_slot <= entry_token;
      fetch_sub  <= '0;
    end else if (fetch_active) begin
      fetch_sub  <= fetch_sub + 1'b1;
    end

  assign value_valid   = fetch_active && value_mode;
  assign value_quarter = fetch_sub[TC_BITS-1 -: 2];
  assign value_half    = TC == 8 && fetch_sub[0];
  assign value_bank    = fetch_slot[0];

  // Importance read-modify-write. The read leaves in the fetch's fourth
  // cycle and the write three cycles later, when the added share is ready.
  // Entries come at least four cycles apart, so the two never collide.
  logic       importance_read;
  logic [2:0] importance_wait;
  logic [6:0] importance_slot;

  assign importance_read = fetch_active && importance_mode && fetch_sub == TC_BITS'(3);

  always_ff @(posedge clk)
    if (!rst_n) importance_wait <= '0;
    else        importance_wait <= {importance_wait[1:0], importance_read};

  always_ff @(posedge clk)
    if (importance_read) importance_slot <= fetch_slot;

  assign write_importance = importance_wait[2];

  // Sweeps of both tables. Entries are read on the counter and processed
  // on the word step, which trails it by the table latency.
  logic sweep_phase;
  logic sweep_read;

  assign sweep_phase = phase == PHASE_HIST || phase == PHASE_EVICT;
  assign sweep_read  = sweep_phase && count < COUNT_BITS'(BANK_ENTRIES);
  assign sweep_valid = sweep_phase && word_step >= 0;
  assign sweep_entry = word_step[5:0];
  assign sweep_evict = phase == PHASE_EVICT;

  // fill writes
  logic [6:0] fill_token;
  logic [2:0] fill_part;

  assign fill_token = fill_addr[9:3];
  assign fill_part  = fill_addr[2:0];

  // macro requests, whose sources never overlap
  assign write_score = phase == PHASE_SCORE && token_ready;

  always_comb begin
    word_addr  = '0;
    high_ce    = '0;
    low_ce     = '0;
    value_ce   = '0;
    word_we    = 1'b0;
    table_addr = '0;
    table_ce   = '0;
    table_we   = 1'b0;
    rmw_bank   = cand_token[0];

    if (word_active) begin
      word_addr = {word_token[6:1], lane_quarter};
      high_ce[lane_bank] = lane_valid && !lane_half && nibble_high;
      low_ce[lane_bank]  = lane_valid && !lane_half && !nibble_high;
    end
    if (early_read) begin
      table_addr = early_token[6:1];
      table_ce[early_token[0]] = 1'b1;
    end
    if (late_read) begin
      table_addr = late_token[6:1];
      table_ce[late_token[0]] = 1'b1;
    end
    if (write_score) begin
      table_addr = cand_token[6:1];
      table_ce[cand_token[0]] = 1'b1;
      table_we = 1'b1;
    end

    if (value_valid) begin
      word_addr = {fetch_slot[6:1], value_quarter};
      value_ce[value_bank] = !value_half;
    end
    if (importance_read) begin
      table_addr = fetch_slot[6:1];
      table_ce[fetch_slot[0]] = 1'b1;
    end
    if (write_importance) begin
      table_addr = importance_slot[6:1];
      table_ce[importance_slot[0]] = 1'b1;
      table_we = 1'b1;
      rmw_bank = importance_slot[0];
    end

    if (sweep_read) begin
      table_addr = count[5:0];
      table_ce   = 2'b11;
    end
    if (phase == PHASE_CLEAR) begin
      table_addr = count[5:0];
      table_ce   = 2'b11;
      table_we   = 1'b1;
    end

    if (fill_valid) begin
      word_addr = {fill_token[6:1], fill_part[1:0]};
      high_ce[fill_token[0]]  = !fill_part[2];
      low_ce[fill_token[0]]   = !fill_part[2];
      value_ce[fill_token[0]] = fill_part[2];
      word_we = 1'b1;
      if (fill_part == 3'd7) begin
        table_addr = fill_token[6:1];
        table_ce[fill_token[0]] = 1'b1;
        table_we = 1'b1;
      end
    end
  end

endmodule
