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
  logic       t0_valid;
  logic [6:0] post_valid;
  logic       gate_en_q;
  logic       unit_clk;

  // The window announces each word a cycle ahead, so the input register runs
  // on unit_clk too.
  always_ff @(posedge clk) begin
    if (!cadence_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= score_next | score_valid | c1_valid | t0_valid | (|post_valid);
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
      c1_last        <= score_last;
      c1_newest_slot <= score_newest_slot;
      c1_number      <= score_field_number;
      c1_full        <= score_window_full;
      c1_clear       <= score_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Window sums
  // --------------------------------------------------------------------------
  logic        word;
  logic [3:0]  age_q;
  logic [3:0]  age;
  logic [2:0]  phase_slot;
  logic        entry_done;

  logic [35:0] sum_m_q;
  logic [35:0] sum_k_q;
  logic [34:0] comb_parity_q [2];
  logic [32:0] sp_phase_q    [5];
  logic [31:0] sp_delay_q    [5];

  assign word       = c1_valid & c1_full;
  assign age        = c1_first ? 4'd0 : age_q;
  assign phase_slot = (c1_slot >= 4'd5) ? 3'(c1_slot - 4'd5) : 3'(c1_slot);
  assign entry_done = word & (age == 4'd9);

  // Word position within the entry
  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      age_q <= 4'd0;
    end else if (word) begin
      age_q <= (age == 4'd9) ? 4'd0 : age + 4'd1;
    end
  end

  // M, K and C_q accumulate, L_p pairs each word with the one five words back
  always_ff @(posedge unit_clk) begin
    if (word) begin
      sum_m_q <= ((age == 4'd0) ? 36'd0 : sum_m_q) + 36'(c1_sp);
      sum_k_q <= ((age == 4'd0) ? 36'd0 : sum_k_q) + 36'(c1_comb);
      comb_parity_q[c1_slot[0]] <= ((age < 4'd2) ? 35'd0 : comb_parity_q[c1_slot[0]]) + 35'(c1_comb);
      if (age >= 4'd5) begin
        sp_phase_q[phase_slot] <= 33'(c1_sp) + 33'(sp_delay_q[4]);
      end
      sp_delay_q[0] <= c1_sp;
      for (int k = 1; k < 5; k++) begin
        sp_delay_q[k] <= sp_delay_q[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Token stage
  // --------------------------------------------------------------------------
  logic       token;
  logic [1:0] token_kind;
  logic [1:0] t0_kind;
  logic [2:0] t0_channel;
  logic [4:0] t0_entry;
  logic       t0_last;
  logic [3:0] t0_newest_slot;
  logic [7:0] t0_number;

  assign token      = entry_done | (c1_valid & ~c1_full);
  assign token_kind = c1_full ? KIND_ENTRY : (c1_clear ? KIND_CLEAR : KIND_SHORT);

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= token;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (token) begin
      t0_kind        <= token_kind;
      t0_channel     <= c1_channel;
      t0_entry       <= c1_entry;
      t0_last        <= c1_last;
      t0_newest_slot <= c1_newest_slot;
      t0_number      <= c1_number;
    end
  end

  // --------------------------------------------------------------------------
  // Post pipeline
  // --------------------------------------------------------------------------
  // post_valid[k] marks the token in stage k + 1
  logic [1:0] post_kind    [7];
  logic [2:0] post_channel [7];
  logic [4:0] post_entry   [7];
  logic       post_last    [7];
  logic [3:0] post_newest  [7];
  logic [7:0] post_number  [7];

  always_ff @(posedge unit_clk) begin
    if (!cadence_rst_n_q) begin
      post_valid <= '0;
    end else begin
      post_valid <= {post_valid[5:0], t0_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (t0_valid) begin
      post_kind[0]    <= t0_kind;
      post_channel[0] <= t0_channel;
      post_entry[0]   <= t0_entry;
      post_last[0]    <= t0_last;
      post_newest[0]  <= t0_newest_slot;
      post_number[0]  <= t0_number;
    end
    for (int k = 1; k < 7; k++) begin
      if (post_valid[k-1]) begin
        post_kind[k]    <= post_kind[k-1];
        post_channel[k] <= post_channel[k-1];
        post_entry[k]   <= post_entry[k-1];
        post_last[k]    <= post_last[k-1];
        post_newest[k]  <= post_newest[k-1];
        post_number[k]  <= post_number[k-1];
      end
    end
  end

  // Stage 1: M, K, 5 L_p and 2 C_q
  logic [35:0] s1_m;
  logic [35:0] s1_k;
  logic [35:0] s1_l5 [5];
  logic [35:0] s1_c2 [2];

  always_ff @(posedge unit_clk) begin
    if (t0_valid) begin
      s1_m <= sum_m_q;
      s1_k <= sum_k_q;
      for (int p = 0; p < 5; p++) begin
        s1_l5[p] <= {1'b0, sp_phase_q[p], 2'b00} + 36'(sp_phase_q[p]);
      end
      for (int q = 0; q < 2; q++) begin
        s1_c2[q] <= {comb_parity_q[q], 1'b0};
      end
    end
  end

  // Stage 2: M - 5 L_p and K - 2 C_q
  logic signed [36:0] s2_d [7];

  always_ff @(posedge unit_clk) begin
    if (post_valid[0]) begin
      for (int p = 0; p < 5; p++) begin
        s2_d[p] <= $signed({1'b0, s1_m}) - $signed({1'b0, s1_l5[p]});
      end
      for (int q = 0; q < 2; q++) begin
        s2_d[5+q] <= $signed({1'b0, s1_k}) - $signed({1'b0, s1_c2[q]});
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

  // Stage 4: stored state and first compare level
  logic [7:0]         head_state [8];
  logic [7:0]         stored_state;
  logic [7:0]         s4_state;
  logic signed [39:0] s4_stored_score;
  logic [2:0]         s4_phase [3];
  logic signed [39:0] s4_score [4];

  assign stored_state = head_state[post_channel[2]];

  // A later phase replaces an earlier one only on a strictly higher score
  always_ff @(posedge unit_clk) begin
    if (post_valid[2]) begin
      s4_state        <= stored_state;
      s4_stored_score <= s3_score[stored_state[6:4]];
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
  logic [7:0]         s5_state;
  logic signed [39:0] s5_stored_score;
  logic [2:0]         s5_phase [2];
  logic signed [39:0] s5_score [2];

  always_ff @(posedge unit_clk) begin
    if (post_valid[3]) begin
      s5_state        <= s4_state;
      s5_stored_score <= s4_stored_score;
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
  logic [7:0]         s6_state;
  logic signed [39:0] s6_stored_score;
  logic [2:0]         s6_best;
  logic signed [39:0] s6_best_score;

  always_ff @(posedge unit_clk) begin
    if (post_valid[4]) begin
      s6_state        <= s5_state;
      s6_stored_score <= s5_stored_score;
      if (s5_score[1] > s5_score[0]) begin
        s6_best       <= s5_phase[1];
        s6_best_score <= s5_score[1];
      end else begin
        s6_best       <= s5_phase[0];
        s6_best_score <= s5_score[0];
      end
    end
  end

  // Thresholds, taken with the first entry of each scoring
  logic [31:0] enter_th_q;
  logic [31:0] exit_th_q;
  logic [3:0]  enter_count_q;
  logic [3:0]  exit_count_q;

  always_ff @(posedge unit_clk) begin
    if (post_valid[4] & (post_kind[4] == KIND_ENTRY) & (post_entry[4] == 5'd0)) begin
      enter_th_q    <= cfg_cad_enter;
      exit_th_q     <= cfg_cad_exit;
      enter_count_q <= (cfg_lock_enter == 4'd0) ? 4'd1 : cfg_lock_enter;
      exit_count_q  <= (cfg_lock_exit == 4'd0) ? 4'd1 : cfg_lock_exit;
    end
  end

  // Stage 7: threshold compares
  logic [31:0] enter_th;
  logic [31:0] exit_th;
  logic [7:0]  s7_state;
  logic [2:0]  s7_best;
  logic        s7_enter_ok;
  logic        s7_exit_ok;

  assign enter_th = (post_entry[5] == 5'd16) ? enter_th_q : {4'd0, enter_th_q[31:4]};
  assign exit_th  = (post_entry[5] == 5'd16) ? exit_th_q  : {4'd0, exit_th_q[31:4]};

  always_ff @(posedge unit_clk) begin
    if (post_valid[5]) begin
      s7_state    <= s6_state;
      s7_best     <= s6_best;
      s7_enter_ok <= (s6_best_score >= $signed({8'd0, enter_th}));
      s7_exit_ok  <= (s6_stored_score >= $signed({8'd0, exit_th}));
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: lock update
  // --------------------------------------------------------------------------
  logic       old_lock;
  logic [2:0] old_phase;
  logic [3:0] old_counter;
  logic       new_lock;
  logic [2:0] new_phase;
  logic [3:0] new_counter;
  logic [4:0] next_count;
  logic [2:0] report_phase;
  logic [2:0] report_position;
  logic [3:0] position_sum;
  logic [3:0] newest_slot;

  assign old_lock    = s7_state[7];
  assign old_phase   = s7_state[6:4];
  assign old_counter = s7_state[3:0];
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
      next_count = s7_exit_ok ? 5'd0 : 5'(old_counter) + 5'd1;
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

  // Lock states, one rotating ring of 17 per channel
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
  // Gate check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (cadence_rst_n_q) begin
      assert (gate_en_q || !(score_valid || c1_valid || t0_valid || (|post_valid) || cad_valid
                             || (|lock_change_pulse)));
    end
  end

endmodule
