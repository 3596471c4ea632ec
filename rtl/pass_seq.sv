// Query sequencer, a fixed series of commands to all slices.
// Each step starts when its command is in the command register and lasts a
// fixed count taken from the slice timing contract and the spine pipeline
// depths, so nothing comes back from the slices. Only the high pass waits
// for fills still in flight, and only the importance step waits for room
// for the whole message in the output buffer. The module also holds the
// slices in reset and times their sweep.
module pass_seq
  import mismi_pkg::*;
  import spine_pkg::*;
#(
  localparam int MARGIN_BITS = 13,
  localparam int OCCUPANCY_BITS = 5,
  localparam int QUOTA_BITS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic [COLUMNS-1:0]           slice_rst_n,
  output logic                         slices_ready,

  input  logic                         query_start,
  output logic                         query_done,
  input  logic                         fill_busy,
  input  logic [OCCUPANCY_BITS-1:0]    occupancy,

  input  logic [ENTRY_BITS-1:0]        last_entry,
  input  logic [SCORE_BITS-1:0]        max_score,
  input  logic [MARGIN_BITS-1:0]       margin,
  input  logic [SHIFT_BITS-1:0]        exp_shift,
  input  logic [INV_BITS-1:0]          inv,
  input  logic [SHIFT_BITS-1:0]        e,
  input  logic                         halve,
  input  logic [3:0]                   threshold_bin,
  input  logic [SLICES*QUOTA_BITS-1:0] quotas,

  output logic                         cmd_valid,
  output logic [3:0]                   cmd_op,
  output logic [CMD_ARG_BITS-1:0]      cmd_arg,
  output beat_kind_t                   beat_kind,
  output logic                         list_clear,
  output logic                         list_send,
  output logic                         measure_start,
  output logic                         measure_end
);

  localparam int TIMER_BITS = 12;
  localparam int SWEEP_BITS = $clog2(SWEEP_CYCLES + 1);
  localparam int MESSAGE_BEATS = 16;

  // Output buffer rows and its output register
  localparam int BUFFER_BEATS = 16 + 1;
  localparam int OCCUPANCY_LIMIT = BUFFER_BEATS - MESSAGE_BEATS;

  // Slice reset copies, one a column. Keep stops synthesis from merging
  // them, and each is a single variable because the attribute is lost when
  // a vector or array is turned into registers.
  for (genvar c = 0; c < COLUMNS; c++) begin : reset_copy
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        copy <= 1'b0;
      else
        copy <= 1'b1;
    end

    assign slice_rst_n[c] = copy;
  end

  // Sweep
  logic [SWEEP_BITS-1:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      slices_ready <= 1'b0;
    end else if (!slices_ready) begin
      sweep_count <= sweep_count + 1'b1;
      slices_ready <= sweep_count == SWEEP_BITS'(SWEEP_CYCLES - 1);
    end
  end

  // Steps, each named after the command that opens it
  typedef enum logic [3:0] {
    IDLE,
    FILL_WAIT,
    SCORE,
    REFETCH,
    VALUE,
    SUM,
    IMPORTANCE,
    HIST,
    HIST_SEND,
    COUNT_SEND,
    EVICT,
    MAP
  } step_t;

  step_t step, step_next;
  logic [TIMER_BITS-1:0] timer;
  logic restart;

  logic issue;
  logic [3:0] op;
  logic [CMD_ARG_BITS-1:0] arg;
  beat_kind_t kind;
  logic clear, send, start_measure, end_measure, done;

  // Refetch threshold T - M. A high score is at least -65024 and M at most
  // 7680, so the difference always fits the 18-bit field.
  logic signed [HIGH_SCORE_BITS-1:0] threshold;

  assign threshold = $signed(last_entry[HIGH_SCORE_BITS-1:0]) - $signed(HIGH_SCORE_BITS'(margin));

  function automatic logic [CMD_ARG_BITS-1:0] send_arg(input logic [4:0] beat,
                                                       input logic [3:0] bin);
    return CMD_ARG_BITS'({bin, beat});
  endfunction

  always_comb begin
    step_next = step;
    restart = 1'b0;
    issue = 1'b0;
    op = '0;
    arg = '0;
    kind = BEAT_NONE;
    clear = 1'b0;
    send = 1'b0;
    start_measure = 1'b0;
    end_measure = 1'b0;
    done = 1'b0;

    case (step)
      IDLE: begin
        if (query_start)
          step_next = FILL_WAIT;
      end

      FILL_WAIT: begin
        if (!fill_busy) begin
          issue = 1'b1;
          op = OP_SCORE;
          clear = 1'b1;
          start_measure = 1'b1;
          step_next = SCORE;
        end
      end

      // The list is final PASS_SPAN cycles after the pass command
      SCORE: begin
        if (timer == TIMER_BITS'(PASS_SPAN)) begin
          issue = 1'b1;
          op = OP_REFETCH;
          arg = CMD_ARG_BITS'({!last_entry[ENTRY_BITS-1], threshold});
          clear = 1'b1;
          end_measure = 1'b1;
          step_next = REFETCH;
        end
      end

      REFETCH: begin
        if (timer == TIMER_BITS'(PASS_SPAN)) begin
          issue = 1'b1;
          op = OP_VALUE;
          arg = CMD_ARG_BITS'({exp_shift, max_score});
          send = 1'b1;
          step_next = VALUE;
        end
      end

      VALUE: begin
        if (timer == TIMER_BITS'(LIST_SPAN - 1)) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_SUM, '0);
          kind = BEAT_SUM;
          step_next = SUM;
        end
      end

      // The whole message must fit in the output buffer before any of it
      // is asked for
      SUM: begin
        if (timer >= TIMER_BITS'(PO_RETURN + SOFTMAX_LAT)
            && occupancy <= OCCUPANCY_BITS'(OCCUPANCY_LIMIT)) begin
          issue = 1'b1;
          op = OP_IMPORTANCE;
          arg = CMD_ARG_BITS'({e, inv, exp_shift, max_score});
          send = 1'b1;
          step_next = IMPORTANCE;
        end
      end

      // Value beats go out during the list broadcast, one every VALUE_GAP
      IMPORTANCE: begin
        if (timer == TIMER_BITS'(LIST_SPAN - 1)) begin
          issue = 1'b1;
          op = OP_HIST;
          arg = CMD_ARG_BITS'(halve);
          step_next = HIST;
        end else if (timer < TIMER_BITS'(VALUE_GAP * VALUE_LANES)
                     && timer % TIMER_BITS'(VALUE_GAP) == 0) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_VALUES + 5'(timer / TIMER_BITS'(VALUE_GAP)), '0);
          kind = BEAT_VALUE;
        end
      end

      HIST: begin
        if (timer == TIMER_BITS'(HIST_LAT - 1)) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_HIST, '0);
          kind = BEAT_HIST;
          step_next = HIST_SEND;
        end
      end

      HIST_SEND: begin
        if (timer == TIMER_BITS'(PO_RETURN + BIN_LAT)) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_COUNT, threshold_bin);
          kind = BEAT_COUNT;
          step_next = COUNT_SEND;
        end
      end

      COUNT_SEND: begin
        if (timer == TIMER_BITS'(PO_RETURN + QUOTA_LAT)) begin
          issue = 1'b1;
          op = OP_EVICT;
          arg = CMD_ARG_BITS'({threshold_bin, quotas});
          step_next = EVICT;
        end
      end

      EVICT: begin
        if (timer == TIMER_BITS'(EVICT_LAT - 1)) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_MAP, '0);
          kind = BEAT_MAP;
          step_next = MAP;
        end
      end

      // The query ends when the last live-map beat is in the output buffer
      MAP: begin
        if (timer < TIMER_BITS'(SLICES - 1)) begin
          issue = 1'b1;
          op = OP_SEND;
          arg = send_arg(SEND_MAP + 5'(timer) + 1'b1, '0);
          if (timer == TIMER_BITS'(SLICES - 2))
            kind = BEAT_MAP_LAST;
          else
            kind = BEAT_MAP;
        end
        if (timer == TIMER_BITS'(SLICES - 1 + PO_RETURN)) begin
          done = 1'b1;
          step_next = IDLE;
        end
      end

      default: step_next = IDLE;
    endcase

    restart = step_next != step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= IDLE;
      timer <= '0;
      cmd_valid <= 1'b0;
      beat_kind <= BEAT_NONE;
      list_clear <= 1'b0;
      list_send <= 1'b0;
      measure_start <= 1'b0;
      measure_end <= 1'b0;
      query_done <= 1'b0;
    end else begin
      step <= step_next;
      if (restart)
        timer <= '0;
      else if (timer != '1)
        timer <= timer + 1'b1;
      cmd_valid <= issue;
      beat_kind <= kind;
      list_clear <= clear;
      list_send <= send;
      measure_start <= start_measure;
      measure_end <= end_measure;
      query_done <= done;
    end
    cmd_op <= op;
    cmd_arg <= arg;
  end

endmodule
