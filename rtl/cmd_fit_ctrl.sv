// ============================================================================
// cmd_fit_ctrl.sv : fit queue, pass sequencer and fit result
// ============================================================================

module cmd_fit_ctrl #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   gclk,
  input  logic                   rst_n,

  // Ended fields
  input  logic                   push_next,
  input  logic                   push_valid,
  input  logic [2:0]             push_channel,
  input  logic [9:0]             push_count,
  input  logic [7:0]             push_field,
  input  logic                   push_overrun,
  input  logic [1:0]             push_passes,
  input  logic [7:0]             push_scale,
  input  logic [15:0]            push_floor,
  input  logic                   push_fresh,
  output logic [7:0]             fit_hold,

  // Vector store read
  output logic                   read_valid,
  output logic [2:0]             read_channel,
  output logic [7:0]             read_address,

  // Word position for the shared prediction, at the issue
  output logic                   word_issue,
  output logic                   word_first,
  output logic                   word_row_start,

  // Lane feed
  output logic                   feed_valid,
  output logic [LANES-1:0]       feed_active,
  output logic [LANES-1:0][5:0]  feed_x,

  // Row sums, aligned with the lane terms
  output logic                   term_valid,
  output logic                   term_row_last,
  output logic [4:0]             term_y,

  // Accumulators
  output logic                   acc_resolve,
  input  logic                   acc_busy,
  input  logic [9:0]             acc_accepted,

  // Solver
  output logic                   pass_load,
  output logic [2:0]             pass_channel,
  output logic                   pass_first,
  output logic                   pass_fresh,
  output logic                   solve_start,
  output logic [2:0]             solve_channel,
  output logic [9:0]             solve_count,
  output logic [7:0]             solve_scale,
  output logic [15:0]            solve_floor,
  input  logic                   solve_busy,
  input  logic                   solve_done,
  input  logic                   solve_singular,
  input  logic [5:0][23:0]       solve_params,

  // Datapath clock gate
  output logic                   gate_enable,

  // Fit result
  output logic                   fit_next,
  output logic                   fit_valid,
  output logic [2:0]             fit_channel,
  output logic [127:0]           fit_beat0,
  output logic [47:0]            fit_beat1_low
);

  // Cycles from the last issue until the last row is pending at the row sums,
  // after which acc_busy holds the resolve until the fold is done
  localparam int DRAIN = 7;
  localparam int STEP  = 4 / LANES;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Fit queue
  // --------------------------------------------------------------------------

  localparam int ENTRY = 49;

  logic [7:0][ENTRY-1:0] queue;
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic [3:0]            queue_fill;
  logic [7:0]            queued;
  logic                  pop;
  logic [ENTRY-1:0]      head;

  logic [2:0]  head_channel;
  logic [9:0]  head_count;
  logic [7:0]  head_field;
  logic        head_overrun;
  logic [1:0]  head_passes;
  logic [7:0]  head_scale;
  logic [15:0] head_floor;
  logic        head_fresh;

  assign head = queue[queue_head];
  assign {head_channel, head_count, head_field, head_overrun, head_passes, head_scale,
          head_floor, head_fresh} = head;

  always_ff @(posedge gclk) begin
    if (push_valid) begin
      queue[queue_tail] <= {push_channel, push_count, push_field, push_overrun, push_passes,
                            push_scale, push_floor, push_fresh};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_fill <= '0;
      queued     <= '0;
    end else begin
      if (push_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_fill <= queue_fill + 4'(push_valid) - 4'(pop);
      for (int c = 0; c < 8; c++) begin
        if (push_valid && push_channel == 3'(c)) begin
          queued[c] <= 1'b1;
        end else if (pop && head_channel == 3'(c)) begin
          queued[c] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN_WAIT,
    RESOLVE_WAIT,
    SOLVE_WAIT
  } state_t;

  state_t      state;
  logic [2:0]  fit_channel_q;
  logic [9:0]  fit_count;
  logic [7:0]  fit_field;
  logic        fit_overrun;
  logic [1:0]  fit_passes;
  logic [7:0]  fit_scale;
  logic [15:0] fit_floor;
  logic [1:0]  fit_pass;
  logic        fit_singular;

  logic [7:0]  word;
  logic [10:0] remaining;
  logic [5:0]  column;
  logic [4:0]  row;
  logic [1:0]  pace;
  logic [2:0]  start;
  logic [3:0]  drain;
  logic        issue;
  logic        last_pass;

  // Solve side of a fit whose last pass is being solved
  logic        final_pending;
  logic [2:0]  final_channel;
  logic [9:0]  final_count;
  logic [7:0]  final_field;
  logic        final_overrun;
  logic        final_singular;
  logic [9:0]  final_accepted;

  assign last_pass = (fit_pass == fit_passes);
  assign issue     = (state == READ) && (pace == 2'd0) && (start == 3'd0);
  // A fit of the channel whose last pass is being resolved waits until that
  // solve has written the parameters, final_pending included a cycle late.
  assign pop       = (state == IDLE) && (queue_fill != 4'd0)
                  && !(final_pending && final_channel == head_channel)
                  && !(acc_resolve && fit_channel_q == head_channel);

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      state       <= IDLE;
      pass_load   <= 1'b0;
      acc_resolve <= 1'b0;
      solve_start <= 1'b0;
      pace        <= '0;
      start       <= '0;
      drain       <= '0;
    end else begin
      pass_load   <= 1'b0;
      acc_resolve <= 1'b0;
      solve_start <= acc_resolve;

      case (state)
        IDLE: begin
          if (pop) begin
            state <= READ;
            pass_load <= 1'b1;
            pace <= '0;
            start <= 3'd4;
          end
        end

        READ: begin
          if (start != 3'd0) begin
            start <= start - 3'd1;
          end else begin
            pace <= (pace == 2'(STEP - 1)) ? 2'd0 : pace + 2'd1;
          end
          if (issue && remaining <= 11'd4) begin
            state <= DRAIN_WAIT;
            drain <= 4'(DRAIN);
          end
        end

        DRAIN_WAIT: begin
          drain <= drain - 4'd1;
          if (drain == 4'd0) begin
            state <= RESOLVE_WAIT;
          end
        end

        RESOLVE_WAIT: begin
          if (!solve_busy && !solve_start && !acc_busy) begin
            acc_resolve <= 1'b1;
            state <= last_pass ? IDLE : SOLVE_WAIT;
          end
        end

        SOLVE_WAIT: begin
          if (solve_done) begin
            state <= READ;
            pass_load <= 1'b1;
            pace <= '0;
            start <= 3'd4;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Fit context
  always_ff @(posedge gclk) begin
    if (pop) begin
      fit_channel_q <= head_channel;
      fit_count     <= head_count;
      fit_field     <= head_field;
      fit_overrun   <= head_overrun;
      fit_passes    <= head_passes;
      fit_scale     <= head_scale;
      fit_floor     <= head_floor;
      fit_pass      <= '0;
      fit_singular  <= 1'b0;
      pass_channel  <= head_channel;
      pass_first    <= 1'b1;
      pass_fresh    <= head_fresh;
    end else if (state == SOLVE_WAIT && solve_done) begin
      fit_pass     <= fit_pass + 2'd1;
      fit_singular <= fit_singular | solve_singular;
      pass_first   <= 1'b0;
    end
  end

  // Word walk
  always_ff @(posedge gclk) begin
    if (pop || (state == SOLVE_WAIT && solve_done)) begin
      word      <= '0;
      remaining <= {1'b0, pop ? head_count : fit_count};
      column    <= '0;
      row       <= '0;
    end else if (issue) begin
      word      <= word + 8'd1;
      remaining <= remaining - 11'd4;
      if (column == 6'd56) begin
        column <= '0;
        row    <= row + 5'd1;
      end else begin
        column <= column + 6'd4;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store read and coordinate pipeline
  // --------------------------------------------------------------------------

  logic              meta0_valid;
  logic signed [6:0] meta0_x;
  logic signed [4:0] meta0_y;
  logic [2:0]        meta0_active;
  logic              meta0_end;
  logic              meta1_valid;
  logic signed [6:0] meta1_x;
  logic signed [4:0] meta1_y;
  logic [2:0]        meta1_active;
  logic              meta1_end;
  logic              meta2_valid;
  logic signed [6:0] meta2_x;
  logic signed [4:0] meta2_y;
  logic [2:0]        meta2_active;
  logic              meta2_end;
  logic              meta3_valid;
  logic [3:0][5:0]   meta3_x;
  logic [4:0]        meta3_y;
  logic [3:0]        meta3_active;
  logic              meta3_end;

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      meta0_valid <= 1'b0;
      meta1_valid <= 1'b0;
      meta2_valid <= 1'b0;
      meta3_valid <= 1'b0;
    end else begin
      meta0_valid <= issue;
      meta1_valid <= meta0_valid;
      meta2_valid <= meta1_valid;
      meta3_valid <= meta2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      read_channel <= fit_channel_q;
      read_address <= word;
      meta0_x      <= 7'(column) - 7'sd30;
      meta0_y      <= 5'(row) - 5'sd8;
      meta0_active <= (remaining >= 11'd4) ? 3'd4 : 3'(remaining);
      meta0_end    <= (column == 6'd56) || (remaining <= 11'd4);
    end
    if (meta0_valid) begin
      meta1_x      <= meta0_x;
      meta1_y      <= meta0_y;
      meta1_active <= meta0_active;
      meta1_end    <= meta0_end;
    end
    if (meta1_valid) begin
      meta2_x      <= meta1_x;
      meta2_y      <= meta1_y;
      meta2_active <= meta1_active;
      meta2_end    <= meta1_end;
    end
    if (meta2_valid) begin
      for (int k = 0; k < 4; k++) begin
        meta3_x[k]      <= 6'(meta2_x + 7'(k));
        meta3_active[k] <= (3'(k) < meta2_active);
      end
      meta3_y   <= meta2_y;
      meta3_end <= meta2_end;
    end
  end

  // The prediction's pass constants take four cycles after the pass load,
  // so a pass issues its first word four cycles late
  assign word_issue     = issue;
  assign word_first     = (word == 8'd0);
  assign word_row_start = (column == 6'd0);

  assign read_valid = meta0_valid;

  logic feed_row_last;

  generate
    if (LANES == 4) begin : g_feed_four
      assign feed_valid    = meta3_valid;
      assign feed_active   = meta3_active;
      assign feed_x        = meta3_x;
      assign feed_row_last = meta3_end;
    end else begin : g_feed_two
      logic second_q;

      always_ff @(posedge gclk) begin
        if (rst_q) begin
          second_q <= 1'b0;
        end else begin
          second_q <= meta3_valid && meta3_active[2];
        end
      end

      // A last word of two vectors or fewer ends its row in the first half
      assign feed_valid    = meta3_valid | second_q;
      assign feed_active   = second_q ? meta3_active[3:2] : meta3_active[1:0];
      assign feed_x        = second_q ? {meta3_x[3], meta3_x[2]} : {meta3_x[1], meta3_x[0]};
      assign feed_row_last = meta3_end && (second_q || !meta3_active[2]);
    end
  endgenerate

  // Three lane stages to the row sums
  logic [1:0]      lane_valid;
  logic [1:0]      lane_row_last;
  logic [1:0][4:0] lane_y;

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      lane_valid <= '0;
      term_valid <= 1'b0;
    end else begin
      lane_valid <= {lane_valid[0], feed_valid};
      term_valid <= lane_valid[1];
    end
  end

  always_ff @(posedge gclk) begin
    if (feed_valid) begin
      lane_row_last[0] <= feed_row_last;
      lane_y[0]        <= meta3_y;
    end
    if (lane_valid[0]) begin
      lane_row_last[1] <= lane_row_last[0];
      lane_y[1]        <= lane_y[0];
    end
    if (lane_valid[1]) begin
      term_row_last <= lane_row_last[1];
      term_y        <= lane_y[1];
    end
  end

  // --------------------------------------------------------------------------
  // Solve requests
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (acc_resolve) begin
      solve_channel <= fit_channel_q;
      solve_count   <= fit_count;
      solve_scale   <= fit_scale;
      solve_floor   <= fit_floor;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      final_pending <= 1'b0;
    end else if (acc_resolve && last_pass) begin
      final_pending <= 1'b1;
    end else if (solve_done) begin
      final_pending <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (acc_resolve && last_pass) begin
      final_channel  <= fit_channel_q;
      final_count    <= fit_count;
      final_field    <= fit_field;
      final_overrun  <= fit_overrun;
      final_singular <= fit_singular;
    end
    if (solve_start && final_pending) begin
      final_accepted <= acc_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Fit result
  // --------------------------------------------------------------------------

  logic result_now;

  assign result_now = solve_done && final_pending;
  assign fit_next   = result_now;

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= result_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (result_now) begin
      fit_channel   <= final_channel;
      fit_beat0     <= {final_field, solve_params[4], solve_params[3], solve_params[2],
                        solve_params[1], solve_params[0]};
      fit_beat1_low <= {1'b0, final_overrun, final_singular | solve_singular, ~solve_singular,
                        final_count, final_accepted, solve_params[5]};
    end
  end

  // --------------------------------------------------------------------------
  // Hold-off and clock gate
  // --------------------------------------------------------------------------

  logic [7:0] reading;
  logic [7:0] pushing;
  logic       reads_left;

  assign reads_left = (state == READ) || (state == SOLVE_WAIT)
                   || ((state == DRAIN_WAIT || state == RESOLVE_WAIT) && !last_pass);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      reading[c] = reads_left && (fit_channel_q == 3'(c));
      pushing[c] = push_valid && (push_channel == 3'(c));
    end
  end

  assign fit_hold = queued | reading | pushing;

  // Enable rises with the push, ahead of the first prediction stage. The
  // ingest announces each push a cycle ahead, so the queue runs on gclk too.
  always_ff @(posedge clk) begin
    gate_enable <= rst_q || push_next || push_valid || (queue_fill != 4'd0) || (state != IDLE)
                || acc_resolve || solve_start || final_pending || solve_busy || fit_valid;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(push_valid && queued[push_channel]));
      assert (!(push_valid && queue_fill == 4'd8 && !pop));
      assert (!(acc_resolve && (feed_valid || (|lane_valid) || term_valid)));
      assert (!(pass_load && final_pending && final_channel == fit_channel_q));
      assert (gate_enable || !(push_valid || (queue_fill != 4'd0) || (state != IDLE) || pass_load || acc_resolve
                               || solve_start || final_pending || fit_valid || meta0_valid || meta1_valid
                               || meta2_valid || meta3_valid || feed_valid || (|lane_valid) || term_valid));
    end
  end

endmodule
