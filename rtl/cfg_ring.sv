// Settings ring on ring_clk and its crossing into the core.
// An update hands the ring's contents to a four-phase request and
// acknowledge, in which the core takes the settings when it sees the
// request and returns its status word with the acknowledge. An update that
// comes while a transfer is still open is kept and sent when it ends.
module cfg_ring
  import mismi_pkg::*;
#(
  localparam int STATUS_COUNT_BITS = 11
) (
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         cfg_in,
  input  logic                         cfg_shift,
  input  logic                         cfg_update,
  output logic                         cfg_out,

  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [STATUS_COUNT_BITS-1:0] score_pass_cycles,
  output logic [SHIFT_BITS-1:0]        exp_shift,
  output logic [BUDGET_BITS-1:0]       budget
);

  localparam logic [SETTINGS_BITS-1:0] DEFAULTS = {BUDGET_DEFAULT, EXP_SHIFT_DEFAULT};
  localparam logic [4:0] LANES_FIELD = 5'(LANES);
  localparam logic [SETTINGS_BITS-1:0] STATUS_RESET = {LANES_FIELD, {STATUS_COUNT_BITS{1'b0}}};

  logic request, acknowledge;
  logic request_core, acknowledge_ring;
  logic [SETTINGS_BITS-1:0] request_data;
  logic [STATUS_COUNT_BITS-1:0] status_core;

  // Ring side
  logic [SETTINGS_BITS-1:0] ring;
  logic [SETTINGS_BITS-1:0] status_ring;
  logic [SETTINGS_BITS-1:0] pending_data;
  logic pending;
  logic transfer_open;

  assign transfer_open = request || acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring <= DEFAULTS;
      status_ring <= STATUS_RESET;
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (cfg_shift)
        ring <= {cfg_in, ring[SETTINGS_BITS-1:1]};
      else if (cfg_update)
        ring <= status_ring;

      if (request && acknowledge_ring) begin
        status_ring <= {LANES_FIELD, status_core};
        request <= 1'b0;
      end

      // A held update goes out first, so a newer one waits behind it
      if (cfg_update && !cfg_shift) begin
        if (transfer_open || pending) begin
          pending <= 1'b1;
          pending_data <= ring;
        end else begin
          request <= 1'b1;
          request_data <= ring;
        end
      end

      if (pending && !transfer_open) begin
        request <= 1'b1;
        request_data <= pending_data;
        if (!(cfg_update && !cfg_shift))
          pending <= 1'b0;
      end
    end
  end

  assign cfg_out = ring[0];

  // Strobes across
  // Each strobe clears only at an edge of its own clock, which may not have
  // come when the other domain leaves reset, so it crosses gated by its
  // domain's reset, which is asserted at once. A strobe that powers up high
  // is never seen on the other side.
  logic request_sent, acknowledge_sent;

  assign request_sent = request && ring_rst_n;
  assign acknowledge_sent = acknowledge && core_rst_n;

  sync_2ff acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge_sent),
    .q(acknowledge_ring)
  );

  // Core side
  sync_2ff request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_sent),
    .q(request_core)
  );

  // request_data is steady while the request is up, and status_core while
  // the acknowledge is up
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      exp_shift <= EXP_SHIFT_DEFAULT;
      budget <= BUDGET_DEFAULT;
    end else if (request_core && !acknowledge) begin
      acknowledge <= 1'b1;
      exp_shift <= request_data[SHIFT_BITS-1:0];
      budget <= request_data[SHIFT_BITS+:BUDGET_BITS];
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
    if (request_core && !acknowledge)
      status_core <= score_pass_cycles;
  end

endmodule
