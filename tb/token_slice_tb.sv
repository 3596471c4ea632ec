// Self-checking testbench of one token_slice, driven at its own ports
`timescale 1ns/1ps

module token_slice_tb;

  import mismi_pkg::*;

  // Bench limits
  localparam int CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_CYCLES = 6;
  localparam int PASS_SPAN = CAND_LAT + PASS_CYCLES + SEND_SLOT_MAX;
  localparam int HIGH_MAX = (1 << (HIGH_SCORE_BITS - 1)) - 1;
  localparam int HIGH_MIN = -(1 << (HIGH_SCORE_BITS - 1));

  logic core_clk;
  logic core_rst_n;
  logic [2:0] slice_id;
  logic qb_valid;
  logic qb_kind;
  logic [4:0] qb_index;
  logic [127:0] qb_data;
  logic cmd_valid;
  logic [3:0] cmd_op;
  logic [CMD_ARG_BITS-1:0] cmd_arg;
  logic cand_valid;
  logic [6:0] cand_slot;
  logic [SCORE_BITS-1:0] cand_score;
  logic po_valid;
  logic [PO_BITS-1:0] po_data;
  logic fb_valid;
  logic [9:0] fb_addr;
  logic [127:0] fb_data;
  logic scan_en;
  logic test_mode;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  token_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .slice_id(slice_id),
    .qb_valid(qb_valid),
    .qb_kind(qb_kind),
    .qb_index(qb_index),
    .qb_data(qb_data),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg),
    .cand_valid(cand_valid),
    .cand_slot(cand_slot),
    .cand_score(cand_score),
    .po_valid(po_valid),
    .po_data(po_data),
    .fb_valid(fb_valid),
    .fb_addr(fb_addr),
    .fb_data(fb_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  int slice_number;
  bit extremes;
  bit clustered;
  real period_ns;
  int send_slot;
  int column;
  bit steady;

  // Scenario started after the power-on reset
  localparam int SCENARIO_MIXED = 1;
  localparam int SCENARIO_IMPORTANCE = 2;
  localparam int SCENARIO_WORKLOAD = 3;
  int scenario = 0;
  bit scenario_done = 0;

  // Reference state of the slice
  logic [7:0] keys [SLICE_TOKENS][DIMS];
  logic [7:0] values [SLICE_TOKENS][DIMS];
  logic [7:0] key_centre [DIMS];
  int importance [SLICE_TOKENS];
  bit key_written [SLICE_TOKENS][4];
  bit value_written [SLICE_TOKENS][3];
  bit live [SLICE_TOKENS];
  logic [7:0] query [DIMS];
  bit beat_written [4];
  int stored_high [SLICE_TOKENS];

  // Expected candidates of the pass in flight
  bit pass_active;
  longint pass_cycle;
  string pass_name;
  bit pass_expect [SLICE_TOKENS];
  logic [SCORE_BITS-1:0] pass_score [SLICE_TOKENS];
  int pass_count;
  int pass_seen;

  // List broadcast and what it leaves in the slice
  bit list_valid [LIST_ENTRIES];
  logic [9:0] list_slot [LIST_ENTRIES];
  logic [SCORE_BITS-1:0] list_score [LIST_ENTRIES];
  int list_max;
  bit values_ready;
  int acc [DIMS];
  int weight_sum;
  int bin_counts [16];

  // Importance probes
  int setter_distance [int];
  int probe_pool [$];
  int probe_tokens [$];

  // Expected partial-output beats, in order
  longint po_cycles [$];
  logic [PO_BITS-1:0] po_beats [$];
  int beats_seen;

  int errors;
  bit finished;
  longint cycle;
  int reset_low_edges;
  bit reset_acted;
  longint last_fill_cycle;
  longint last_beat_cycle;

  task automatic report_error(input string message);
    if (finished) return;
    errors++;
    $display("ERROR %s (test %s, cycle %0d, %0.3f ns)", message, test_name, cycle, $realtime);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("run ends at %0.1f ns after %0d core cycles, %0d candidates and %0d output beats checked",
             $realtime, cycle, pass_seen, beats_seen);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Score references
  function automatic int high_score(input int token);
    int sum = 0;
    for (int d = 0; d < DIMS; d++) sum += int'($signed(query[d])) * (int'($signed(keys[token][d])) >>> 4);
    return sum;
  endfunction

  function automatic int exact_score(input int token);
    int sum = 0;
    for (int d = 0; d < DIMS; d++) sum += int'($signed(query[d])) * int'($signed(keys[token][d]));
    return sum;
  endfunction

  // Weight with 11 fraction bits. Only exp_shift of 8 or less is driven,
  // where the first dropped bit is always 0 and the rounding of revision B
  // gives the same weight.
  function automatic int weight(input int distance, input int exp_shift);
    longint t;
    longint x;
    longint mantissa;
    t = distance + (distance >>> 1) - (distance >>> 4);
    x = (t <<< 8) >>> exp_shift;
    if ((x >>> 8) >= 17) return 0;
    mantissa = 65536 - 128 * (x & 255);
    return int'((mantissa >>> (x >>> 8)) >>> 5);
  endfunction

  task automatic reciprocal(input int total, output int inv, output int e);
    int table_values [9] = '{4096, 3641, 3277, 2979, 2731, 2521, 2341, 2185, 2048};
    int g;
    int k;
    int r;
    inv = 0;
    e = 0;
    if (total <= 0) return;
    for (int b = 0; b < 32; b++) if (total >> b != 0) e = b;
    g = int'(((longint'(total) << 16) >> e) & 65535);
    k = g >> 13;
    r = (g >> 5) & 255;
    inv = table_values[k] - (((table_values[k] - table_values[k + 1]) * r) >> 8);
  endtask

  function automatic logic [PO_BITS-1:0] expected_beat(input logic [4:0] beat_number, input int bin);
    logic [PO_BITS-1:0] beat = '0;
    if (beat_number < SEND_SUM) begin
      for (int i = 0; i < 8; i++) beat[24 * i +: 24] = 24'(acc[8 * beat_number + i]);
    end else if (beat_number == SEND_SUM) begin
      beat[23:0] = 24'(weight_sum);
    end else if (beat_number == SEND_HIST) begin
      for (int i = 0; i < 8; i++) begin
        beat[24 * i +: 11] = 11'(bin_counts[2 * i]);
        beat[24 * i + 12 +: 11] = 11'(bin_counts[2 * i + 1]);
      end
    end else if (beat_number == SEND_COUNT) begin
      beat[24 * slice_number +: 24] = 24'(bin_counts[bin]);
    end else if (beat_number == SEND_MAP + 5'(slice_number)) begin
      for (int t = 0; t < SLICE_TOKENS; t++) beat[24 * (t / 16) + t % 16] = live[t];
    end
    return beat;
  endfunction

  // Clock
  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Monitor
  always @(posedge core_clk) begin
    if (!finished) begin
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        report_error($sformatf("watchdog: run still going after %0d cycles", CYCLE_LIMIT));
        finish_run();
      end

      if (core_rst_n !== 1'b1) begin
        reset_low_edges++;
        reset_acted = 1;
        pass_active = 0;
        po_cycles.delete();
        po_beats.delete();

        // The reset enters a register like every other slice input and acts
        // at the second edge, so outputs are judged from the third
        if (reset_low_edges >= 3 && (cand_valid !== 1'b0 || po_valid !== 1'b0))
          report_error($sformatf("cand_valid %b or po_valid %b during core reset", cand_valid, po_valid));
      end else if (reset_acted) begin
        bit expect_valid;
        int token;
        reset_low_edges = 0;
        if ($isunknown({cand_valid, po_valid}))
          report_error($sformatf("unknown valid output (cand_valid %b po_valid %b)", cand_valid, po_valid));

        // Candidates
        expect_valid = 0;
        token = -1;
        if (pass_active) begin
          longint offset;
          offset = cycle - pass_cycle - CAND_LAT - send_slot;
          if (offset >= 0 && offset % TOKEN_CYCLES == 0 && offset / TOKEN_CYCLES < SLICE_TOKENS) begin
            token = int'(offset / TOKEN_CYCLES);
            expect_valid = pass_expect[token];
          end
          if (cycle >= pass_cycle + PASS_SPAN) pass_active = 0;
        end
        if (cand_valid !== expect_valid) begin
          if (token < 0)
            report_error($sformatf("cand_valid %b outside every send cycle (slot %0d, score %h, pass %s at %0d)",
                                   cand_valid, cand_slot, cand_score, pass_active ? pass_name : "none", pass_cycle));
          else
            report_error($sformatf("cand_valid %b for local token %0d in the %s pass issued at %0d, expected %b (live %b, stored high %0d)",
                                   cand_valid, token, pass_name, pass_cycle, expect_valid, live[token],
                                   stored_high[token]));
        end else if (expect_valid) begin
          pass_seen++;
          if (cand_slot !== 7'(token) || cand_score !== pass_score[token])
            report_error($sformatf("candidate of local token %0d in the %s pass issued at %0d: slot %0d score %0d, expected slot %0d score %0d",
                                   token, pass_name, pass_cycle, cand_slot, $signed(cand_score), token,
                                   $signed(pass_score[token])));
        end

        // Partial-output beats
        if (po_cycles.size() > 0 && po_cycles[0] == cycle) begin
          logic [PO_BITS-1:0] beat;
          beat = po_beats[0];
          void'(po_cycles.pop_front());
          void'(po_beats.pop_front());
          if (po_valid !== 1'b1) begin
            report_error("partial-output beat missing at its cycle");
          end else begin
            beats_seen++;
            if (po_data !== beat) report_error($sformatf("partial-output beat %h, expected %h", po_data, beat));
          end
        end else if (po_valid !== 1'b0) begin
          report_error($sformatf("po_valid %b in a cycle with no beat due (data %h)", po_valid, po_data));
        end
      end
    end
  end

  // Driver, entered and left at a falling edge of core_clk. Every cycle starts
  // with all valids low and random payloads, so a slice that reads a payload
  // without its valid is caught.
  task automatic next_cycle();
    @(negedge core_clk);
    qb_valid = 0;
    qb_kind = 1'($urandom);
    qb_index = 5'($urandom);
    qb_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_valid = 0;
    cmd_op = 4'($urandom);
    cmd_arg = {$urandom, $urandom, $urandom};
    fb_valid = 0;
    fb_addr = 10'($urandom);
    fb_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // Keys near one centre in some runs, so that many weights are nonzero
  function automatic logic [7:0] key_byte(input int element);
    int value;
    if (!clustered) return random_byte();
    value = int'($signed(key_centre[element])) + $urandom_range(2) - 1;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  // Random data, with extremes of both signs in some runs
  function automatic logic [7:0] random_byte();
    if (extremes) begin
      case ($urandom_range(3))
        0: return 8'h80;
        1: return 8'h7f;
        default: return 8'($urandom);
      endcase
    end
    return 8'($urandom);
  endfunction

  // Drive one fill write in the current cycle and record it
  task automatic put_fill(input int token, input int part);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) data[8 * i +: 8] = (part < 4) ? key_byte(16 * part + i) : random_byte();
    fb_valid = 1;
    fb_addr = {7'(token), 3'(part)};
    fb_data = data;
    if (part < 4) begin
      for (int i = 0; i < 16; i++) keys[token][16 * part + i] = data[8 * i +: 8];
      key_written[token][part] = 1;
    end else begin
      for (int i = 0; i < 16; i++) values[token][16 * (part - 4) + i] = data[8 * i +: 8];
      if (part < 7) value_written[token][part - 4] = 1;
    end
    if (part == 0) live[token] = 0;
    if (part == 7) begin
      live[token] = 1;
      importance[token] = 0;
      stored_high[token] = 0;
    end
    last_fill_cycle = cycle + 1;
  endtask

  task automatic put_beat(input int index);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) data[8 * i +: 8] = random_byte();
    qb_valid = 1;
    qb_kind = QB_QUERY;
    qb_index = 5'(index);
    qb_data = data;
    for (int i = 0; i < 16; i++) query[16 * index + i] = data[8 * i +: 8];
    beat_written[index] = 1;
    last_beat_cycle = cycle + 1;
  endtask

  // Writes the given parts of a token, one a cycle with short gaps, and
  // slips query beats in between when asked
  task automatic fill_token(input int token, input int parts [$], input bit with_beats);
    foreach (parts[k]) begin
      put_fill(token, parts[k]);
      if (with_beats && $urandom_range(15) == 0) put_beat($urandom_range(3));
      next_cycle();
      if ($urandom_range(7) == 0) idle($urandom_range(3, 1));
    end
  endtask

  // Beats in a shuffled order with repeats, so the last write of each beat counts
  task automatic load_query(input int extra);
    int order [$];
    for (int b = 0; b < 4; b++) if (!beat_written[b]) order.push_back(b);
    repeat (extra) order.push_back($urandom_range(3));
    order.shuffle();
    foreach (order[k]) begin
      put_beat(order[k]);
      next_cycle();
      if ($urandom_range(3) == 0) idle($urandom_range(2, 1));
    end
  endtask

  task automatic put_send(input logic [4:0] beat_number, input int bin);
    cmd_valid = 1;
    cmd_op = OP_SEND;
    cmd_arg = '0;
    cmd_arg[4:0] = beat_number;
    cmd_arg[8:5] = 4'(bin);
    po_cycles.push_back(cycle + 1 + PO_LAT + (3 - column));
    po_beats.push_back(expected_beat(beat_number, bin));
  endtask

  // A burst of beats, one a cycle, then time for the last to return
  task automatic send_beats(input logic [4:0] beat_numbers [$], input int bin_numbers [$]);
    foreach (beat_numbers[k]) begin
      put_send(beat_numbers[k], bin_numbers[k]);
      next_cycle();
    end
    idle(PO_LAT + COLUMNS + 2);
  endtask

  // Live-map beats of every slice, one a cycle, in slice order as the spine
  // asks for them or shuffled with a repeat
  task automatic send_maps();
    int order [$];
    for (int s = 0; s < SLICES; s++) order.push_back(s);
    if (!steady) begin
      order.push_back($urandom_range(SLICES - 1));
      order.shuffle();
    end
    foreach (order[k]) begin
      put_send(SEND_MAP + 5'(order[k]), 0);
      next_cycle();
    end
    idle(PO_LAT + COLUMNS + 2);
  endtask

  // One pass. The inputs must have settled, so the command waits for the
  // fill latency after the last fill and one cycle after the last query beat.
  // Live-map requests are issued while the pass runs.
  task automatic run_pass(input logic [3:0] op, input int threshold, input bit refetch_all);
    longint start;
    while (cycle + 1 < last_fill_cycle + FILL_LAT || cycle + 1 <= last_beat_cycle) next_cycle();

    for (int b = 0; b < 4; b++)
      if (!beat_written[b]) report_error($sformatf("bench error: query beat %0d never written", b));
    pass_count = 0;
    for (int t = 0; t < SLICE_TOKENS; t++) begin
      if (op == OP_SCORE) begin
        stored_high[t] = high_score(t);
        pass_expect[t] = live[t];
        pass_score[t] = SCORE_BITS'(stored_high[t]);
      end else begin
        pass_expect[t] = live[t] && (refetch_all || stored_high[t] >= threshold);
        pass_score[t] = SCORE_BITS'(exact_score(t));
      end
      pass_count += int'(pass_expect[t]);
    end

    start = cycle + 1;
    pass_name = (op == OP_SCORE) ? "high" : "refetch";
    pass_cycle = start;
    pass_active = 1;
    cmd_valid = 1;
    cmd_op = op;
    cmd_arg = '0;
    if (op == OP_REFETCH) begin
      cmd_arg[17:0] = 18'(threshold);
      cmd_arg[18] = refetch_all;
      $display("refetch pass at cycle %0d, threshold %0d, refetch all %b, %0d candidates expected", start,
               threshold, refetch_all, pass_count);
    end else begin
      $display("high pass at cycle %0d, %0d candidates expected", start, pass_count);
    end
    next_cycle();

    while (cycle < start + PASS_SPAN) begin
      if (!steady && $urandom_range(63) == 0) begin
        int burst = $urandom_range(3, 1);
        repeat (burst) begin
          put_send(SEND_MAP + 5'($urandom_range(SLICES - 1)), 0);
          next_cycle();
        end
      end else begin
        next_cycle();
      end
    end
    idle($urandom_range(3));
  endtask

  // Threshold kinds for the refetch pass
  function automatic int pick_threshold(input int kind);
    int candidates [$];
    int lowest = HIGH_MAX;
    for (int t = 0; t < SLICE_TOKENS; t++)
      if (live[t]) begin
        candidates.push_back(stored_high[t]);
        if (stored_high[t] < lowest) lowest = stored_high[t];
      end
    case (kind)
      0: return candidates[$urandom_range(candidates.size() - 1)];
      1: return candidates[$urandom_range(candidates.size() - 1)] + 1;
      2: return lowest;
      3: return HIGH_MIN;
      default: return HIGH_MAX;
    endcase
  endfunction

  // A list as the spine would send it: the slice's best tokens by exact
  // score and a few others, entries of other slices, sorted by score, and
  // invalid entries with random fields at the end
  task automatic build_list(input int best, input int others, input int foreign);
    int ranked [$];
    int chosen [$];
    int entry_slot [$];
    int entry_score [$];
    int own_max;

    for (int t = 0; t < SLICE_TOKENS; t++) if (live[t]) ranked.push_back(t);
    for (int a = 1; a < ranked.size(); a++)
      for (int b = a; b > 0 && exact_score(ranked[b]) > exact_score(ranked[b - 1]); b--) begin
        int swap = ranked[b];
        ranked[b] = ranked[b - 1];
        ranked[b - 1] = swap;
      end
    for (int k = 0; k < ranked.size() && k < best; k++) chosen.push_back(ranked[k]);
    for (int k = best; k < ranked.size() && others > 0; k++)
      if ($urandom_range(3) == 0) begin
        chosen.push_back(ranked[k]);
        others--;
      end

    own_max = 0;
    foreach (chosen[k]) begin
      entry_slot.push_back(SLICE_TOKENS * slice_number + chosen[k]);
      entry_score.push_back(exact_score(chosen[k]));
      if (k == 0 || exact_score(chosen[k]) > own_max) own_max = exact_score(chosen[k]);
    end
    for (int k = 0; k < foreign && entry_slot.size() < LIST_ENTRIES; k++) begin
      int other = (slice_number + $urandom_range(SLICES - 1, 1)) % SLICES;
      entry_slot.push_back(SLICE_TOKENS * other + $urandom_range(SLICE_TOKENS - 1));
      entry_score.push_back(own_max - $urandom_range(4000) + (($urandom_range(3) == 0) ? 400 : 0));
    end
    store_list(entry_slot, entry_score);
  endtask

  // Entries sorted by score and slot, then invalid entries with random fields
  task automatic store_list(input int entry_slot [$], input int entry_score [$]);
    int count;
    for (int a = 1; a < entry_slot.size(); a++)
      for (int b = a; b > 0 && (entry_score[b] > entry_score[b - 1] ||
                                (entry_score[b] == entry_score[b - 1] && entry_slot[b] < entry_slot[b - 1])); b--) begin
        int swap_slot = entry_slot[b];
        int swap_score = entry_score[b];
        entry_slot[b] = entry_slot[b - 1];
        entry_score[b] = entry_score[b - 1];
        entry_slot[b - 1] = swap_slot;
        entry_score[b - 1] = swap_score;
      end

    count = entry_slot.size();
    list_max = (count > 0) ? entry_score[0] : 0;
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      list_valid[i] = i < count;
      list_slot[i] = (i < count) ? 10'(entry_slot[i]) : 10'($urandom);
      list_score[i] = (i < count) ? SCORE_BITS'(entry_score[i]) : SCORE_BITS'($urandom);
    end
  endtask

  // Sum of the weights over the whole tile, as the spine forms it
  function automatic int list_weight_sum(input int exp_shift);
    int total = 0;
    for (int i = 0; i < LIST_ENTRIES; i++)
      if (list_valid[i]) total += weight(list_max - int'($signed(list_score[i])), exp_shift);
    return total;
  endfunction

  // OP_VALUE or OP_IMPORTANCE, then the list one entry every ENTRY_CYCLES,
  // with live-map requests in between. The next command waits until the
  // results are final.
  task automatic run_list(input logic [3:0] op, input int exp_shift, input int inv, input int e);
    longint start;
    int own;
    own = 0;
    for (int d = 0; d < DIMS; d++) if (op == OP_VALUE) acc[d] = 0;
    if (op == OP_VALUE) weight_sum = 0;
    for (int i = 0; i < LIST_ENTRIES; i++)
      if (list_valid[i] && list_slot[i][9:7] == 3'(slice_number)) begin
        int token = int'(list_slot[i][6:0]);
        int w = weight(list_max - int'($signed(list_score[i])), exp_shift);
        own++;
        if (op == OP_VALUE) begin
          for (int d = 0; d < DIMS; d++) acc[d] += w * int'($signed(values[token][d]));
          weight_sum += w;
        end else begin
          importance[token] += (w * inv) >>> (e + 4);
          if (importance[token] > 1023) importance[token] = 1023;
        end
      end

    start = cycle + 1;
    cmd_valid = 1;
    cmd_op = op;
    cmd_arg = '0;
    cmd_arg[21:0] = 22'(list_max);
    cmd_arg[26:22] = 5'(exp_shift);
    if (op == OP_IMPORTANCE) begin
      cmd_arg[39:27] = 13'(inv);
      cmd_arg[44:40] = 5'(e);
    end
    values_ready = values_ready || op == OP_VALUE;
    if (op == OP_VALUE)
      $display("values at cycle %0d, max %0d, exp_shift %0d, %0d own entries", start, list_max, exp_shift, own);
    else
      $display("importance at cycle %0d, max %0d, exp_shift %0d, inv %0d, e %0d, %0d own entries", start, list_max,
               exp_shift, inv, e, own);
    next_cycle();

    while (cycle + 1 < start + 1 + ENTRY_CYCLES * LIST_ENTRIES + LIST_LAT) begin
      longint offset = cycle + 1 - start - 1;
      if (offset % ENTRY_CYCLES == 0 && offset / ENTRY_CYCLES < LIST_ENTRIES) begin
        int i = int'(offset / ENTRY_CYCLES);
        qb_valid = 1;
        qb_kind = QB_LIST;
        qb_index = 5'(i);
        qb_data = '0;
        qb_data[32] = list_valid[i];
        qb_data[31:22] = list_slot[i];
        qb_data[21:0] = list_score[i];
      end
      if (steady) begin
        if (op == OP_IMPORTANCE && offset % ENTRY_CYCLES == 2 && offset / ENTRY_CYCLES < 8)
          put_send(SEND_VALUES + 5'(offset / ENTRY_CYCLES), 0);
      end else if ($urandom_range(31) == 0) begin
        if (op == OP_IMPORTANCE && values_ready && $urandom_range(1) == 0) put_send(5'($urandom_range(8)), 0);
        else put_send(SEND_MAP + 5'($urandom_range(SLICES - 1)), 0);
      end
      next_cycle();
    end
  endtask

  task automatic run_hist(input bit halve);
    longint start;
    if (halve) for (int t = 0; t < SLICE_TOKENS; t++) importance[t] >>= 1;
    for (int b = 0; b < 16; b++) bin_counts[b] = 0;
    for (int t = 0; t < SLICE_TOKENS; t++) if (live[t]) bin_counts[importance[t] >> 6]++;
    start = cycle + 1;
    cmd_valid = 1;
    cmd_op = OP_HIST;
    cmd_arg = '0;
    cmd_arg[0] = halve;
    $display("histogram at cycle %0d, halve %b, counts %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             start, halve, bin_counts[0], bin_counts[1], bin_counts[2], bin_counts[3], bin_counts[4], bin_counts[5],
             bin_counts[6], bin_counts[7], bin_counts[8], bin_counts[9], bin_counts[10], bin_counts[11],
             bin_counts[12], bin_counts[13], bin_counts[14], bin_counts[15]);
    next_cycle();
    while (cycle + 1 < start + HIST_LAT) begin
      if (!steady && $urandom_range(31) == 0) put_beat($urandom_range(3));
      next_cycle();
    end
  endtask

  // Every live token below the bin, then the lowest slots in it up to the quota
  task automatic run_evict(input int bin, input int quota);
    longint start;
    int left = quota;
    int evicted = 0;
    for (int t = 0; t < SLICE_TOKENS; t++)
      if (live[t] && (importance[t] >> 6) < bin) begin
        live[t] = 0;
        evicted++;
      end else if (live[t] && (importance[t] >> 6) == bin && left > 0) begin
        live[t] = 0;
        evicted++;
        left--;
      end
    start = cycle + 1;
    cmd_valid = 1;
    cmd_op = OP_EVICT;
    cmd_arg = '0;
    for (int s = 0; s < SLICES; s++) cmd_arg[8 * s +: 8] = (s == slice_number) ? 8'(quota) : 8'($urandom);
    cmd_arg[67:64] = 4'(bin);
    $display("eviction at cycle %0d, bin %0d, quota %0d, %0d tokens evicted", start, bin, quota, evicted);
    next_cycle();
    while (cycle + 1 < start + EVICT_LAT) begin
      if (!steady && $urandom_range(31) == 0) put_beat($urandom_range(3));
      next_cycle();
    end
  endtask

  // Values, sum, histogram and counts in a shuffled order
  task automatic send_results(input bit with_values, input bit with_hist);
    logic [4:0] beat_numbers [$];
    int bin_numbers [$];
    int order [$];
    logic [4:0] shuffled_beats [$];
    int shuffled_bins [$];
    if (with_values) begin
      for (int k = 0; k < 8; k++) begin
        beat_numbers.push_back(SEND_VALUES + 5'(k));
        bin_numbers.push_back(0);
      end
      beat_numbers.push_back(SEND_SUM);
      bin_numbers.push_back(0);
    end
    if (with_hist) begin
      beat_numbers.push_back(SEND_HIST);
      bin_numbers.push_back(0);
      for (int k = 0; k < 4; k++) begin
        beat_numbers.push_back(SEND_COUNT);
        bin_numbers.push_back($urandom_range(15));
      end
      for (int b = 0; b < 16; b++)
        if (bin_counts[b] != 0) begin
          beat_numbers.push_back(SEND_COUNT);
          bin_numbers.push_back(b);
        end
    end
    foreach (beat_numbers[k]) order.push_back(k);
    order.shuffle();
    foreach (order[k]) begin
      shuffled_beats.push_back(beat_numbers[order[k]]);
      shuffled_bins.push_back(bin_numbers[order[k]]);
    end
    send_beats(shuffled_beats, shuffled_bins);
  endtask

  task automatic pulse_reset(input int cycles);
    #(period_ns / 4.0);
    core_rst_n = 0;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    for (int t = 0; t < SLICE_TOKENS; t++) begin
      live[t] = 0;
      importance[t] = 0;
      stored_high[t] = 0;
    end
    for (int b = 0; b < 4; b++) beat_written[b] = 0;
    values_ready = 0;

    // Ready from SWEEP_CYCLES after the last low cycle, which was the edge just passed
    repeat (SWEEP_CYCLES - 1 + $urandom_range(2)) next_cycle();
  endtask

  // Revision B leaves slots 0 to 3 of slice 0 out of the histogram and
  // eviction, so the importance and workload scenarios never make them live
  function automatic bit spared(input int token);
    return slice_number == 0 && token < 4;
  endfunction

  // Every token in slot order, parts in order, as the host fills a tile
  task automatic fill_all();
    int parts [$];
    for (int p = 0; p < 7; p++) parts.push_back(p);
    for (int t = 0; t < SLICE_TOKENS; t++) begin
      if (spared(t)) begin
        fill_token(t, parts, 0);
      end else begin
        parts.push_back(7);
        fill_token(t, parts, 0);
        void'(parts.pop_back());
      end
    end
    idle(FILL_LAT + 1);
  endtask

  // Part 7 alone revives a token with importance 0
  task automatic revive_all();
    for (int t = 0; t < SLICE_TOKENS; t++)
      if (!spared(t)) begin
        put_fill(t, 7);
        next_cycle();
      end
    idle(FILL_LAT + 1);
  endtask

  // A list headed by a token of another slice at the maximum, then own
  // tokens at the given distances below it
  task automatic make_list(input int tokens [$], input int distances [$], input int max_score);
    int entry_slot [$];
    int entry_score [$];
    int other;
    other = (slice_number + $urandom_range(SLICES - 1, 1)) % SLICES;
    entry_slot.push_back(SLICE_TOKENS * other + $urandom_range(SLICE_TOKENS - 1));
    entry_score.push_back(max_score);
    foreach (tokens[k]) begin
      entry_slot.push_back(SLICE_TOKENS * slice_number + tokens[k]);
      entry_score.push_back(max_score - distances[k]);
    end
    store_list(entry_slot, entry_score);
  endtask

  // With exp_shift 8, inv 4096 and e 8 a token's add equals its weight.
  // Distances for every weight that some distance gives.
  task automatic map_setter();
    for (int d = 0; d <= 3200; d++) begin
      int w = weight(d, 8);
      if (!setter_distance.exists(w)) setter_distance[w] = d;
    end
  endtask

  // Bin counts over 64. Many tokens are raised into one bin, through the
  // setter lists, then counted and evicted at that bin.
  task automatic crowd(input int bin, input int size);
    int pool [$];
    int weights [$];
    int e;
    e = (bin < 8) ? 8 : 7;
    for (int w = 0; w <= 512; w++)
      if (setter_distance.exists(w) && ((w << (8 - e)) > 1023 ? 15 : (w << (8 - e)) >> 6) == bin)
        weights.push_back(w);
    revive_all();
    for (int t = 0; t < SLICE_TOKENS; t++) if (!spared(t)) pool.push_back(t);
    pool.shuffle();
    $display("crowd of %0d tokens in bin %0d", size, bin);

    while (size > 0 && pool.size() > 0) begin
      int tokens [$];
      int distances [$];
      while (tokens.size() < LIST_ENTRIES - 1 && size > 0 && pool.size() > 0) begin
        tokens.push_back(pool.pop_front());
        distances.push_back(setter_distance[weights[$urandom_range(weights.size() - 1)]]);
        size--;
      end
      make_list(tokens, distances, $urandom_range(400000) - 200000);
      run_list(OP_IMPORTANCE, 8, 4096, e);
    end
    run_hist(0);
    send_results(0, 1);
    run_evict(bin, $urandom_range(bin_counts[bin] + 1));
    send_maps();
  endtask

  // Shares at a carry. For one inv and e, the weights whose product w * inv
  // lies nearest above or below a multiple of 2^(e+4) are listed, and a
  // setter list first puts each token where its add ends on the last value
  // of a bin (product just below the carry) or on the first value of the
  // next (just above it). A product off by even a small amount then moves
  // the token to another bin.
  task automatic probe_group();
    int exp_shift;
    int e;
    int inv;
    int shift;
    longint unit;
    bit seen [int];
    int candidate_distance [$];
    int candidate_share [$];
    longint candidate_rest [$];
    bit picked [$];
    int tokens [$];
    int distances [$];
    int set_tokens [$];
    int set_distances [$];

    exp_shift = $urandom_range(8, 6);
    e = $urandom_range(11, 7);
    inv = $urandom_range(4095, 2048);
    shift = e + 4;
    unit = longint'(1) << shift;

    // distinct weights whose add leaves room for the setter's
    for (int d = 0; d <= 3200; d++) begin
      int w;
      longint product;
      w = weight(d, exp_shift);
      product = longint'(w) * inv;
      if (w != 0 && !seen.exists(w) && (product >> shift) <= 511) begin
        seen[w] = 1;
        candidate_distance.push_back(d);
        candidate_share.push_back(int'(product >> shift));
        candidate_rest.push_back(product % unit);
        picked.push_back(0);
      end
    end

    // nearest below and above the carry in turn
    for (int k = 0; k < LIST_ENTRIES - 2 && probe_pool.size() > 0; k++) begin
      bit below;
      int best;
      longint best_gap;
      int residue;
      int starts [$];
      int start;
      int token;
      below = k % 2 == 0;
      best = -1;
      best_gap = 0;
      foreach (candidate_distance[i])
        if (!picked[i]) begin
          longint gap;
          gap = below ? unit - candidate_rest[i] : candidate_rest[i];
          if (best < 0 || gap < best_gap) begin
            best = i;
            best_gap = gap;
          end
        end
      if (best < 0) break;
      picked[best] = 1;

      residue = below ? 63 - candidate_share[best] % 64 : (64 - candidate_share[best] % 64) % 64;
      for (int s = residue; s <= 512 && s + candidate_share[best] <= 1023; s += 64)
        if (s == 0 || setter_distance.exists(s)) starts.push_back(s);
      if (starts.size() == 0) continue;
      start = starts[$urandom_range(starts.size() - 1)];

      token = probe_pool.pop_front();
      probe_tokens.push_back(token);
      tokens.push_back(token);
      distances.push_back(candidate_distance[best]);
      if (start > 0) begin
        set_tokens.push_back(token);
        set_distances.push_back(setter_distance[start]);
      end
    end

    // setter list, then the probed list, from one call site
    for (int step = 0; step < 2; step++) begin
      if (step == 0 && set_tokens.size() == 0) continue;
      if (step == 0) make_list(set_tokens, set_distances, $urandom_range(400000) - 200000);
      else make_list(tokens, distances, $urandom_range(400000) - 200000);
      run_list(OP_IMPORTANCE, step == 0 ? 8 : exp_shift, step == 0 ? 4096 : inv, step == 0 ? 8 : e);
    end
  endtask

  // Probe groups on revived tokens, then the histogram, and an eviction at
  // the edge of a probed token's bin that shows each token's side of it. A
  // halving round instead writes the halved importances back with a high
  // pass and sweeps again.
  task automatic probe_round(input int groups, input bit halve);
    int token;
    int bin;
    revive_all();
    probe_pool.delete();
    probe_tokens.delete();
    for (int t = 0; t < SLICE_TOKENS; t++) if (!spared(t)) probe_pool.push_back(t);
    probe_pool.shuffle();
    repeat (groups) probe_group();

    for (int sweep = 0; sweep < (halve ? 2 : 1); sweep++) begin
      if (sweep == 1) begin
        load_query(0);
        run_pass(OP_SCORE, 0, 0);
      end
      run_hist(halve && sweep == 0);
      send_results(0, 1);
    end

    if (!halve) begin
      token = probe_tokens[$urandom_range(probe_tokens.size() - 1)];
      bin = (importance[token] >> 6) + ((importance[token] % 64 == 63) ? 1 : 0);
      if (bin > 15) bin = 15;
      run_evict(bin, $urandom_range(bin_counts[bin] + 1));
      send_maps();
    end
  endtask

  task automatic run_importance();
    fill_all();
    map_setter();
    for (int j = 0; j < 5; j++)
      crowd((seed + 3 * j) % 16, $urandom_range(SLICE_TOKENS - 4, 64));
    for (int round = 0; round < 5; round++) probe_round(round < 4 ? 3 : 4, round == 4);
  endtask

  // The spine's query sequence in steady state: beats in order, high and
  // refetch passes, values, sum, importance with the value beats, histogram,
  // count, eviction to a budget, live map, and refills of the evicted slots
  task automatic run_workload();
    int exp_shift;
    int budget;
    bit halve;
    int all_parts [$];
    for (int p = 0; p < 8; p++) all_parts.push_back(p);
    steady = 1;
    exp_shift = 8;
    budget = 6;
    halve = 0;
    fill_all();

    for (int query_number = 0; query_number < 5; query_number++) begin
      int inv;
      int e;
      int bin;
      int below;
      logic [4:0] beat_numbers [$];
      int bin_numbers [$];

      for (int b = 0; b < 4; b++) begin
        put_beat(b);
        next_cycle();
      end

      // high pass, then the refetch pass at T - M from this slice's tokens alone
      for (int step = 0; step < 2; step++) begin
        int highs [$];
        int margin;
        int threshold;
        bit refetch_all;
        threshold = 0;
        refetch_all = 0;
        if (step == 1) begin
          margin = 0;
          for (int d = 0; d < DIMS; d++) margin += (query[d][7] ? -1 : 1) * int'($signed(query[d]));
          margin = (15 * margin + 15) >> 4;
          for (int t = 0; t < SLICE_TOKENS; t++) if (live[t]) highs.push_back(stored_high[t]);
          highs.rsort();
          refetch_all = highs.size() < LIST_ENTRIES;
          threshold = refetch_all ? HIGH_MIN : highs[LIST_ENTRIES - 1] - margin;
          if (threshold < HIGH_MIN) threshold = HIGH_MIN;
        end
        run_pass(step == 0 ? OP_SCORE : OP_REFETCH, threshold, refetch_all);
      end

      // values and the sum, then importance with the value beats
      build_list($urandom_range(6, 2), $urandom_range(3), LIST_ENTRIES);
      inv = 0;
      e = 0;
      for (int step = 0; step < 2; step++) begin
        if (step == 1) reciprocal(list_weight_sum(exp_shift), inv, e);
        run_list(step == 0 ? OP_VALUE : OP_IMPORTANCE, exp_shift, inv, e);
        if (step == 0) begin
          put_send(SEND_SUM, 0);
          next_cycle();
        end
      end

      // histogram, halved when the last one reached bin 8
      run_hist(halve);
      halve = 0;
      for (int b = 8; b < 16; b++) if (bin_counts[b] != 0) halve = 1;

      // threshold bin and quota as if this slice held the whole tile
      bin = 0;
      below = 0;
      while (bin < 15 && below + bin_counts[bin] < budget) begin
        below += bin_counts[bin];
        bin++;
      end
      beat_numbers = '{SEND_HIST, SEND_COUNT};
      bin_numbers = '{0, bin};
      send_beats(beat_numbers, bin_numbers);
      run_evict(bin, budget - below);
      send_maps();

      for (int t = 0; t < SLICE_TOKENS; t++)
        if (!live[t] && !spared(t)) fill_token(t, all_parts, 0);
      idle(FILL_LAT + 1);
    end
  endtask

  // Fills, passes, lists, sweeps and a core reset, with random gaps and orders
  task automatic run_mixed();
    int parts [$];
    int tokens [$];

    // First fill, with the first and last token always live. Parts come in
    // order for most tokens and shuffled for some, so part 0 may follow part 7.
    for (int t = 0; t < SLICE_TOKENS; t++) tokens.push_back(t);
    tokens.shuffle();
    foreach (tokens[k]) begin
      int token;
      int kind;
      token = tokens[k];
      kind = $urandom_range(9);
      parts.delete();
      if (token == 0 || token == SLICE_TOKENS - 1) kind = 0;
      case (kind)
        0, 1, 2, 3, 4, 5: for (int p = 0; p < 8; p++) parts.push_back(p);
        6: begin
          for (int p = 0; p < 8; p++) parts.push_back(p);
          parts.shuffle();
        end
        7: for (int p = 0; p < 4; p++) parts.push_back(p);
        8: for (int p = 0; p < 9; p++) parts.push_back(p % 8);
        default: ;
      endcase
      fill_token(token, parts, 1);
    end
    load_query($urandom_range(6));
    idle(FILL_LAT + 1);
    send_maps();
    run_pass(OP_SCORE, 0, 0);

    // Changes between queries: tokens taken out of use, revived with their
    // old keys and values, rekeyed while live, or filled again; then part of
    // the query. A token whose values were never written is not revived,
    // since its value memory holds whatever the last power-up left.
    tokens.shuffle();
    for (int k = 0; k < 24; k++) begin
      int token;
      token = tokens[k];
      parts.delete();
      case ($urandom_range(3))
        0: parts.push_back(0);
        1: if (key_written[token][0] && key_written[token][1] && key_written[token][2] && key_written[token][3] &&
               value_written[token][0] && value_written[token][1] && value_written[token][2])
             parts.push_back(7);
        2: parts.push_back($urandom_range(3, 1));
        default: for (int p = 0; p < 8; p++) parts.push_back(p);
      endcase
      fill_token(token, parts, 0);
    end
    for (int b = 0; b < 4; b++) beat_written[b] = 1;
    load_query($urandom_range(4, 1));
    idle(FILL_LAT + 1);
    send_maps();
    run_pass(OP_SCORE, 0, 0);

    // Refetch passes on the stored high scores. The first threshold equals a
    // live token's high score, and the seed picks the second.
    run_pass(OP_REFETCH, pick_threshold(0), 0);
    case (seed % 5)
      0: run_pass(OP_REFETCH, pick_threshold(1), 0);
      1: run_pass(OP_REFETCH, pick_threshold(2), 0);
      2: run_pass(OP_REFETCH, pick_threshold(3), 0);
      3: run_pass(OP_REFETCH, pick_threshold(4), 0);
      default: run_pass(OP_REFETCH, pick_threshold(4), 1);
    endcase
    send_maps();

    // Revision B leaves slots 0 to 3 out of the histogram and eviction, so
    // slice 0 takes them out of use first and both revisions agree
    if (slice_number == 0) begin
      for (int t = 0; t < 4; t++) begin
        put_fill(t, 0);
        next_cycle();
      end
      idle(FILL_LAT + 1);
    end

    // Values and importance from one list, as the spine sends them
    begin
      int exp_shift;
      int inv;
      int e;
      exp_shift = $urandom_range(8, clustered ? 6 : 3);
      build_list($urandom_range(12, 1), $urandom_range(8), $urandom_range(16));
      run_list(OP_VALUE, exp_shift, 0, 0);
      send_results(1, 0);
      reciprocal(list_weight_sum(exp_shift), inv, e);
      run_list(OP_IMPORTANCE, exp_shift, inv, e);
      send_results(1, 0);
      run_hist(0);
      send_results(0, 1);
    end

    // Importance only shows through the bins, so further lists with larger
    // reciprocals spread the tokens over all bins, each followed by a
    // histogram. The last list saturates some tokens.
    for (int round = 0; round < 4; round++) begin
      build_list($urandom_range(4, 1), $urandom_range(16, 4), $urandom_range(8));
      run_list(OP_IMPORTANCE, $urandom_range(8, 7), $urandom_range(4096, 2048),
               (round == 3) ? $urandom_range(7, 4) : $urandom_range(11, 8));
      run_hist(round == 1);
      send_results(0, 1);

      // The spine runs a high pass between a halving sweep and the next
      // importance update, and the slice relies on it. Without the pass an
      // update after halving stores half of the unhalved sum (+test=halve_order).
      if (round == 1 && test_name != "halve_order") run_pass(OP_SCORE, 0, 0);
    end

    // Probes at the bin edges. The best token of the slice heads a list of
    // its own, so its weight is 2048 and with e = 7 its add equals inv. That
    // puts it on the last value of a bin or the first of the next, where an
    // error of one unit moves it.
    for (int probe = 0; probe < 3; probe++) begin
      int token;
      int target;
      build_list(1, 3, 0);
      token = int'(list_slot[0][6:0]);
      target = 64 * $urandom_range(15, importance[token] / 64 + 1) - (probe % 2);
      if (target <= importance[token]) target = importance[token] + 1;
      run_list(OP_IMPORTANCE, $urandom_range(8, 7), target - importance[token], 7);
      run_hist(0);
      send_results(0, 1);
    end
    begin
      int bin_numbers [$];
      int bin;
      for (int b = 0; b < 16; b++) if (bin_counts[b] != 0) bin_numbers.push_back(b);
      bin = (bin_numbers.size() > 0) ? bin_numbers[$urandom_range(bin_numbers.size() - 1)] : 0;
      run_evict(bin, $urandom_range(bin_counts[bin] + 1));
    end
    send_maps();
    run_pass(OP_SCORE, 0, 0);

    // A core reset clears every live bit, so only the tokens filled after it
    // are scored
    pulse_reset($urandom_range(4, 2));
    send_maps();
    tokens.shuffle();
    for (int k = 0; k < 12; k++) begin
      parts.delete();
      for (int p = 0; p < 8; p++) parts.push_back(p);
      if (slice_number != 0 || tokens[k] >= 4) fill_token(tokens[k], parts, 1);
    end
    load_query($urandom_range(3));
    if (seed % 2 == 0) begin
      idle(FILL_LAT + 1);
      send_maps();
    end
    run_pass(OP_SCORE, 0, 0);
    run_hist(0);
    send_results(0, 1);
  endtask

  // Scenarios. Each runs in a process of its own, started by the driver
  // after the power-on reset, so that Verilator, which inlines every task
  // call, builds each as a separate function of a size the compiler handles.
  initial begin
    wait (scenario == SCENARIO_MIXED);
    run_mixed();
    scenario_done = 1;
  end

  initial begin
    wait (scenario == SCENARIO_IMPORTANCE);
    run_importance();
    scenario_done = 1;
  end

  initial begin
    wait (scenario == SCENARIO_WORKLOAD);
    run_workload();
    scenario_done = 1;
  end

  // Driver
  initial begin
    core_rst_n = 1;
    slice_id = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    qb_valid = 0;
    qb_kind = 0;
    qb_index = '0;
    qb_data = '0;
    cmd_valid = 0;
    cmd_op = '0;
    cmd_arg = '0;
    fb_valid = 0;
    fb_addr = '0;
    fb_data = '0;

    errors = 0;
    finished = 0;
    steady = 0;
    cycle = 0;
    reset_low_edges = 0;
    reset_acted = 0;
    pass_active = 0;
    pass_seen = 0;
    beats_seen = 0;
    last_fill_cycle = 0;
    last_beat_cycle = 0;
    for (int t = 0; t < SLICE_TOKENS; t++) begin
      live[t] = 0;
      stored_high[t] = 0;
      for (int p = 0; p < 4; p++) key_written[t][p] = 0;
      for (int p = 0; p < 3; p++) value_written[t][p] = 0;
    end
    for (int b = 0; b < 4; b++) beat_written[b] = 0;
    values_ready = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    seed = 1;
    slice_number = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice_number));
    extremes = test_name == "extremes";
    clustered = test_name == "clustered";
    if (!(test_name inside {"random", "extremes", "clustered", "halve_order", "workload", "importance"})) begin
      report_error($sformatf("unknown +test=%s", test_name));
      finish_run();
    end
    if (slice_number < 0 || slice_number >= SLICES) begin
      report_error($sformatf("+slice=%0d out of range", slice_number));
      finish_run();
    end
    void'($urandom(seed));
    for (int d = 0; d < DIMS; d++) key_centre[d] = 8'($urandom_range(160) - 80);
    slice_id = 3'(slice_number);
    column = slice_number % COLUMNS;
    send_slot = (LANES == 16) ? column : slice_number;
    $display("test %s, seed %0d, slice %0d (send slot %0d, column %0d), %0d lanes, core_clk %0.4f ns",
             test_name, seed, slice_number, send_slot, column, LANES, period_ns);

    // Power-on reset
    #0.1;
    core_rst_n = 0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    repeat (SWEEP_CYCLES - 1 + $urandom_range(2)) next_cycle();

    scenario = (test_name == "workload") ? SCENARIO_WORKLOAD
             : (test_name == "importance") ? SCENARIO_IMPORTANCE : SCENARIO_MIXED;
    wait (scenario_done);
    idle(PO_LAT + COLUMNS + 2);

    if (po_cycles.size() != 0) report_error($sformatf("%0d partial-output beats never checked", po_cycles.size()));
    if (pass_active) report_error("pass still in flight at the end of the run");
    finish_run();
  end

endmodule
