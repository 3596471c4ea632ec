// Self-checking top-level testbench of mismi_sae, replaying tests/cases/NAME.hex
`timescale 1ns/1ps

module mismi_sae_tb;

  // Case file
  localparam int CASE_WORDS = 1 << 17;
  localparam logic [7:0] OP_FILL = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_QUERY = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_RING_RESET = 8'h07;
  localparam logic [7:0] OP_STATUS = 8'h08;
  localparam logic [7:0] OP_HOLD = 8'h09;
  localparam logic [7:0] OP_RESET_OFFERED = 8'h0a;
  localparam logic [7:0] OP_RESET_PULSE = 8'h0b;
  localparam logic [7:0] OP_END = 8'hff;

  // Interface timing
  localparam int SWEEP_CYCLES = 72;
  localparam int READY_LIMIT = 80;
  localparam int MESSAGE_BEATS = 16;
  localparam int QUERY_BEATS = 4;
  localparam logic [15:0] SETTINGS_DEFAULT = 16'h000d;
  localparam int TRANSFER_RING_CYCLES = 8;

  // Bench limits
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 3.7;
  localparam real CORE_FIRST_RING_OFFSET = 4.5;
  localparam int STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 256;
  localparam int ERROR_LIMIT = 20;

  // Core reset pulse within a cycle, in core_clk periods from the edge before it
  localparam real PULSE_START = 0.6;
  localparam real PULSE_LENGTH = 0.31;

  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic q_valid;
  logic q_first;
  logic [127:0] q_data;
  logic q_ready;
  logic o_valid;
  logic [127:0] o_data;
  logic o_last;
  logic o_ready;
  logic f_valid;
  logic [12:0] f_addr;
  logic [127:0] f_data;
  logic f_ready;
  logic cfg_in;
  logic cfg_shift;
  logic cfg_update;
  logic cfg_out;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  mismi_sae dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .q_valid(q_valid),
    .q_first(q_first),
    .q_data(q_data),
    .q_ready(q_ready),
    .o_valid(o_valid),
    .o_data(o_data),
    .o_last(o_last),
    .o_ready(o_ready),
    .f_valid(f_valid),
    .f_addr(f_addr),
    .f_data(f_data),
    .f_ready(f_ready),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  string case_folder;
  string case_path;
  int stall_percent;
  int stall_burst;
  real period_ns;
  string power_up;

  logic [159:0] case_words [CASE_WORDS];
  int case_length;
  int line;

  // Queued expectations, as line numbers of EXPECT words
  int expect_lines [CASE_WORDS];
  int expect_count;
  int expect_head;
  int flush_line;

  // Bench state shared by the driver and the monitors
  int errors;
  bit finished;
  bit driver_blocked;
  int stall_cycles;
  longint unsigned core_cycle;
  int ring_high_edges;
  int ring_edges;
  bit output_held;
  logic [15:0] last_settings;
  logic [15:0] last_status;
  bit status_read;

  // Case words are counted from 1, without comment lines
  task automatic report_error(input string message);
    if (finished) return;
    errors++;
    $display("ERROR %s (test %s, driver at word %0d, cycle %0d, %0.3f ns)", message, test_name, line + 1,
             core_cycle, $realtime);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  task automatic abort_run(input string message);
    report_error(message);
    finish_run();
    wait (!finished);
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("run ends at %0.1f ns after %0d core cycles", $realtime, core_cycle);
    if (status_read) begin
      $display("FIGURE score_pass_cycles %0d", last_status[10:0]);
      $display("FIGURE lanes %0d", last_status[15:11]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Clocks
  initial begin
    period_ns = 0.9375;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // With +power_up=core_first the first rising edge of ring_clk comes at 9.5 ns,
  // after the core has left its reset
  function automatic bit core_first_power_up();
    string order;
    return $value$plusargs("power_up=%s", order) && order == "core_first";
  endfunction

  initial begin
    ring_clk = 0;
    #(core_first_power_up() ? CORE_FIRST_RING_OFFSET : RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Output back-pressure, per cycle or in bursts of up to stall_burst cycles
  int stall_left;

  always @(negedge core_clk) begin
    if (output_held) begin
      o_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
    end else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
      stall_left = (stall_burst > 1) ? $urandom_range(stall_burst, 1) - 1 : 0;
      o_ready <= 1'b0;
    end else begin
      o_ready <= 1'b1;
    end
  end

  // Core-side monitor
  int reset_edges;
  bit reset_low_since_edge;
  bit reset_window;
  bit last_reset_window;
  int since_release;
  bit reset_acted;
  bit q_ready_seen;
  bit f_ready_seen;
  bit query_beat_seen;
  bit hold_pending;
  logic [127:0] held_data;
  logic held_last;
  int beat;
  int query_beats;
  bit query_done;

  // A pulse that ends between two edges is seen only here
  always @(core_rst_n) if (core_rst_n !== 1'b1) reset_low_since_edge = 1;

  always @(posedge core_clk) begin
    if (!finished) begin
      core_cycle++;

      // In reset if core_rst_n was low since the edge two before, as the synchronizer releases two edges after the rise
      reset_window = reset_low_since_edge;
      reset_low_since_edge = core_rst_n !== 1'b1;

      // No port may complete a handshake at any edge at which the core is in reset
      if (reset_window || last_reset_window) begin
        reset_edges++;
        if (q_ready !== 1'b0 || f_ready !== 1'b0 || o_valid !== 1'b0)
          report_error($sformatf("ready or valid not low at edge %0d of core reset (q_ready %b f_ready %b o_valid %b)",
                                 reset_edges, q_ready, f_ready, o_valid));
      end else begin
        reset_edges = 0;
      end
      last_reset_window = reset_window;

      if (reset_window) begin
        reset_acted = 1;

        // Abandon the message in flight
        while (expect_head < expect_count && expect_lines[expect_head] < flush_line) expect_head++;
        beat = 0;
        hold_pending = 0;
        query_beats = 0;
        query_done = 0;

        // Release is counted from the first edge that samples core_rst_n high
        since_release = (core_rst_n === 1'b1) ? 0 : -1;
        q_ready_seen = 0;
        f_ready_seen = 0;
        query_beat_seen = 0;
      end else if (reset_acted) begin
        if (since_release >= 0) since_release++;

        if ($isunknown({q_ready, f_ready, o_valid, o_last}))
          report_error($sformatf("unknown control output (q_ready %b f_ready %b o_valid %b o_last %b)",
                                 q_ready, f_ready, o_valid, o_last));

        // Reset sweep
        if (since_release >= 0) begin
          if (since_release < SWEEP_CYCLES && (q_ready === 1'b1 || f_ready === 1'b1 || o_valid === 1'b1))
            report_error($sformatf("ready or valid high %0d cycles after core reset release, before the sweep (q_ready %b f_ready %b o_valid %b)",
                                   since_release, q_ready, f_ready, o_valid));
          if (q_ready === 1'b1 && !q_ready_seen)
            $display("q_ready %0d cycles after core reset release, at %0.3f ns", since_release, $realtime);
          if (q_ready === 1'b1) q_ready_seen = 1;
          if (f_ready === 1'b1) f_ready_seen = 1;
          if (q_valid && q_ready === 1'b1 && !f_ready_seen) query_beat_seen = 1;
          if (since_release == READY_LIMIT + 1) begin
            if (!q_ready_seen)
              report_error($sformatf("q_ready did not rise within %0d cycles of core reset release", READY_LIMIT));
            if (!f_ready_seen && !query_beat_seen)
              report_error($sformatf("f_ready did not rise within %0d cycles of core reset release", READY_LIMIT));
            since_release = -1;
          end
        end

        // Query assembly
        if (query_done && (q_ready === 1'b1 || f_ready === 1'b1))
          report_error($sformatf("ready high in the cycle after the fourth query beat was taken (q_ready %b f_ready %b)",
                                 q_ready, f_ready));
        query_done = 0;
        if (query_beats > 0 && f_ready === 1'b1)
          report_error($sformatf("f_ready high while a query is assembled (%0d beats taken)", query_beats));
        if (q_valid && q_ready === 1'b1) begin
          if (q_first) query_beats = 1;
          else if (query_beats > 0) query_beats++;
          if (query_beats == QUERY_BEATS) begin
            query_beats = 0;
            query_done = 1;
          end
        end

        // Output hold under back-pressure
        if (hold_pending) begin
          if (o_valid !== 1'b1)
            report_error("o_valid dropped before the beat was taken");
          else if (o_data !== held_data || o_last !== held_last)
            report_error($sformatf("o_data or o_last changed before the beat was taken (held %h/%b, now %h/%b)",
                                   held_data, held_last, o_data, o_last));
        end
        hold_pending = o_valid === 1'b1 && o_ready !== 1'b1;
        held_data = o_data;
        held_last = o_last;

        // Output beats against the expectations
        if (o_valid === 1'b1 && o_ready === 1'b1) begin
          stall_cycles = 0;
          if (o_last !== (beat == MESSAGE_BEATS - 1))
            report_error($sformatf("o_last %b on beat %0d of a message", o_last, beat));
          if (expect_head >= expect_count) begin
            report_error($sformatf("unexpected output beat %0d: %h last %b", beat, o_data, o_last));
          end else begin
            logic [159:0] word;
            word = case_words[expect_lines[expect_head]];
            if (o_data !== word[127:0] || o_last !== word[136])
              report_error($sformatf("output beat %0d mismatch against EXPECT word %0d: got %h last %b, expected %h last %b",
                                     beat, expect_lines[expect_head] + 1, o_data, o_last, word[127:0], word[136]));
            expect_head++;
          end
          beat = (beat + 1) % MESSAGE_BEATS;
        end

        if ((q_valid && q_ready === 1'b1) || (f_valid && f_ready === 1'b1)) stall_cycles = 0;
      end

      // Progress watchdog
      if (driver_blocked) begin
        stall_cycles++;
        if (stall_cycles > STALL_LIMIT) begin
          report_error($sformatf("no progress for %0d cycles (q_ready %b f_ready %b o_valid %b, %0d expectations left)",
                                 STALL_LIMIT, q_ready, f_ready, o_valid, expect_count - expect_head));
          finish_run();
        end
      end else begin
        stall_cycles = 0;
      end
    end
  end

  // Ring-side monitor
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_rst_n !== 1'b1) begin
      ring_high_edges = 0;
    end else begin
      if (ring_high_edges < 1000) ring_high_edges++;
      if (!finished && $isunknown(cfg_out)) report_error("unknown cfg_out");
    end
  end

  // Driver tasks, all entered and left at a falling edge of core_clk
  task automatic wait_core_handshake(input bit fill);
    driver_blocked = 1;
    do @(posedge core_clk);
    while ((fill ? f_ready : q_ready) !== 1'b1);
    driver_blocked = 0;
    @(negedge core_clk);
  endtask

  task automatic send_fill(input logic [12:0] address, input logic [127:0] data);
    f_valid = 1;
    f_addr = address;
    f_data = data;
    wait_core_handshake(1);
    f_valid = 0;
  endtask

  task automatic send_query(input logic first, input logic [127:0] data);
    q_valid = 1;
    q_first = first;
    q_data = data;
    wait_core_handshake(0);
    q_valid = 0;
    q_first = 0;
  endtask

  // The ring honours cfg_shift and cfg_update from the third edge after its reset
  task automatic wait_ring_ready();
    @(negedge ring_clk);
    while (ring_high_edges < 2) @(negedge ring_clk);
  endtask

  task automatic ring_shift(input logic [15:0] data_in, output logic [15:0] data_out);
    for (int i = 0; i < 16; i++) begin
      cfg_shift = 1;
      cfg_in = data_in[i];
      @(posedge ring_clk);
      data_out[i] = cfg_out;
      @(negedge ring_clk);
    end
    cfg_shift = 0;
    cfg_in = 0;
  endtask

  task automatic ring_update();
    cfg_update = 1;
    @(negedge ring_clk);
    cfg_update = 0;
  endtask

  task automatic ring_settle();
    repeat (TRANSFER_RING_CYCLES) @(negedge ring_clk);
  endtask

  // With no_wait set the next line starts right after the update edge, so a
  // ring reset can land while the transfer is in flight
  task automatic write_settings(input logic [15:0] settings, input logic no_wait);
    logic [15:0] discard;
    wait_ring_ready();
    ring_shift(settings, discard);
    ring_update();
    if (!no_wait) ring_settle();
    @(negedge core_clk);
  endtask

  // The expected status assumes every earlier query has finished, so drain their messages first
  task automatic read_status(input logic [15:0] flags, input logic [15:0] expected);
    logic [15:0] discard;
    logic [15:0] status;
    driver_blocked = 1;
    while (expect_head < expect_count && expect_lines[expect_head] < line) @(negedge core_clk);
    driver_blocked = 0;
    wait_ring_ready();
    ring_shift(last_settings, discard);
    ring_update();
    ring_settle();
    ring_shift(last_settings, discard);
    ring_update();
    ring_shift(last_settings, status);
    ring_settle();
    @(negedge core_clk);

    last_status = status;
    status_read = 1;
    if (flags[0]) begin
      if (status[15:11] !== expected[15:11])
        report_error($sformatf("status lanes %0d, expected %0d", status[15:11], expected[15:11]));
    end else if (status !== expected) begin
      report_error($sformatf("status %h (lanes %0d, score_pass_cycles %0d), expected %h (lanes %0d, score_pass_cycles %0d)",
                             status, status[15:11], status[10:0], expected, expected[15:11], expected[10:0]));
    end
  endtask

  task automatic pulse_core_reset(input int wait_cycles);
    repeat (wait_cycles) @(negedge core_clk);
    #(period_ns / 4.0);
    flush_line = line;
    core_rst_n = 0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  // Earlier messages are drained first, so that only the next one is held
  task automatic hold_output();
    driver_blocked = 1;
    while (expect_head < expect_count && expect_lines[expect_head] < line) @(negedge core_clk);
    driver_blocked = 0;
    output_held = 1;
    @(negedge core_clk);
  endtask

  // Once the block is idle with its message held, the core reset falls just after an
  // edge, and in the same cycle the held beat, a fill and query beat 0 are offered
  task automatic core_reset_offered(input logic [12:0] address, input logic [127:0] data);
    driver_blocked = 1;
    do @(posedge core_clk);
    while (q_ready !== 1'b1 || f_ready !== 1'b1 || o_valid !== 1'b1);
    driver_blocked = 0;

    #(period_ns / 16.0);
    flush_line = line;
    core_rst_n = 0;
    output_held = 0;
    o_ready = 1;
    f_valid = 1;
    f_addr = address;
    f_data = data;
    q_valid = 1;
    q_first = 1;
    q_data = data;

    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    f_valid = 0;
    q_valid = 0;
    q_first = 0;
    core_rst_n = 1;
  endtask

  // The same offer, with a core reset pulse that falls and rises again before the next edge
  task automatic core_reset_pulse(input logic [12:0] address, input logic [127:0] data);
    driver_blocked = 1;
    do @(posedge core_clk);
    while (q_ready !== 1'b1 || f_ready !== 1'b1 || o_valid !== 1'b1);
    driver_blocked = 0;

    #(period_ns / 16.0);
    flush_line = line;
    output_held = 0;
    o_ready = 1;
    f_valid = 1;
    f_addr = address;
    f_data = data;
    q_valid = 1;
    q_first = 1;
    q_data = data;

    #(period_ns * (PULSE_START - 1.0 / 16.0));
    core_rst_n = 0;
    #(period_ns * PULSE_LENGTH);
    core_rst_n = 1;

    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    f_valid = 0;
    q_valid = 0;
    q_first = 0;
  endtask

  task automatic pulse_ring_reset(input int wait_cycles);
    repeat (wait_cycles) @(negedge core_clk);
    #(period_ns / 4.0);
    ring_rst_n = 0;
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge core_clk);
  endtask

  // Driver
  initial begin
    int file;
    logic [159:0] word;
    logic [7:0] op;
    logic [15:0] arg;

    core_rst_n = 1;
    ring_rst_n = 1;
    q_valid = 0;
    q_first = 0;
    q_data = '0;
    f_valid = 0;
    f_addr = '0;
    f_data = '0;
    o_ready = 0;
    stall_left = 0;
    cfg_in = 0;
    cfg_shift = 0;
    cfg_update = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    errors = 0;
    finished = 0;
    driver_blocked = 0;
    stall_cycles = 0;
    core_cycle = 0;
    ring_high_edges = 0;
    ring_edges = 0;
    output_held = 0;
    reset_edges = 0;
    reset_low_since_edge = 0;
    reset_window = 0;
    last_reset_window = 0;
    since_release = -1;
    reset_acted = 0;
    q_ready_seen = 0;
    f_ready_seen = 0;
    query_beat_seen = 0;
    hold_pending = 0;
    held_data = '0;
    held_last = 0;
    beat = 0;
    query_beats = 0;
    query_done = 0;
    expect_count = 0;
    expect_head = 0;
    flush_line = 0;
    line = 0;
    case_length = 0;
    last_settings = SETTINGS_DEFAULT;
    last_status = '0;
    status_read = 0;

    // Plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      abort_run("no +test=NAME given");
    end
    stall_percent = 0;
    stall_burst = 1;
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("burst=%d", stall_burst));
    if (stall_percent < 0 || stall_percent > 95 || stall_burst < 1)
      abort_run($sformatf("+stall=%0d or +burst=%0d out of range", stall_percent, stall_burst));
    power_up = "ring_first";
    void'($value$plusargs("power_up=%s", power_up));
    if (power_up != "ring_first" && power_up != "core_first")
      abort_run({"+power_up=", power_up, " is neither ring_first nor core_first"});

    // Case file
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    case_path = {case_folder, "/", test_name, ".hex"};
    file = $fopen(case_path, "r");
    if (file == 0) abort_run({"cannot open ", case_path});
    $fclose(file);
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh(case_path, case_words);
    case_length = -1;
    for (int i = 0; i < CASE_WORDS && case_length < 0; i++) begin
      if (case_words[i][159:152] == OP_END) case_length = i;
      else if (case_words[i][159:152] == OP_EXPECT) expect_lines[expect_count++] = i;
    end
    if (case_length < 0) abort_run({"no END word in ", case_path});
    $display("test %s: %0d transactions, %0d expected beats, stall %0d%% in bursts of up to %0d, core_clk %0.4f ns, %s power-up",
             test_name, case_length, expect_count, stall_percent, stall_burst, period_ns, power_up);

    // Power-on reset of both domains. The resets start high for a moment so that a random
    // start still sees the falling edge that asserts the synchronizers.
    #0.1;
    core_rst_n = 0;
    ring_rst_n = 0;
    if (power_up == "core_first") begin
      // The ring's registers keep their power-up state until the first ring_clk edge,
      // and the core is already out of reset by then
      repeat (3) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1;
      if (ring_edges != 0) abort_run("core reset released after the first ring_clk edge");
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
    end else begin
      repeat (2) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1;
      repeat (4) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1;
    end

    // Transactions in file order
    for (line = 0; line < case_length; line++) begin
      word = case_words[line];
      op = word[159:152];
      arg = word[151:136];
      case (op)
        OP_FILL: send_fill(arg[12:0], word[127:0]);
        OP_CONFIG: begin
          last_settings = word[15:0];
          write_settings(word[15:0], arg[0]);
        end
        OP_QUERY: send_query(arg[0], word[127:0]);
        OP_EXPECT: ;
        OP_IDLE: repeat (int'(arg)) @(negedge core_clk);
        OP_CORE_RESET: pulse_core_reset(int'(arg));
        OP_RING_RESET: pulse_ring_reset(int'(arg));
        OP_STATUS: read_status(arg, word[15:0]);
        OP_HOLD: hold_output();
        OP_RESET_OFFERED: core_reset_offered(arg[12:0], word[127:0]);
        OP_RESET_PULSE: core_reset_pulse(arg[12:0], word[127:0]);
        default: abort_run($sformatf("unknown op %h", op));
      endcase
    end

    // Drain, then watch for stray beats
    driver_blocked = 1;
    while (expect_head < expect_count) @(negedge core_clk);
    driver_blocked = 0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    if (beat != 0) report_error($sformatf("output stopped after beat %0d of a message", beat));
    finish_run();
  end

endmodule
