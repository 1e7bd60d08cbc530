// ============================================================================
// cmd_window.sv : ten-field window in eight 256x64 macros
// ============================================================================

module cmd_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Final entries
  input  logic        final_next,
  input  logic        final_valid,
  input  logic [2:0]  final_channel,
  input  logic [3:0]  final_region,
  input  logic [31:0] final_sp,
  input  logic [31:0] final_comb,

  // Field starts
  input  logic        field_start_next,
  input  logic        field_start_valid,
  input  logic [2:0]  field_start_channel,
  input  logic [7:0]  field_start_number,
  input  logic        field_start_fresh,

  // Window stream
  output logic        score_next,
  output logic        score_valid,
  output logic [2:0]  score_channel,
  output logic [4:0]  score_entry,
  output logic [3:0]  score_slot,
  output logic [31:0] score_sp,
  output logic [31:0] score_comb,
  output logic        score_first,
  output logic        score_last,
  output logic [3:0]  score_newest_slot,
  output logic [7:0]  score_field_number,
  output logic        score_window_full,
  output logic        score_clear
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic window_rst_n_q;

  always_ff @(posedge clk) begin
    window_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic       gate_en_q;
  logic       unit_clk;
  logic       w1_valid;
  logic       w2_valid;
  logic       run_q;
  logic [7:0] pending;
  logic       r1_valid;

  // The run and the pending requests stand in for the read and message issues,
  // so the enable needs no arbiter. The gate opens in a few more cycles.
  // Finals and field starts are announced a cycle ahead by the units before,
  // so that every register of the unit can run on unit_clk.
  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= final_next | final_valid | w1_valid | w2_valid | field_start_next | field_start_valid
                 | run_q | (|pending) | r1_valid;
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic [3:0]  count_q         [8];
  logic [7:0]  newest_number_q [8];
  logic [63:0] global_q        [8];
  logic [7:0]  restart_q;
  logic [7:0]  score_pending_q;
  logic [7:0]  clear_pending_q;

  logic [3:0]  newest_slot     [8];
  logic [3:0]  newest_phys     [8];
  logic [7:0]  slot_base       [8];
  logic [7:0]  newest_base     [8];
  logic [7:0]  window_full;

  logic        w1_region_last;
  logic [2:0]  w1_channel;
  logic [2:0]  w2_channel;

  logic        pick;
  logic [7:0]  pick_select;
  logic [2:0]  pick_channel;

  // --------------------------------------------------------------------------
  // Stage 1: final entry
  // --------------------------------------------------------------------------
  logic [3:0]  w1_region;
  logic [63:0] w1_entry;
  logic [7:0]  w1_base_select;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= final_valid;
    end
  end

  // One-hot choice of the running sum, empty when the sum restarts
  always_ff @(posedge unit_clk) begin
    if (final_valid) begin
      w1_channel     <= final_channel;
      w1_region      <= final_region;
      w1_entry       <= {final_comb, final_sp};
      w1_base_select <= (8'h01 << final_channel) & ~restart_q;
    end
  end

  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (!(final_valid && w1_valid && final_channel == w1_channel));
    end
  end

  assign w1_region_last = (w1_region == 4'd15);

  // --------------------------------------------------------------------------
  // Stage 2: global sums, low halves
  // --------------------------------------------------------------------------
  logic [31:0] base_low;
  logic [16:0] low_sp;
  logic [16:0] low_comb;
  logic        w2_add_valid;
  logic [7:0]  w2_base_select;
  logic [31:0] w2_entry_high;
  logic [1:0]  w2_carry;

  // Finals of one channel are at least W/4 >= 4 cycles apart, so the running
  // sum taken here is never one that stages 2 and 3 are still updating.
  always_comb begin
    base_low = '0;
    for (int c = 0; c < 8; c++) begin
      base_low = base_low | ({global_q[c][47:32], global_q[c][15:0]} & {32{w1_base_select[c]}});
    end
  end

  assign low_sp   = {1'b0, base_low[15:0]}  + {1'b0, w1_entry[15:0]};
  assign low_comb = {1'b0, base_low[31:16]} + {1'b0, w1_entry[47:32]};

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      w2_valid     <= 1'b0;
      w2_add_valid <= 1'b0;
    end else begin
      w2_valid     <= w1_valid & w1_region_last;
      w2_add_valid <= w1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (w1_valid) begin
      w2_channel     <= w1_channel;
      w2_base_select <= w1_base_select;
      w2_entry_high  <= {w1_entry[63:48], w1_entry[31:16]};
      w2_carry       <= {low_comb[16], low_sp[16]};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: global sums, high halves
  // --------------------------------------------------------------------------
  logic [31:0] base_high;
  logic [15:0] high_sp;
  logic [15:0] high_comb;

  always_comb begin
    base_high = '0;
    for (int c = 0; c < 8; c++) begin
      base_high = base_high | ({global_q[c][63:48], global_q[c][31:16]} & {32{w2_base_select[c]}});
    end
  end

  assign high_sp   = base_high[15:0]  + w2_entry_high[15:0]  + 16'(w2_carry[0]);
  assign high_comb = base_high[31:16] + w2_entry_high[31:16] + 16'(w2_carry[1]);

  // --------------------------------------------------------------------------
  // Completion and channel updates
  // --------------------------------------------------------------------------
  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        start;
    logic        complete;
    logic [3:0]  slot;
    logic [3:0]  phys;
    logic [3:0]  count;
    logic [7:0]  number;
    logic [7:0]  newest_number;
    logic [31:0] sum_low;
    logic [31:0] sum_high;

    assign start    = field_start_valid & (field_start_channel == 3'(c));
    assign complete = w2_valid & (w2_channel == 3'(c));

    // Field counter, valid count and physical slot
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        slot  <= 4'd0;
        phys  <= 4'd0;
        count <= 4'd0;
      end else if (start & field_start_fresh) begin
        slot  <= 4'd0;
        phys  <= 4'd0;
        count <= 4'd0;
      end else if (complete) begin
        slot  <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
        phys  <= (phys == 4'd14) ? 4'd0 : phys + 4'd1;
        count <= (count == 4'd10) ? 4'd10 : count + 4'd1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        number        <= 8'd0;
        newest_number <= 8'd0;
      end else begin
        if (start) begin
          number <= field_start_number;
        end
        if (complete) begin
          newest_number <= number;
        end
      end
    end

    // Global sums restart with each field
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        restart_q[c] <= 1'b1;
      end else if (start) begin
        restart_q[c] <= 1'b1;
      end else if (w1_valid & (w1_channel == 3'(c))) begin
        restart_q[c] <= 1'b0;
      end
    end

    // Running sums, {comb, sp} in 16-bit halves
    always_ff @(posedge unit_clk) begin
      if (w1_valid & (w1_channel == 3'(c))) begin
        sum_low <= {low_comb[15:0], low_sp[15:0]};
      end
    end

    always_ff @(posedge unit_clk) begin
      if (w2_add_valid & (w2_channel == 3'(c))) begin
        sum_high <= {high_comb, high_sp};
      end
    end

    // Scoring requests
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        score_pending_q[c] <= 1'b0;
        clear_pending_q[c] <= 1'b0;
      end else begin
        if (complete) begin
          score_pending_q[c] <= 1'b1;
        end else if ((start & field_start_fresh) | (pick & pick_select[c] & ~clear_pending_q[c])) begin
          score_pending_q[c] <= 1'b0;
        end
        if (start & field_start_fresh) begin
          clear_pending_q[c] <= 1'b1;
        end else if (pick & pick_select[c]) begin
          clear_pending_q[c] <= 1'b0;
        end
      end
    end

    assign count_q[c]         = count;
    assign newest_number_q[c] = newest_number;
    assign global_q[c]        = {sum_high[31:16], sum_low[31:16], sum_high[15:0], sum_low[15:0]};

    // Newest complete field and slot bases, 17 entries a slot
    assign newest_slot[c] = (slot == 4'd0) ? 4'd9 : slot - 4'd1;
    assign newest_phys[c] = (phys == 4'd0) ? 4'd14 : phys - 4'd1;
    assign slot_base[c]   = {phys, 4'd0} + 8'(phys);
    assign newest_base[c] = {newest_phys[c], 4'd0} + 8'(newest_phys[c]);
    assign window_full[c] = ~clear_pending_q[c] & (count == 4'd10);
  end

  // --------------------------------------------------------------------------
  // Scoring arbiter
  // --------------------------------------------------------------------------
  logic [7:0] above_q;
  logic [7:0] pending_above;
  logic [7:0] first_above;
  logic [7:0] first_pending;
  logic       pick_found;

  // Round robin from the channel after the last one served
  assign pending       = score_pending_q | clear_pending_q;
  assign pending_above = pending & above_q;
  assign first_above   = pending_above & (~pending_above + 8'd1);
  assign first_pending = pending & (~pending + 8'd1);
  assign pick_select   = (pending_above != 8'h00) ? first_above : first_pending;
  assign pick_found    = (pending != 8'h00);

  always_comb begin
    pick_channel = 3'd0;
    for (int c = 0; c < 8; c++) begin
      pick_channel = pick_channel | (3'(c) & {3{pick_select[c]}});
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      above_q <= 8'h00;
    end else if (pick) begin
      above_q <= 8'hFE << pick_channel;
    end
  end

  // Picked channel's state
  logic       pick_clear;
  logic       pick_full;
  logic [3:0] pick_slot;
  logic [3:0] pick_phys;
  logic [7:0] pick_base;
  logic [7:0] pick_number;

  always_comb begin
    pick_clear  = |(pick_select & clear_pending_q);
    pick_full   = |(pick_select & window_full);
    pick_slot   = 4'd0;
    pick_phys   = 4'd0;
    pick_base   = 8'd0;
    pick_number = 8'd0;
    for (int c = 0; c < 8; c++) begin
      pick_slot   = pick_slot   | (newest_slot[c]     & {4{pick_select[c]}});
      pick_phys   = pick_phys   | (newest_phys[c]     & {4{pick_select[c]}});
      pick_base   = pick_base   | (newest_base[c]     & {8{pick_select[c]}});
      pick_number = pick_number | (newest_number_q[c] & {8{pick_select[c]}});
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  logic [2:0] ctx_channel;
  logic [3:0] ctx_newest_slot;
  logic [3:0] ctx_newest_phys;
  logic [7:0] ctx_number;

  logic [4:0] entry_q;
  logic [3:0] age_q;
  logic [3:0] read_slot_q;
  logic [3:0] read_phys_q;
  logic [7:0] read_address_q;
  logic [7:0] row_address_q;
  logic       first_word_q;
  logic       read_last;
  logic       read_issue;
  logic       message_issue;
  logic       collide;
  logic [7:0] read_step;
  logic [7:0] read_address_next;

  assign pick = ~run_q & pick_found;

  always_ff @(posedge unit_clk) begin
    if (pick) begin
      ctx_channel     <= pick_channel;
      ctx_newest_slot <= pick_slot;
      ctx_newest_phys <= pick_phys;
      ctx_number      <= pick_clear ? 8'd0 : pick_number;
    end
  end

  // Window writes take the port first and the read waits
  assign collide       = (final_valid & (final_channel == ctx_channel)) | (w2_valid & (w2_channel == ctx_channel));
  assign read_issue    = run_q & ~collide;
  assign read_last     = (entry_q == 5'd16) & (age_q == 4'd9);
  assign message_issue = pick & ~pick_full;

  // Next word address, one slot older or the next entry of the newest slot
  assign read_step         = (age_q == 4'd9) ? row_address_q + 8'd1 :
                             (read_phys_q == 4'd0) ? read_address_q + 8'd238 : read_address_q - 8'd17;
  assign read_address_next = read_issue ? read_step : read_address_q;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      run_q <= 1'b0;
    end else if (pick & pick_full) begin
      run_q <= 1'b1;
    end else if (read_issue & read_last) begin
      run_q <= 1'b0;
    end
  end

  // Between runs the sequencer takes the start of any pick, so that its
  // select is the run flag rather than the arbiter. Only a full pick starts.
  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      entry_q        <= 5'd0;
      age_q          <= 4'd0;
      read_slot_q    <= 4'd0;
      read_phys_q    <= 4'd0;
      read_address_q <= 8'd0;
      row_address_q  <= 8'd0;
      first_word_q   <= 1'b0;
    end else if (!run_q) begin
      if (pick_found) begin
        entry_q        <= 5'd0;
        age_q          <= 4'd0;
        read_slot_q    <= pick_slot;
        read_phys_q    <= pick_phys;
        read_address_q <= pick_base;
        row_address_q  <= pick_base;
        first_word_q   <= 1'b1;
      end
    end else if (read_issue) begin
      first_word_q   <= 1'b0;
      read_address_q <= read_step;
      if (age_q == 4'd9) begin
        entry_q       <= entry_q + 5'd1;
        age_q         <= 4'd0;
        read_slot_q   <= ctx_newest_slot;
        read_phys_q   <= ctx_newest_phys;
        row_address_q <= read_step;
      end else begin
        age_q       <= age_q + 4'd1;
        read_slot_q <= (read_slot_q == 4'd0) ? 4'd9 : read_slot_q - 4'd1;
        read_phys_q <= (read_phys_q == 4'd0) ? 4'd14 : read_phys_q - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------
  logic [63:0] read_data     [8];
  logic [63:0] write_data    [8];
  logic [7:0]  macro_address [8];
  logic [7:0]  macro_reading;
  logic [7:0]  macro_writing;

  // Every macro input is registered, so each port operation is chosen a cycle
  // ahead and writes land one cycle after the final or the completion. A read
  // that waits for such a write was already taken the cycle before and is
  // served from the held word, or from the written word on the same address.
  // The first word of a channel that may be picked next is read ahead in the
  // same way. Finals of a channel are at least four cycles apart, so writes to
  // one macro never come in consecutive cycles.
  for (genvar c = 0; c < 8; c++) begin : g_macro
    logic        final_write;
    logic        global_write;
    logic        run_read;
    logic        first_read;
    logic        write_next;
    logic        read_next;
    logic [7:0]  address_next;
    logic        ce_q;
    logic        we_q;
    logic        take_global_q;
    logic [7:0]  address_q;

    assign final_write  = final_valid & (final_channel == 3'(c));
    assign global_write = w2_valid & (w2_channel == 3'(c));
    assign run_read     = run_q & (ctx_channel == 3'(c)) & ~(read_issue & read_last);
    assign first_read   = (~run_q | read_last) & (score_pending_q[c] | global_write) &
                          ((count_q[c] == 4'd10) | (global_write & (count_q[c] == 4'd9)));
    assign write_next   = final_write | global_write;
    assign read_next    = run_read | first_read;

    always_comb begin
      if (final_write) begin
        address_next = slot_base[c] + 8'(final_region);
      end else if (global_write) begin
        address_next = slot_base[c] + 8'd16;
      end else if (run_read) begin
        address_next = read_address_next;
      end else begin
        address_next = newest_base[c];
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= write_next | read_next;
        we_q <= write_next;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (write_next | read_next) begin
        address_q <= address_next;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (write_next) begin
        take_global_q <= ~final_write;
      end
    end

    always_ff @(posedge clk) begin
      if (window_rst_n_q) begin
        assert (!(write_next && we_q));
        assert (!(final_write && global_write));
        assert (gate_en_q || !(write_next || read_next || ce_q || we_q));
      end
    end

    assign write_data[c]    = take_global_q ? global_q[c] : w1_entry;
    assign macro_address[c] = address_q;
    assign macro_reading[c] = ce_q & ~we_q;
    assign macro_writing[c] = we_q;

    cmd_sram_256x64 u_slots (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (address_q),
      .wdata (write_data[c]),
      .rdata (read_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic [63:0] read_word;
  logic        read_direct;
  logic        write_hit;
  logic [63:0] held_word_q;

  // Word of a read taken early
  assign read_word   = read_data[ctx_channel];
  assign read_direct = macro_reading[ctx_channel];
  assign write_hit   = macro_writing[ctx_channel] & (macro_address[ctx_channel] == read_address_q);

  always_ff @(posedge unit_clk) begin
    if (run_q & ~read_direct) begin
      held_word_q <= write_hit ? write_data[ctx_channel] : read_word;
    end
  end

  logic       r1_message;
  logic [2:0] r1_channel;
  logic [4:0] r1_entry;
  logic [3:0] r1_slot;
  logic       r1_first;
  logic       r1_last;
  logic       r1_clear;
  logic       r1_full;
  logic       r1_held;
  logic [3:0] r1_newest_slot;
  logic [7:0] r1_number;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= read_issue | message_issue;
    end
  end

  // The stage loads in every cycle of a run or a request, so its enable needs
  // neither the collision nor the arbiter. r1_valid marks the issued words.
  always_ff @(posedge unit_clk) begin
    if (run_q) begin
      r1_message     <= 1'b0;
      r1_channel     <= ctx_channel;
      r1_entry       <= entry_q;
      r1_slot        <= read_slot_q;
      r1_first       <= first_word_q;
      r1_last        <= read_last;
      r1_clear       <= 1'b0;
      r1_full        <= 1'b1;
      r1_held        <= ~read_direct;
      r1_newest_slot <= ctx_newest_slot;
      r1_number      <= ctx_number;
    end else if (pick_found) begin
      r1_message     <= 1'b1;
      r1_channel     <= pick_channel;
      r1_entry       <= 5'd0;
      r1_slot        <= 4'd0;
      r1_first       <= 1'b1;
      r1_last        <= 1'b1;
      r1_clear       <= pick_clear;
      r1_full        <= 1'b0;
      r1_held        <= 1'b0;
      r1_newest_slot <= pick_slot;
      r1_number      <= pick_clear ? 8'd0 : pick_number;
    end
  end

  logic [63:0] r1_word;

  assign r1_word = r1_held ? held_word_q : read_word;
  assign score_next = r1_valid;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= r1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (r1_valid) begin
      score_channel      <= r1_channel;
      score_entry        <= r1_entry;
      score_slot         <= r1_slot;
      score_sp           <= r1_message ? 32'd0 : r1_word[31:0];
      score_comb         <= r1_message ? 32'd0 : r1_word[63:32];
      score_first        <= r1_first;
      score_last         <= r1_last;
      score_newest_slot  <= r1_newest_slot;
      score_field_number <= r1_number;
      score_window_full  <= r1_full;
      score_clear        <= r1_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Gate check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (gate_en_q || !(final_valid || w1_valid || w2_valid || w2_add_valid || field_start_valid || run_q
                             || pick_found || r1_valid || score_valid));
    end
  end

endmodule
