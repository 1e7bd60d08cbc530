// ============================================================================
// cmd_cadence.sv : cadence scores, best phase and lock
// ============================================================================

module cmd_cadence (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Entry stream
  input  logic         entry_next,
  input  logic         entry_valid,
  input  logic [2:0]   entry_channel,
  input  logic [4:0]   entry_index,
  input  logic [1:0]   entry_kind,
  input  logic         entry_last,
  input  logic         entry_set,
  input  logic [3:0]   entry_newest_slot,
  input  logic [7:0]   entry_field_number,
  input  logic [24:0]  entry_phase_sum  [5],
  input  logic [26:0]  entry_parity_sum [2],

  // Configuration
  input  logic [31:0]  cfg_cad_enter,
  input  logic [31:0]  cfg_cad_exit,
  input  logic [3:0]   cfg_lock_enter,
  input  logic [3:0]   cfg_lock_exit,

  // Cadence state
  output logic         cad_next,
  output logic         cad_valid,
  output logic [2:0]   cad_channel,
  output logic [79:0]  cad_bits,

  // Status
  output logic [7:0]   lock_global,
  output logic [7:0]   lock_change_pulse
);

  localparam logic [79:0] DEFAULT_BITS = 80'h7777777777777777_0700;
  localparam logic [63:0] IDLE_REGIONS = 64'h7777777777777777;

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_SHORT = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic cadence_rst_n_q;

  always_ff @(posedge clk) begin
    cadence_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic       in_valid;
  logic [6:0] post_valid;
  logic       gate_en_q;
  logic       unit_clk;

  // The window announces each entry a cycle ahead, so the input register runs
  // on unit_clk too.
  always_ff @(posedge clk) begin
    if (!cadence_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= entry_next | entry_valid | in_valid | (|post_valid);
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The window's output register sits by the window macros, so the entry is
  // registered here before the sums are formed
  logic [2:0]  in_channel;
  logic [4:0]  in_index;
  logic [1:0]  in_kind;
  logic        in_last;
  logic        in_set;
  logic [3:0]  in_newest_slot;
  logic [7:0]  in_number;
  logic [24:0] in_phase_sum  [5];
  logic [26:0] in_parity_sum [2];

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= entry_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (entry_valid) begin
      in_channel     <= entry_channel;
      in_index       <= entry_index;
      in_kind        <= entry_kind;
      in_last        <= entry_last;
      in_set         <= entry_set;
      in_newest_slot <= entry_newest_slot;
      in_number      <= entry_field_number;
      in_phase_sum   <= entry_phase_sum;
      in_parity_sum  <= entry_parity_sum;
    end
  end

  // --------------------------------------------------------------------------
  // Token pipeline
  // --------------------------------------------------------------------------
  // A token is one entry's window sums, or a message. post_valid[k] marks the
  // token in stage k + 1.
  logic [1:0] post_kind    [7];
  logic [2:0] post_channel [7];
  logic [4:0] post_entry   [7];
  logic       post_last    [7];
  logic       post_set     [7];
  logic [3:0] post_newest  [7];
  logic [7:0] post_number  [7];

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[5:0], in_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      post_kind[0]    <= in_kind;
      post_channel[0] <= in_channel;
      post_entry[0]   <= in_index;
      post_last[0]    <= in_last;
      post_set[0]     <= in_set;
      post_newest[0]  <= in_newest_slot;
      post_number[0]  <= in_number;
    end
    for (int k = 1; k < 7; k++) begin
      if (post_valid[k-1]) begin
        post_kind[k]    <= post_kind[k-1];
        post_channel[k] <= post_channel[k-1];
        post_entry[k]   <= post_entry[k-1];
        post_last[k]    <= post_last[k-1];
        post_set[k]     <= post_set[k-1];
        post_newest[k]  <= post_newest[k-1];
        post_number[k]  <= post_number[k-1];
      end
    end
  end

  // The 5 L_p of stage 1 add each sum to itself shifted, with the upper sum
  // formed for both carries of the low half.
  function automatic logic [35:0] split_add(input logic [35:0] a, input logic [35:0] b);
    logic [18:0] low;
    logic [17:0] high;
    logic [17:0] high_carry;
    low        = {1'b0, a[17:0]} + {1'b0, b[17:0]};
    high       = a[35:18] + b[35:18];
    high_carry = a[35:18] + b[35:18] + 18'd1;
    return {low[18] ? high_carry : high, low[17:0]};
  endfunction

  // Thresholds and counts, taken with the first entry of a scoring into one
  // of two sets, so that the scoring before it keeps its own. A scoring is at
  // least 20 cycles long, so the set that it takes is free by then (checked
  // below).
  logic        threshold_take;
  logic [31:0] enter_th_q    [2];
  logic [31:0] exit_th_q     [2];
  logic [3:0]  enter_count_q [2];
  logic [3:0]  exit_count_q  [2];

  assign threshold_take = in_valid & (in_kind == KIND_ENTRY) & (in_index == 5'd0);

  always_ff @(posedge unit_clk) begin
    if (threshold_take) begin
      enter_th_q[in_set]    <= cfg_cad_enter;
      exit_th_q[in_set]     <= cfg_cad_exit;
      enter_count_q[in_set] <= (cfg_lock_enter == 4'd0) ? 4'd1 : cfg_lock_enter;
      exit_count_q[in_set]  <= (cfg_lock_exit == 4'd0) ? 4'd1 : cfg_lock_exit;
    end
  end

  // Stage 1: M, K, 5 L_p and 2 C_q
  logic [35:0] s1_m;
  logic [35:0] s1_k;
  logic [35:0] s1_l5 [5];
  logic [35:0] s1_c2 [2];

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      s1_m <= 36'(in_phase_sum[0]) + 36'(in_phase_sum[1]) + 36'(in_phase_sum[2]) + 36'(in_phase_sum[3])
            + 36'(in_phase_sum[4]);
      s1_k <= 36'(in_parity_sum[0]) + 36'(in_parity_sum[1]);
      for (int p = 0; p < 5; p++) begin
        s1_l5[p] <= split_add({9'd0, in_phase_sum[p], 2'b00}, 36'(in_phase_sum[p]));
      end
      for (int q = 0; q < 2; q++) begin
        s1_c2[q] <= {8'd0, in_parity_sum[q], 1'b0};
      end
    end
  end

  // Stage 2: M - 5 L_p and K - 2 C_q, as M + ~(5 L_p) + 1 with the sign
  // from the borrow
  function automatic logic [36:0] split_subtract(input logic [35:0] a, input logic [35:0] b);
    logic [18:0] low;
    logic [18:0] high;
    logic [18:0] high_carry;
    low        = {1'b0, a[17:0]} + {1'b0, ~b[17:0]} + 19'd1;
    high       = {1'b0, a[35:18]} + {1'b0, ~b[35:18]};
    high_carry = {1'b0, a[35:18]} + {1'b0, ~b[35:18]} + 19'd1;
    return low[18] ? {~high_carry[18], high_carry[17:0], low[17:0]} : {~high[18], high[17:0], low[17:0]};
  endfunction

  logic signed [36:0] s2_d [7];

  always_ff @(posedge unit_clk) begin
    if (post_valid[0]) begin
      for (int p = 0; p < 5; p++) begin
        s2_d[p] <= split_subtract(s1_m, s1_l5[p]);
      end
      for (int q = 0; q < 2; q++) begin
        s2_d[5+q] <= split_subtract(s1_k, s1_c2[q]);
      end
    end
  end

  // Stage 3: scores
  logic signed [39:0] s3_score [7];

  always_ff @(posedge unit_clk) begin
    if (post_valid[1]) begin
      for (int p = 0; p < 5; p++) begin
        s3_score[p] <= {s2_d[p][36], s2_d[p], 2'b00} + {{3{s2_d[p][36]}}, s2_d[p]};
      end
      for (int q = 0; q < 2; q++) begin
        s3_score[5+q] <= {s2_d[5+q], 3'b000};
      end
    end
  end

  // Stage 4: exit compares of every phase and first compare level. The
  // stored phase is known only at stage 8, after the window before it.
  logic [31:0]        exit_th;
  logic [6:0]         s4_exit_ok;
  logic [2:0]         s4_phase [3];
  logic signed [39:0] s4_score [4];

  assign exit_th = (post_entry[2] == 5'd16) ? exit_th_q[post_set[2]] : {4'd0, exit_th_q[post_set[2]][31:4]};

  // A later phase replaces an earlier one only on a strictly higher score
  always_ff @(posedge unit_clk) begin
    if (post_valid[2]) begin
      for (int p = 0; p < 7; p++) begin
        s4_exit_ok[p] <= (s3_score[p] >= $signed({8'd0, exit_th}));
      end
      for (int k = 0; k < 3; k++) begin
        if (s3_score[2*k+1] > s3_score[2*k]) begin
          s4_phase[k] <= 3'(2*k+1);
          s4_score[k] <= s3_score[2*k+1];
        end else begin
          s4_phase[k] <= 3'(2*k);
          s4_score[k] <= s3_score[2*k];
        end
      end
      s4_score[3] <= s3_score[6];
    end
  end

  // Stage 5: second compare level
  logic [6:0]         s5_exit_ok;
  logic [2:0]         s5_phase [2];
  logic signed [39:0] s5_score [2];

  always_ff @(posedge unit_clk) begin
    if (post_valid[3]) begin
      s5_exit_ok <= s4_exit_ok;
      if (s4_score[1] > s4_score[0]) begin
        s5_phase[0] <= s4_phase[1];
        s5_score[0] <= s4_score[1];
      end else begin
        s5_phase[0] <= s4_phase[0];
        s5_score[0] <= s4_score[0];
      end
      if (s4_score[3] > s4_score[2]) begin
        s5_phase[1] <= 3'd6;
        s5_score[1] <= s4_score[3];
      end else begin
        s5_phase[1] <= s4_phase[2];
        s5_score[1] <= s4_score[2];
      end
    end
  end

  // Stage 6: best phase
  logic [6:0]         s6_exit_ok;
  logic [2:0]         s6_best;
  logic signed [39:0] s6_best_score;

  always_ff @(posedge unit_clk) begin
    if (post_valid[4]) begin
      s6_exit_ok <= s5_exit_ok;
      if (s5_score[1] > s5_score[0]) begin
        s6_best       <= s5_phase[1];
        s6_best_score <= s5_score[1];
      end else begin
        s6_best       <= s5_phase[0];
        s6_best_score <= s5_score[0];
      end
    end
  end

  // Stage 7: enter compare
  logic [31:0] enter_th;
  logic [6:0]  s7_exit_ok;
  logic [2:0]  s7_best;
  logic        s7_enter_ok;

  assign enter_th = (post_entry[5] == 5'd16) ? enter_th_q[post_set[5]] : {4'd0, enter_th_q[post_set[5]][31:4]};

  always_ff @(posedge unit_clk) begin
    if (post_valid[5]) begin
      s7_exit_ok  <= s6_exit_ok;
      s7_best     <= s6_best;
      s7_enter_ok <= (s6_best_score >= $signed({8'd0, enter_th}));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: lock update
  // --------------------------------------------------------------------------
  logic [7:0] head_state [8];
  logic [7:0] s8_state;
  logic       old_lock;
  logic [2:0] old_phase;
  logic [3:0] old_counter;
  logic       exit_ok;
  logic       new_lock;
  logic [2:0] new_phase;
  logic [3:0] new_counter;
  logic [4:0] next_count;
  logic [2:0] report_phase;
  logic [2:0] report_position;
  logic [3:0] position_sum;
  logic [3:0] newest_slot;

  assign s8_state    = head_state[post_channel[6]];
  assign old_lock    = s8_state[7];
  assign old_phase   = s8_state[6:4];
  assign old_counter = s8_state[3:0];
  assign exit_ok     = s7_exit_ok[old_phase];
  assign newest_slot = post_newest[6];

  always_comb begin
    new_lock  = old_lock;
    new_phase = old_phase;
    if (!old_lock) begin
      if (!s7_enter_ok) begin
        next_count = 5'd0;
      end else if (s7_best == old_phase) begin
        next_count = 5'(old_counter) + 5'd1;
      end else begin
        new_phase  = s7_best;
        next_count = 5'd1;
      end
      if (next_count >= 5'(enter_count_q[post_set[6]])) begin
        new_lock    = 1'b1;
        new_counter = 4'd0;
      end else begin
        new_counter = 4'(next_count);
      end
    end else begin
      next_count = exit_ok ? 5'd0 : 5'(old_counter) + 5'd1;
      if (next_count >= 5'(exit_count_q[post_set[6]])) begin
        new_lock    = 1'b0;
        new_counter = 4'd0;
      end else begin
        new_counter = 4'(next_count);
      end
    end
  end

  // Reported phase and position of the newest field
  assign report_phase = new_lock ? new_phase : s7_best;
  assign position_sum = newest_slot + 4'd5 - 4'(report_phase);

  always_comb begin
    if (report_phase >= 3'd5) begin
      report_position = {2'b00, newest_slot[0] ^ report_phase[0] ^ 1'b1};
    end else if (position_sum >= 4'd10) begin
      report_position = 3'(position_sum - 4'd10);
    end else if (position_sum >= 4'd5) begin
      report_position = 3'(position_sum - 4'd5);
    end else begin
      report_position = 3'(position_sum);
    end
  end

  // Lock states, one rotating ring of 17 per channel, turned by each entry
  logic stage8_entry;
  logic stage8_clear;

  assign stage8_entry = post_valid[6] & (post_kind[6] == KIND_ENTRY);
  assign stage8_clear = post_valid[6] & (post_kind[6] == KIND_CLEAR);

  for (genvar c = 0; c < 8; c++) begin : g_lock_ring
    logic [7:0] ring [17];

    always_ff @(posedge unit_clk) begin
      if (!cadence_rst_n_q) begin
        for (int e = 0; e < 17; e++) begin
          ring[e] <= 8'd0;
        end
      end else if (stage8_clear & (post_channel[6] == 3'(c))) begin
        for (int e = 0; e < 17; e++) begin
          ring[e] <= 8'd0;
        end
      end else if (stage8_entry & (post_channel[6] == 3'(c))) begin
        for (int e = 0; e < 16; e++) begin
          ring[e] <= ring[e+1];
        end
        ring[16] <= {new_lock, new_phase, new_counter};
      end
    end

    assign head_state[c] = ring[0];
  end

  // --------------------------------------------------------------------------
  // Cadence state output
  // --------------------------------------------------------------------------
  logic [15:0][3:0] region_bits_q;

  always_ff @(posedge unit_clk) begin
    if (stage8_entry & (post_entry[6] != 5'd16)) begin
      region_bits_q[post_entry[6][3:0]] <= {new_lock, report_phase};
    end
  end

  assign cad_next = post_valid[6] & post_last[6];

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      cad_valid <= 1'b0;
    end else begin
      cad_valid <= cad_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (post_valid[6]) begin
      cad_channel <= post_channel[6];
      if (post_kind[6] == KIND_CLEAR) begin
        cad_bits <= DEFAULT_BITS;
      end else if (post_kind[6] == KIND_SHORT) begin
        cad_bits <= {IDLE_REGIONS, 8'h07, post_number[6]};
      end else begin
        cad_bits <= {region_bits_q, 1'b1, new_lock, report_position, report_phase, post_number[6]};
      end
    end
  end

  // Global lock level and change pulses
  for (genvar c = 0; c < 8; c++) begin : g_global_lock
    logic update;
    logic level;

    assign update = post_valid[6] & post_last[6] & (post_channel[6] == 3'(c)) & (post_kind[6] != KIND_SHORT);
    assign level  = (post_kind[6] == KIND_ENTRY) & new_lock;

    always_ff @(posedge unit_clk) begin
      if (!cadence_rst_n_q) begin
        lock_global[c]       <= 1'b0;
        lock_change_pulse[c] <= 1'b0;
      end else begin
        lock_change_pulse[c] <= update & (level != lock_global[c]);
        if (update) begin
          lock_global[c] <= level;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Entries of a scoring follow in order, and a scoring's threshold set is
  // not taken again while a token of that set is in the pipeline
  logic [4:0] entry_expected_q;
  logic       set_in_flight;

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      entry_expected_q <= 5'd0;
    end else if (in_valid & (in_kind == KIND_ENTRY)) begin
      entry_expected_q <= (in_index == 5'd16) ? 5'd0 : in_index + 5'd1;
    end
  end

  always_comb begin
    set_in_flight = 1'b0;
    for (int k = 0; k < 7; k++) begin
      set_in_flight = set_in_flight | (post_valid[k] & (post_kind[k] == KIND_ENTRY) & (post_set[k] == in_set));
    end
  end

  always_ff @(posedge clk) begin
    if (cadence_rst_n_q) begin
      assert (!(threshold_take && set_in_flight));
      assert (!(in_valid && in_kind == KIND_ENTRY && in_index != 5'd0 && in_index != entry_expected_q));
      assert (gate_en_q || !(entry_valid || in_valid || (|post_valid) || cad_valid || (|lock_change_pulse)));
    end
  end

endmodule
