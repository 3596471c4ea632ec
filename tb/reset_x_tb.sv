// Four-state reset check of the RTL: control outputs known after the reset sweep
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 0.46875;
  localparam real RING_HALF = 5.0;
  localparam real RING_OFFSET = 2.3;
  localparam int RESET_CYCLES = 40;
  localparam int SWEEP_LIMIT = 80;
  localparam int IDLE_CYCLES = 500;
  localparam int MESSAGE_BEATS = 16;
  localparam int STALL_LIMIT = 20000;
  localparam int REPORT_LIMIT = 10;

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

  initial begin
    #(RING_OFFSET);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // Output monitor
  // $isunknown misreads concatenations in this simulator, so every bit is
  // compared on its own.
  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int core_cycle = 0;

  always @(posedge core_clk) core_cycle++;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if (unknown(q_ready) || unknown(f_ready) || unknown(o_valid) || unknown(o_last) || unknown(cfg_out)) begin
        if (unknown_cycles < REPORT_LIMIT)
          $display("cycle %0d: q_ready %b f_ready %b o_valid %b o_last %b cfg_out %b", core_cycle, q_ready,
                   f_ready, o_valid, o_last, cfg_out);
        unknown_cycles++;
      end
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

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Flops run unknown for a few cycles before the resets
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // The sweep ends within SWEEP_LIMIT rising edges of core_rst_n high
    repeat (SWEEP_LIMIT) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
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
    checking = 1'b0;

    $display("checked %0d cycles, %0d with an unknown control output, message of %0d beats", checked_cycles,
             unknown_cycles, beats);
    if (failures != 0 || unknown_cycles != 0) $fatal(1, "reset x: FAIL");
    $display("reset x: PASS");
    $finish;
  end

endmodule
