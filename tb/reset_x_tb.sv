// Four-state reset check of the RTL: ports, settings and control outputs across the resets
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.46875;
  localparam real RING_HALF = 5.0;
  localparam real RING_OFFSET = 2.3;
  localparam real CORE_FIRST_RING_OFFSET = 4.5;
  localparam int RESET_CYCLES = 40;
  localparam int SWEEP_LIMIT = 80;
  localparam int IDLE_CYCLES = 500;
  localparam int MESSAGE_BEATS = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int REPORT_LIMIT = 10;
  localparam logic [4:0] EXP_SHIFT_DEFAULT = 5'd13;
  localparam logic [10:0] BUDGET_DEFAULT = 11'd0;

  // Core reset pulse within a cycle, in core_clk periods from the edge before it
  localparam real PULSE_START = 0.6;
  localparam real PULSE_LENGTH = 0.31;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic q_valid = 1'b0;
  logic q_first = 1'b0;
  logic [127:0] q_data = '0;
  logic o_ready = 1'b0;
  logic f_valid = 1'b0;
  logic [12:0] f_addr = '0;
  logic [127:0] f_data = '0;
  logic cfg_in = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;

  wire q_ready;
  wire o_valid;
  wire [127:0] o_data;
  wire o_last;
  wire f_ready;
  wire cfg_out;
  wire [16:0] scan_out;

  mismi_sae dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .q_valid(q_valid), .q_first(q_first), .q_data(q_data), .q_ready(q_ready),
    .o_valid(o_valid), .o_data(o_data), .o_last(o_last), .o_ready(o_ready),
    .f_valid(f_valid), .f_addr(f_addr), .f_data(f_data), .f_ready(f_ready),
    .cfg_in(cfg_in), .cfg_shift(cfg_shift), .cfg_update(cfg_update), .cfg_out(cfg_out),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  // With +power_up=core_first both resets are asserted at power-up and the core
  // leaves its reset before the first rising edge of ring_clk, at 9.5 ns
  function automatic bit core_first_power_up();
    string order;
    return $value$plusargs("power_up=%s", order) && order == "core_first";
  endfunction

  int ring_edges = 0;

  initial begin
    #(core_first_power_up() ? CORE_FIRST_RING_OFFSET : RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  always @(posedge ring_clk) ring_edges++;

  // Output monitor
  // $isunknown misreads concatenations in this simulator, so every bit is
  // compared on its own.
  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if (unknown(q_ready) || unknown(f_ready) || unknown(o_valid) || unknown(o_last) ||
          (ring_checking && unknown(cfg_out))) begin
        if (unknown_cycles < REPORT_LIMIT)
          $display("cycle %0d: q_ready %b f_ready %b o_valid %b o_last %b cfg_out %b", core_cycle, q_ready,
                   f_ready, o_valid, o_last, cfg_out);
        unknown_cycles++;
      end
    end
  end

  // Ports during the core reset. The synchronizer releases two edges after
  // core_rst_n rises, so an edge is in reset if core_rst_n was low at any time
  // since the edge two before, which also catches a pulse between two edges.
  int reset_edges = 0;
  int last_reset_edges = 0;
  int reset_port_errors = 0;
  bit low_since_edge = 1'b0;
  bit last_low_window = 1'b0;

  always @(core_rst_n) if (core_rst_n !== 1'b1) low_since_edge = 1'b1;

  always @(posedge core_clk) begin
    if (low_since_edge || last_low_window) begin
      reset_edges++;
      if (q_ready !== 1'b0 || f_ready !== 1'b0 || o_valid !== 1'b0) begin
        if (reset_port_errors < REPORT_LIMIT)
          $display("reset edge %0d (cycle %0d): q_ready %b f_ready %b o_valid %b", reset_edges, core_cycle,
                   q_ready, f_ready, o_valid);
        reset_port_errors++;
      end
    end else if (reset_edges > 0) begin
      last_reset_edges = reset_edges;
      reset_edges = 0;
    end
    last_low_window = low_since_edge;
    low_since_edge = core_rst_n !== 1'b1;
  end

  // Core settings once the core is out of reset. No update is written here, so
  // they must stay at the defaults. This simulator takes an unknown if condition
  // as false, which keeps the settings at the defaults even when an unknown
  // request strobe reaches the core, so the strobes of the crossing are checked too.
  int settings_errors = 0;

  always @(negedge core_clk) begin
    if (checking && (dut.exp_shift !== EXP_SHIFT_DEFAULT || dut.budget !== BUDGET_DEFAULT ||
                     dut.query_exp_shift !== EXP_SHIFT_DEFAULT || dut.query_budget !== BUDGET_DEFAULT ||
                     unknown(dut.settings.request_core) || unknown(dut.settings.acknowledge))) begin
      if (settings_errors < REPORT_LIMIT)
        $display("settings at cycle %0d: exp_shift %0d budget %0d, query %0d and %0d, request %b acknowledge %b",
                 core_cycle, dut.exp_shift, dut.budget, dut.query_exp_shift, dut.query_budget,
                 dut.settings.request_core, dut.settings.acknowledge);
      settings_errors++;
    end
  end

  // Drivers, entered and left at a falling edge of core_clk. A ready seen
  // at a falling edge holds until the rising edge that takes the transfer.
  task automatic fill_write(input logic [12:0] address, input logic [127:0] data);
    bit taken;
    f_valid = 1'b1;
    f_addr = address;
    f_data = data;
    do begin
      taken = f_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    f_valid = 1'b0;
  endtask

  task automatic query_beat(input logic first, input logic [127:0] data);
    bit taken;
    q_valid = 1'b1;
    q_first = first;
    q_data = data;
    do begin
      taken = q_ready === 1'b1;
      @(negedge core_clk);
    end while (!taken);
    q_valid = 1'b0;
    q_first = 1'b0;
  endtask

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  int failures = 0;
  int beats = 0;
  int waited;
  int seed;
  bit last_taken;
  int released_cycle;
  string power_up;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    power_up = core_first_power_up() ? "core_first" : "ring_first";
    $display("power-up order %s", power_up);

    if (power_up == "core_first") begin
      // The ring's registers stay unknown until the first ring_clk edge, after the core has left its reset
      #0.1;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (3) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      released_cycle = core_cycle;
      checking = 1'b1;
      if (ring_edges != 0) begin
        $display("order: core reset released after %0d ring_clk edges", ring_edges);
        failures++;
      end
      repeat (3) @(posedge ring_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_checking = 1'b1;
    end else begin
      // Flops run unknown for a few cycles before the resets
      repeat (5) @(negedge core_clk);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge core_clk);
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      released_cycle = core_cycle;
      checking = 1'b1;
      ring_checking = 1'b1;
    end

    // The sweep ends within SWEEP_LIMIT rising edges of core_rst_n high
    while (core_cycle < released_cycle + SWEEP_LIMIT) @(posedge core_clk);
    @(negedge core_clk);
    if (q_ready !== 1'b1 || f_ready !== 1'b1) begin
      $display("q_ready %b and f_ready %b after %0d cycles out of reset", q_ready, f_ready, SWEEP_LIMIT);
      failures++;
    end

    // No traffic, with the receiver not ready
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("idle: %0d cycles checked, %0d with an unknown output", checked_cycles, unknown_cycles);

    // One token into slot 5, one query, and its message taken
    o_ready = 1'b1;
    for (int part = 0; part < 8; part++)
      fill_write({10'd5, 3'(part)}, random_beat());
    for (int beat = 0; beat < 4; beat++)
      query_beat(beat == 0, random_beat());

    waited = 0;
    last_taken = 1'b0;
    while (!last_taken && waited < STALL_LIMIT) begin
      if (o_valid === 1'b1 && o_ready === 1'b1) begin
        beats++;
        last_taken = o_last === 1'b1;
      end
      @(negedge core_clk);
      waited++;
    end
    if (!last_taken || beats != MESSAGE_BEATS) begin
      $display("message: %0d beats, last %s, after %0d cycles", beats, last_taken ? "taken" : "not taken", waited);
      failures++;
    end
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Core reset pulse between two edges, with the held beat, a fill and query
    // beat 0 offered in the cycle before it
    o_ready = 1'b0;
    for (int beat = 0; beat < 4; beat++)
      query_beat(beat == 0, random_beat());
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while ((q_ready !== 1'b1 || f_ready !== 1'b1 || o_valid !== 1'b1) && waited < STALL_LIMIT);
    if (waited >= STALL_LIMIT) begin
      $display("pulse: the held message and both readies never met");
      failures++;
    end

    #(CORE_HALF / 8.0);
    o_ready = 1'b1;
    f_valid = 1'b1;
    f_addr = {10'd5, 3'd7};
    f_data = random_beat();
    q_valid = 1'b1;
    q_first = 1'b1;
    q_data = random_beat();
    #(2.0 * CORE_HALF * PULSE_START - CORE_HALF / 8.0);
    core_rst_n = 1'b0;
    #(2.0 * CORE_HALF * PULSE_LENGTH);
    core_rst_n = 1'b1;
    released_cycle = core_cycle;

    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    f_valid = 1'b0;
    q_valid = 1'b0;
    q_first = 1'b0;
    $display("pulse: %0d edges in reset after it", last_reset_edges);
    if (last_reset_edges != 2) failures++;

    while (core_cycle < released_cycle + SWEEP_LIMIT) @(posedge core_clk);
    @(negedge core_clk);
    if (q_ready !== 1'b1 || f_ready !== 1'b1) begin
      $display("q_ready %b and f_ready %b after %0d cycles out of the pulse", q_ready, f_ready, SWEEP_LIMIT);
      failures++;
    end
    checking = 1'b0;

    $display("checked %0d cycles, %0d with an unknown control output, %0d with wrong settings, message of %0d beats",
             checked_cycles, unknown_cycles, settings_errors, beats);
    $display("reset edges: %0d with a ready or valid not low", reset_port_errors);
    if (failures != 0 || unknown_cycles != 0 || settings_errors != 0 || reset_port_errors != 0)
      $fatal(1, "reset x: FAIL");
    $display("reset x: PASS");
    $finish;
  end

endmodule
