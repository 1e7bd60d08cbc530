// ============================================================================
// cmd_cadence.sv : cadence scores, best phase and lock
// ============================================================================

module cmd_cadence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Window stream
  input  logic        score_next,
  input  logic        score_valid,
  input  logic [2:0]  score_channel,
  input  logic [4:0]  score_entry,
  input  logic [3:0]  score_slot,
  input  logic [31:0] score_sp,
  input  logic [31:0] score_comb,
  input  logic        score_first,
  input  logic        score_slide,
  input  logic [2:0]  score_window,
  input  logic        score_token,
  input  logic        score_entry_end,
  input  logic        score_last,
  input  logic [3:0]  score_newest_slot,
  input  logic [7:0]  score_field_number,
  input  logic        score_window_full,
  input  logic        score_clear,

  // Configuration
  input  logic [31:0] cfg_cad_enter,
  input  logic [31:0] cfg_cad_exit,
  input  logic [3:0]  cfg_lock_enter,
  input  logic [3:0]  cfg_lock_exit,

  // Cadence state
  output logic        cad_next,
  output logic        cad_valid,
  output logic [2:0]  cad_channel,
  output logic [79:0] cad_bits,

  // Status
  output logic [7:0]  lock_global,
  output logic [7:0]  lock_change_pulse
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
  logic       c1_valid;
  logic       d1_valid;
  logic       t0_valid;
  logic       t1_valid;
  logic [6:0] post_valid;
  logic       gate_en_q;
  logic       unit_clk;

  // The window announces each word a cycle ahead, so the input register runs
  // on unit_clk too.
  always_ff @(posedge clk) begin
    if (!cadence_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= score_next | score_valid | c1_valid | d1_valid | t0_valid | t1_valid | (|post_valid);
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
  logic [2:0]  c1_channel;
  logic [4:0]  c1_entry;
  logic [3:0]  c1_slot;
  logic [31:0] c1_sp;
  logic [31:0] c1_comb;
  logic        c1_first;
  logic        c1_slide;
  logic [2:0]  c1_window;
  logic        c1_token;
  logic        c1_entry_end;
  logic        c1_last;
  logic [3:0]  c1_newest_slot;
  logic [7:0]  c1_number;
  logic        c1_full;
  logic        c1_clear;

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= score_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (score_valid) begin
      c1_channel     <= score_channel;
      c1_entry       <= score_entry;
      c1_slot        <= score_slot;
      c1_sp          <= score_sp;
      c1_comb        <= score_comb;
      c1_first       <= score_first;
      c1_slide       <= score_slide;
      c1_window      <= score_window;
      c1_token       <= score_token;
      c1_entry_end   <= score_entry_end;
      c1_last        <= score_last;
      c1_newest_slot <= score_newest_slot;
      c1_number      <= score_field_number;
      c1_full        <= score_window_full;
      c1_clear       <= score_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Word deltas
  // --------------------------------------------------------------------------
  // The last four words of an entry's first window are kept, ten fields
  // older than the slots that later windows of the batch add.
  logic        word;
  logic [31:0] old_sp_q   [4];
  logic [31:0] old_comb_q [4];
  logic [31:0] old_sp;
  logic [31:0] old_comb;
  logic [1:0]  old_index;

  assign word      = c1_valid & c1_full;
  assign old_index = 2'(c1_window - 3'd1);
  assign old_sp    = c1_slide ? old_sp_q[old_index]   : 32'd0;
  assign old_comb  = c1_slide ? old_comb_q[old_index] : 32'd0;

  always_ff @(posedge unit_clk) begin
    if (word & ~c1_slide) begin
      old_sp_q[0]   <= c1_sp;
      old_comb_q[0] <= c1_comb;
      for (int k = 1; k < 4; k++) begin
        old_sp_q[k]   <= old_sp_q[k-1];
        old_comb_q[k] <= old_comb_q[k-1];
      end
    end
  end

  logic               d1_word;
  logic               d1_first;
  logic [2:0]         d1_phase_slot;
  logic               d1_parity;
  logic signed [32:0] d1_delta_sp;
  logic signed [32:0] d1_delta_comb;

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      d1_valid <= 1'b0;
      d1_word  <= 1'b0;
    end else begin
      d1_valid <= c1_valid;
      d1_word  <= word;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word) begin
      d1_first      <= c1_first;
      d1_phase_slot <= (c1_slot >= 4'd5) ? 3'(c1_slot - 4'd5) : 3'(c1_slot);
      d1_parity     <= c1_slot[0];
      d1_delta_sp   <= $signed({1'b0, c1_sp})   - $signed({1'b0, old_sp});
      d1_delta_comb <= $signed({1'b0, c1_comb}) - $signed({1'b0, old_comb});
    end
  end

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------
  // The sums add a signed delta in every cycle of a batch. Each sum is kept
  // as a low half of 18 bits, an upper half and the low half's carry, which
  // the next addition adds into the upper half, so no addition carries
  // across bit 18 in one cycle. The fold stage adds the carry in.
  function automatic logic [36:0] carry_save_add(input logic [35:0] a, input logic carry,
                                                 input logic [35:0] b);
    logic [18:0] low;
    logic [17:0] high;
    low  = {1'b0, a[17:0]} + {1'b0, b[17:0]};
    high = a[35:18] + b[35:18] + 18'(carry);
    return {low[18], high, low[17:0]};
  endfunction

  function automatic logic [35:0] fold(input logic [35:0] a, input logic carry);
    return {a[35:18] + 18'(carry), a[17:0]};
  endfunction

  // The 5 L_p of stage 1 add each folded sum to itself shifted, with the
  // upper sum formed for both carries of the low half.
  function automatic logic [35:0] split_add(input logic [35:0] a, input logic [35:0] b);
    logic [18:0] low;
    logic [17:0] high;
    logic [17:0] high_carry;
    low        = {1'b0, a[17:0]} + {1'b0, b[17:0]};
    high       = a[35:18] + b[35:18];
    high_carry = a[35:18] + b[35:18] + 18'd1;
    return {low[18] ? high_carry : high, low[17:0]};
  endfunction

  logic [35:0] sum_m_q;
  logic [35:0] sum_k_q;
  logic [34:0] comb_parity_q [2];
  logic [32:0] sp_phase_q    [5];
  logic        sum_m_carry_q;
  logic        sum_k_carry_q;
  logic [1:0]  comb_parity_carry_q;
  logic [4:0]  sp_phase_carry_q;
  logic [35:0] delta_sp;
  logic [35:0] delta_comb;

  assign delta_sp   = 36'(d1_delta_sp);
  assign delta_comb = 36'(d1_delta_comb);

  // M, K, L_p and C_q restart with the first word of an entry
  always_ff @(posedge unit_clk) begin
    if (d1_word) begin
      if (d1_first) begin
        {sum_m_carry_q, sum_m_q} <= {1'b0, delta_sp};
        {sum_k_carry_q, sum_k_q} <= {1'b0, delta_comb};
      end else begin
        {sum_m_carry_q, sum_m_q} <= carry_save_add(sum_m_q, sum_m_carry_q, delta_sp);
        {sum_k_carry_q, sum_k_q} <= carry_save_add(sum_k_q, sum_k_carry_q, delta_comb);
      end
      for (int q = 0; q < 2; q++) begin
        logic [36:0] comb_next;
        comb_next = carry_save_add(36'(comb_parity_q[q]), comb_parity_carry_q[q], delta_comb);
        if (d1_first) begin
          comb_parity_q[q]       <= (d1_parity == 1'(q)) ? 35'(delta_comb) : 35'd0;
          comb_parity_carry_q[q] <= 1'b0;
        end else if (d1_parity == 1'(q)) begin
          comb_parity_q[q]       <= 35'(comb_next);
          comb_parity_carry_q[q] <= comb_next[36];
        end
      end
      for (int p = 0; p < 5; p++) begin
        logic [36:0] sp_next;
        sp_next = carry_save_add(36'(sp_phase_q[p]), sp_phase_carry_q[p], delta_sp);
        if (d1_first) begin
          sp_phase_q[p]       <= (d1_phase_slot == 3'(p)) ? 33'(delta_sp) : 33'd0;
          sp_phase_carry_q[p] <= 1'b0;
        end else if (d1_phase_slot == 3'(p)) begin
          sp_phase_q[p]       <= 33'(sp_next);
          sp_phase_carry_q[p] <= sp_next[36];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token stage
  // --------------------------------------------------------------------------
  // A token is a window of one entry that is complete, or a message.
  logic       token;
  logic [1:0] token_kind;
  logic       d1_token;
  logic [1:0] d1_kind;
  logic [2:0] d1_channel;
  logic [4:0] d1_entry;
  logic [2:0] d1_window;
  logic       d1_entry_end;
  logic       d1_last;
  logic [3:0] d1_newest_slot;
  logic [7:0] d1_number;

  assign token      = c1_valid & c1_token;
  assign token_kind = c1_full ? KIND_ENTRY : (c1_clear ? KIND_CLEAR : KIND_SHORT);

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      d1_token <= 1'b0;
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
    end else begin
      d1_token <= token;
      t0_valid <= d1_token;
      t1_valid <= t0_valid;
    end
  end

  logic [1:0] t0_kind;
  logic [2:0] t0_channel;
  logic [4:0] t0_entry;
  logic [2:0] t0_window;
  logic       t0_entry_end;
  logic       t0_last;
  logic [3:0] t0_newest_slot;
  logic [7:0] t0_number;
  logic [1:0] t1_kind;
  logic [2:0] t1_channel;
  logic [4:0] t1_entry;
  logic [2:0] t1_window;
  logic       t1_entry_end;
  logic       t1_last;
  logic [3:0] t1_newest_slot;
  logic [7:0] t1_number;

  always_ff @(posedge unit_clk) begin
    if (token) begin
      d1_kind        <= token_kind;
      d1_channel     <= c1_channel;
      d1_entry       <= c1_entry;
      d1_window      <= c1_window;
      d1_entry_end   <= c1_entry_end;
      d1_last        <= c1_last;
      d1_newest_slot <= c1_newest_slot;
      d1_number      <= c1_number;
    end
    if (d1_token) begin
      t0_kind        <= d1_kind;
      t0_channel     <= d1_channel;
      t0_entry       <= d1_entry;
      t0_window      <= d1_window;
      t0_entry_end   <= d1_entry_end;
      t0_last        <= d1_last;
      t0_newest_slot <= d1_newest_slot;
      t0_number      <= d1_number;
    end
    if (t0_valid) begin
      t1_kind        <= t0_kind;
      t1_channel     <= t0_channel;
      t1_entry       <= t0_entry;
      t1_window      <= t0_window;
      t1_entry_end   <= t0_entry_end;
      t1_last        <= t0_last;
      t1_newest_slot <= t0_newest_slot;
      t1_number      <= t0_number;
    end
  end

  // --------------------------------------------------------------------------
  // Post pipeline
  // --------------------------------------------------------------------------
  // post_valid[k] marks the token in stage k + 1
  logic [1:0] post_kind      [7];
  logic [2:0] post_channel   [7];
  logic [4:0] post_entry     [7];
  logic [2:0] post_window    [7];
  logic       post_entry_end [7];
  logic       post_last      [7];
  logic [3:0] post_newest    [7];
  logic [7:0] post_number    [7];

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[5:0], t1_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (t1_valid) begin
      post_kind[0]      <= t1_kind;
      post_channel[0]   <= t1_channel;
      post_entry[0]     <= t1_entry;
      post_window[0]    <= t1_window;
      post_entry_end[0] <= t1_entry_end;
      post_last[0]      <= t1_last;
      post_newest[0]    <= t1_newest_slot;
      post_number[0]    <= t1_number;
    end
    for (int k = 1; k < 7; k++) begin
      if (post_valid[k-1]) begin
        post_kind[k]      <= post_kind[k-1];
        post_channel[k]   <= post_channel[k-1];
        post_entry[k]     <= post_entry[k-1];
        post_window[k]    <= post_window[k-1];
        post_entry_end[k] <= post_entry_end[k-1];
        post_last[k]      <= post_last[k-1];
        post_newest[k]    <= post_newest[k-1];
        post_number[k]    <= post_number[k-1];
      end
    end
  end

  // Thresholds and counts, taken with the first window of a scoring. Its ten
  // words follow the token before it, so that token has reached stage 8 at
  // least, where it reads the counts before they change (checked below).
  logic        threshold_take;
  logic [31:0] enter_th_q;
  logic [31:0] exit_th_q;
  logic [3:0]  enter_count_q;
  logic [3:0]  exit_count_q;

  assign threshold_take = token & c1_full & (c1_entry == 5'd0) & (c1_window == 3'd0);

  always_ff @(posedge unit_clk) begin
    if (threshold_take) begin
      enter_th_q    <= cfg_cad_enter;
      exit_th_q     <= cfg_cad_exit;
      enter_count_q <= (cfg_lock_enter == 4'd0) ? 4'd1 : cfg_lock_enter;
      exit_count_q  <= (cfg_lock_exit == 4'd0) ? 4'd1 : cfg_lock_exit;
    end
  end

  // Fold stage: the sums as they stand after the token's last word, with
  // each low half's carry added into the upper half
  logic [35:0] f_m;
  logic [35:0] f_k;
  logic [32:0] f_l [5];
  logic [34:0] f_c [2];

  always_ff @(posedge unit_clk) begin
    if (t0_valid) begin
      f_m <= fold(sum_m_q, sum_m_carry_q);
      f_k <= fold(sum_k_q, sum_k_carry_q);
      for (int p = 0; p < 5; p++) begin
        f_l[p] <= 33'(fold(36'(sp_phase_q[p]), sp_phase_carry_q[p]));
      end
      for (int q = 0; q < 2; q++) begin
        f_c[q] <= 35'(fold(36'(comb_parity_q[q]), comb_parity_carry_q[q]));
      end
    end
  end

  // Stage 1: M, K, 5 L_p and 2 C_q
  logic [35:0] s1_m;
  logic [35:0] s1_k;
  logic [35:0] s1_l5 [5];
  logic [35:0] s1_c2 [2];

  always_ff @(posedge unit_clk) begin
    if (t1_valid) begin
      s1_m <= f_m;
      s1_k <= f_k;
      for (int p = 0; p < 5; p++) begin
        s1_l5[p] <= split_add({1'b0, f_l[p], 2'b00}, 36'(f_l[p]));
      end
      for (int q = 0; q < 2; q++) begin
        s1_c2[q] <= {f_c[q], 1'b0};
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

  assign exit_th = (post_entry[2] == 5'd16) ? exit_th_q : {4'd0, exit_th_q[31:4]};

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

  assign enter_th = (post_entry[5] == 5'd16) ? enter_th_q : {4'd0, enter_th_q[31:4]};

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
  logic [7:0] carry_state_q;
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

  // The first window of an entry steps the stored state, and each later
  // window of the batch the state that the window before it left.
  assign s8_state    = (post_window[6] == 3'd0) ? head_state[post_channel[6]] : carry_state_q;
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
      if (next_count >= 5'(enter_count_q)) begin
        new_lock    = 1'b1;
        new_counter = 4'd0;
      end else begin
        new_counter = 4'(next_count);
      end
    end else begin
      next_count = exit_ok ? 5'd0 : 5'(old_counter) + 5'd1;
      if (next_count >= 5'(exit_count_q)) begin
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

  // Lock states, one rotating ring of 17 per channel, turned by the last
  // window of each entry
  logic stage8_entry;
  logic stage8_clear;

  assign stage8_entry = post_valid[6] & (post_kind[6] == KIND_ENTRY);
  assign stage8_clear = post_valid[6] & (post_kind[6] == KIND_CLEAR);

  always_ff @(posedge unit_clk) begin
    if (stage8_entry) begin
      carry_state_q <= {new_lock, new_phase, new_counter};
    end
  end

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
      end else if (stage8_entry & post_entry_end[6] & (post_channel[6] == 3'(c))) begin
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
  logic [15:0][3:0] region_bits_q [5];

  always_ff @(posedge unit_clk) begin
    if (stage8_entry & (post_entry[6] != 5'd16)) begin
      region_bits_q[post_window[6]][post_entry[6][3:0]] <= {new_lock, report_phase};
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
        cad_bits <= {region_bits_q[post_window[6]], 1'b1, new_lock, report_position, report_phase, post_number[6]};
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
  // Windows after the first of an entry follow the one before them at once
  logic [2:0] post_prev_channel_q;
  logic [4:0] post_prev_entry_q;
  logic [2:0] post_prev_window_q;

  always_ff @(posedge unit_clk) begin
    if (post_valid[6]) begin
      post_prev_channel_q <= post_channel[6];
      post_prev_entry_q   <= post_entry[6];
      post_prev_window_q  <= post_window[6];
    end
  end

  always_ff @(posedge clk) begin
    if (cadence_rst_n_q) begin
      assert (!(stage8_entry && post_window[6] != 3'd0
                && (post_channel[6] != post_prev_channel_q || post_entry[6] != post_prev_entry_q
                    || post_window[6] != post_prev_window_q + 3'd1)));
      assert (!(threshold_take && (d1_token || t0_valid || t1_valid || (|post_valid[5:0]))));
      assert (gate_en_q || !(score_valid || c1_valid || d1_valid || t0_valid || t1_valid || (|post_valid) || cad_valid
                             || (|lock_change_pulse)));
    end
  end

endmodule
