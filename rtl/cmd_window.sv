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
  output logic        score_slide,
  output logic [2:0]  score_window,
  output logic        score_token,
  output logic        score_entry_end,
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
  logic       r2_valid;

  // Finals and field starts are announced a cycle ahead by the units before,
  // so that every register of the unit can run on unit_clk.
  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= final_next | final_valid | w1_valid | w2_valid | field_start_next | field_start_valid
                 | run_q | (|pending) | r1_valid | r2_valid;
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
  logic [7:0]  restart_q;
  logic [7:0]  restart_next;
  logic [7:0]  regions_final;
  logic [7:0]  fresh_start;
  logic [7:0]  clear_pending_q;
  logic [7:0]  short_pending_q;
  logic [63:0] global_q        [8];
  logic [3:0]  slot_q          [8];
  logic [3:0]  phys_q          [8];
  logic [7:0]  short_number_q  [8];
  logic [2:0]  queue_count_q   [8];
  logic [2:0]  queue_head_q    [8];
  logic [7:0]  queue_number_q  [8][5];
  logic [7:0]  slot_base       [8];

  logic        w1_region_last;
  logic [2:0]  w1_channel;
  logic [2:0]  w2_channel;

  logic        pick;
  logic [7:0]  pick_select;
  logic [2:0]  pick_channel;
  logic        batch_done;

  logic [2:0]  ctx_channel;
  logic [2:0]  ctx_count;

  // --------------------------------------------------------------------------
  // Stage 1: final entry
  // --------------------------------------------------------------------------
  logic [3:0]  w1_region;
  logic [63:0] w1_entry;
  logic [7:0]  w1_base_select;
  logic        w1_complete;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= final_valid;
    end
  end

  // One-hot choice of the running sum, empty when the sum restarts. The
  // restart flag is taken as it stands after this cycle, so that a final in
  // the stage now is counted by a final of the same channel one cycle behind.
  always_ff @(posedge unit_clk) begin
    if (final_valid) begin
      w1_channel     <= final_channel;
      w1_region      <= final_region;
      w1_entry       <= {final_comb, final_sp};
      w1_base_select <= (8'h01 << final_channel) & ~restart_next;
    end
  end

  assign w1_region_last = (w1_region == 4'd15);
  assign w1_complete    = w1_valid & w1_region_last & regions_final[w1_channel];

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

  // A final one cycle behind another of its channel reads the low halves
  // written by it, and the high halves a cycle later, so the halves stay paired.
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
      w2_valid     <= w1_complete;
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
    logic        push;
    logic        pop;
    logic [3:0]  slot;
    logic [3:0]  phys;
    logic [3:0]  count;
    logic [7:0]  number;
    logic [14:0] final_mask;
    logic [31:0] sum_low;
    logic [31:0] sum_high;
    logic [2:0]  queue_count;
    logic [2:0]  queue_head;
    logic [3:0]  push_index;
    logic [3:0]  pop_head;

    assign start          = field_start_valid & (field_start_channel == 3'(c));
    assign fresh_start[c] = start & field_start_fresh;
    assign complete       = w2_valid & (w2_channel == 3'(c));

    // Field counter, valid count and physical slot
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        slot  <= 4'd0;
        phys  <= 4'd0;
        count <= 4'd0;
      end else if (fresh_start[c]) begin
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
      if (start) begin
        number <= field_start_number;
      end
    end

    // Regions 0 to 14 final in the current field
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        final_mask <= '0;
      end else if (start) begin
        final_mask <= '0;
      end else if (final_valid & (final_channel == 3'(c)) & (final_region != 4'd15)) begin
        final_mask[final_region] <= 1'b1;
      end
    end

    assign regions_final[c] = &final_mask;

    // Global sums restart with each field
    assign restart_next[c] = start | (restart_q[c] & ~(w1_valid & (w1_channel == 3'(c))));

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        restart_q[c] <= 1'b1;
      end else begin
        restart_q[c] <= restart_next[c];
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

    // Scoring queue: the field numbers of complete fields with v = 10 that
    // are not yet scored, those of the batch being read included. A field
    // with v < 10 leaves only its number for a short state.
    assign push       = complete & (count >= 4'd9);
    assign pop        = batch_done & (ctx_channel == 3'(c));
    assign push_index = 4'(queue_head) + 4'(queue_count);
    assign pop_head   = 4'(queue_head) + 4'(ctx_count);

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        queue_count <= 3'd0;
        queue_head  <= 3'd0;
      end else if (fresh_start[c]) begin
        queue_count <= 3'd0;
        queue_head  <= 3'd0;
      end else begin
        queue_count <= queue_count + 3'(push) - (pop ? ctx_count : 3'd0);
        if (pop) begin
          queue_head <= 3'((pop_head >= 4'd5) ? pop_head - 4'd5 : pop_head);
        end
      end
    end

    always_ff @(posedge unit_clk) begin
      if (push) begin
        queue_number_q[c][3'((push_index >= 4'd5) ? push_index - 4'd5 : push_index)] <= number;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (complete & ~push) begin
        short_number_q[c] <= number;
      end
    end

    // Scoring requests
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        short_pending_q[c] <= 1'b0;
        clear_pending_q[c] <= 1'b0;
      end else begin
        if (fresh_start[c]) begin
          short_pending_q[c] <= 1'b0;
        end else if (complete & ~push) begin
          short_pending_q[c] <= 1'b1;
        end else if (pick & pick_select[c] & ~clear_pending_q[c]) begin
          short_pending_q[c] <= 1'b0;
        end
        if (fresh_start[c]) begin
          clear_pending_q[c] <= 1'b1;
        end else if (pick & pick_select[c]) begin
          clear_pending_q[c] <= 1'b0;
        end
      end
    end

    // Six pending fields would need a sixteenth slot
    always_ff @(posedge clk) begin
      if (window_rst_n_q) begin
        assert (!(push && queue_count == 3'd5 && !pop));
      end
    end

    assign slot_q[c]        = slot;
    assign phys_q[c]        = phys;
    assign queue_count_q[c] = queue_count;
    assign queue_head_q[c]  = queue_head;
    assign global_q[c]      = {sum_high[31:16], sum_low[31:16], sum_high[15:0], sum_low[15:0]};
    assign slot_base[c]     = {phys, 4'd0} + 8'(phys);
    assign pending[c]       = ~fresh_start[c] & (clear_pending_q[c] | short_pending_q[c] | (queue_count != 3'd0));
  end

  // --------------------------------------------------------------------------
  // Scoring arbiter
  // --------------------------------------------------------------------------
  logic [7:0] above_q;
  logic [7:0] message;
  logic [7:0] queued   [5];
  logic [7:0] eligible;
  logic [7:0] pending_above;
  logic [7:0] first_above;
  logic [7:0] first_pending;
  logic [7:0] choice_next;
  logic [7:0] choice_q;
  logic       pick_found;

  // Messages first, then the channels with the most pending fields, so that
  // no channel needs a sixteenth slot while others are scored
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      message[c] = ~fresh_start[c] & (clear_pending_q[c] | (short_pending_q[c] & (queue_count_q[c] == 3'd0)));
      for (int k = 0; k < 5; k++) begin
        queued[k][c] = ~fresh_start[c] & (queue_count_q[c] > 3'(k));
      end
    end
    if (message != 8'h00) begin
      eligible = message;
    end else if (queued[4] != 8'h00) begin
      eligible = queued[4];
    end else if (queued[3] != 8'h00) begin
      eligible = queued[3];
    end else if (queued[2] != 8'h00) begin
      eligible = queued[2];
    end else if (queued[1] != 8'h00) begin
      eligible = queued[1];
    end else begin
      eligible = queued[0];
    end
  end

  // Round robin from the channel after the last one served
  assign pending_above = eligible & above_q;
  assign first_above   = pending_above & (~pending_above + 8'd1);
  assign first_pending = eligible & (~eligible + 8'd1);
  assign choice_next   = (pending_above != 8'h00) ? first_above : first_pending;

  // The choice is registered and taken in the next cycle, if its channel is
  // still pending then, so that the arbitration and the picked channel's
  // state take a cycle each. It is made only in a cycle with no run and no
  // pick, so it sees the state that the last batch or message left.
  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      choice_q <= 8'h00;
    end else begin
      choice_q <= (run_q | pick) ? 8'h00 : choice_next;
    end
  end

  assign pick_select = choice_q & pending;
  assign pick_found  = (pick_select != 8'h00);
  assign pick        = ~run_q & pick_found;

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
  logic       pick_batch;
  logic [2:0] pick_count;
  logic [2:0] pick_head;
  logic [3:0] pick_slot;
  logic [3:0] pick_phys;
  logic [7:0] pick_short_number;
  logic [7:0] pick_numbers [5];

  always_comb begin
    pick_count        = 3'd0;
    pick_head         = 3'd0;
    pick_slot         = 4'd0;
    pick_phys         = 4'd0;
    pick_short_number = 8'd0;
    for (int k = 0; k < 5; k++) begin
      pick_numbers[k] = 8'd0;
    end
    for (int c = 0; c < 8; c++) begin
      pick_count        = pick_count        | (queue_count_q[c]  & {3{pick_select[c]}});
      pick_head         = pick_head         | (queue_head_q[c]   & {3{pick_select[c]}});
      pick_slot         = pick_slot         | (slot_q[c]         & {4{pick_select[c]}});
      pick_phys         = pick_phys         | (phys_q[c]         & {4{pick_select[c]}});
      pick_short_number = pick_short_number | (short_number_q[c] & {8{pick_select[c]}});
      for (int k = 0; k < 5; k++) begin
        pick_numbers[k] = pick_numbers[k] | (queue_number_q[c][k] & {8{pick_select[c]}});
      end
    end
  end

  assign pick_clear = |(pick_select & clear_pending_q);
  assign pick_batch = ~pick_clear & (pick_count != 3'd0);

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  // A batch scores every pending field of the channel. Each entry reads the
  // ten slots of the oldest pending field, newest first, and then one slot
  // for each later field, whose window differs from the one before by that
  // slot and the one ten fields older.
  logic [3:0] ctx_base_slot;
  logic [3:0] ctx_base_phys;
  logic [7:0] ctx_numbers [5];

  logic [4:0] entry_q;
  logic [3:0] age_q;
  logic       slide_q;
  logic [2:0] window_q;
  logic [3:0] read_slot_q;
  logic [3:0] read_phys_q;
  logic [7:0] read_address_q;
  logic [7:0] row_address_q;
  logic       collide;
  logic       read_issue;
  logic       message_issue;
  logic       entry_end;
  logic [3:0] base_slot_next;
  logic [3:0] base_phys_next;
  logic [3:0] slide_phys;
  logic [7:0] slide_address;

  assign base_slot_next = (pick_slot >= 4'(pick_count)) ? pick_slot - 4'(pick_count) : pick_slot + 4'd10 - 4'(pick_count);
  assign base_phys_next = (pick_phys >= 4'(pick_count)) ? pick_phys - 4'(pick_count) : pick_phys + 4'd15 - 4'(pick_count);

  always_ff @(posedge unit_clk) begin
    if (pick) begin
      ctx_channel   <= pick_channel;
      ctx_count     <= pick_count;
      ctx_base_slot <= base_slot_next;
      ctx_base_phys <= base_phys_next;
      for (int k = 0; k < 5; k++) begin
        ctx_numbers[k] <= pick_numbers[3'((4'(pick_head) + 4'(k) >= 4'd5) ? 4'(pick_head) + 4'(k) - 4'd5
                                                                           : 4'(pick_head) + 4'(k))];
      end
    end
  end

  // Window writes take the port and the read waits
  assign collide       = (final_valid & (final_channel == ctx_channel)) | (w2_valid & (w2_channel == ctx_channel));
  assign read_issue    = run_q & ~collide;
  assign entry_end     = slide_q ? (window_q == ctx_count - 3'd1) : ((age_q == 4'd9) & (ctx_count == 3'd1));
  assign batch_done    = read_issue & entry_end & (entry_q == 5'd16);
  assign message_issue = pick & ~pick_batch;

  // First slide slot, one newer than the oldest field's newest slot
  assign slide_phys    = (ctx_base_phys == 4'd14) ? 4'd0 : ctx_base_phys + 4'd1;
  assign slide_address = (ctx_base_phys == 4'd14) ? row_address_q - 8'd238 : row_address_q + 8'd17;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      run_q <= 1'b0;
    end else if (pick & pick_batch) begin
      run_q <= 1'b1;
    end else if (batch_done | fresh_start[ctx_channel]) begin
      run_q <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pick) begin
      entry_q        <= 5'd0;
      age_q          <= 4'd0;
      slide_q        <= 1'b0;
      window_q       <= 3'd0;
      read_slot_q    <= base_slot_next;
      read_phys_q    <= base_phys_next;
      read_address_q <= {base_phys_next, 4'd0} + 8'(base_phys_next);
      row_address_q  <= {base_phys_next, 4'd0} + 8'(base_phys_next);
    end else if (read_issue) begin
      if (entry_end) begin
        entry_q        <= entry_q + 5'd1;
        age_q          <= 4'd0;
        slide_q        <= 1'b0;
        window_q       <= 3'd0;
        read_slot_q    <= ctx_base_slot;
        read_phys_q    <= ctx_base_phys;
        read_address_q <= row_address_q + 8'd1;
        row_address_q  <= row_address_q + 8'd1;
      end else if (!slide_q && age_q == 4'd9) begin
        slide_q        <= 1'b1;
        window_q       <= 3'd1;
        read_slot_q    <= (ctx_base_slot == 4'd9) ? 4'd0 : ctx_base_slot + 4'd1;
        read_phys_q    <= slide_phys;
        read_address_q <= slide_address;
      end else if (!slide_q) begin
        age_q          <= age_q + 4'd1;
        read_slot_q    <= (read_slot_q == 4'd0) ? 4'd9 : read_slot_q - 4'd1;
        read_phys_q    <= (read_phys_q == 4'd0) ? 4'd14 : read_phys_q - 4'd1;
        read_address_q <= (read_phys_q == 4'd0) ? read_address_q + 8'd238 : read_address_q - 8'd17;
      end else begin
        window_q       <= window_q + 3'd1;
        read_slot_q    <= (read_slot_q == 4'd9) ? 4'd0 : read_slot_q + 4'd1;
        read_phys_q    <= (read_phys_q == 4'd14) ? 4'd0 : read_phys_q + 4'd1;
        read_address_q <= (read_phys_q == 4'd14) ? read_address_q - 8'd238 : read_address_q + 8'd17;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------
  logic [63:0] read_data [8];

  // Every macro input is registered, so a port operation is chosen a cycle
  // ahead. A write of the channel being read holds the read back a cycle.
  for (genvar c = 0; c < 8; c++) begin : g_macro
    logic        final_write;
    logic        global_write;
    logic        run_read;
    logic        write_next;
    logic [7:0]  address_next;
    logic        ce_q;
    logic        we_q;
    logic        take_global_q;
    logic [7:0]  address_q;
    logic [63:0] write_data;

    assign final_write  = final_valid & (final_channel == 3'(c));
    assign global_write = w2_valid & (w2_channel == 3'(c));
    assign run_read     = read_issue & (ctx_channel == 3'(c));
    assign write_next   = final_write | global_write;

    always_comb begin
      if (final_write) begin
        address_next = slot_base[c] + 8'(final_region);
      end else if (global_write) begin
        address_next = slot_base[c] + 8'd16;
      end else begin
        address_next = read_address_q;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= write_next | run_read;
        we_q <= write_next;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (write_next | run_read) begin
        address_q <= address_next;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (write_next) begin
        take_global_q <= ~final_write;
      end
    end

    // A completion's global write comes two cycles after its region 15 final,
    // and the next field's first final at least three cycles after that.
    always_ff @(posedge clk) begin
      if (window_rst_n_q) begin
        assert (!(final_write && global_write));
        assert (!(run_read && write_next));
        assert (gate_en_q || !(write_next || run_read || ce_q || we_q));
      end
    end

    assign write_data = take_global_q ? global_q[c] : w1_entry;

    cmd_sram_256x64 u_slots (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (address_q),
      .wdata (write_data),
      .rdata (read_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  // r1 is the cycle of the macro read, r2 the cycle its word is out.
  logic       r1_message;
  logic [2:0] r1_channel;
  logic [4:0] r1_entry;
  logic [3:0] r1_slot;
  logic       r1_first;
  logic       r1_slide;
  logic [2:0] r1_window;
  logic       r1_token;
  logic       r1_entry_end;
  logic       r1_clear;
  logic [3:0] r1_newest_slot;
  logic [7:0] r1_number;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= read_issue | message_issue;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (run_q) begin
      r1_message     <= 1'b0;
      r1_channel     <= ctx_channel;
      r1_entry       <= entry_q;
      r1_slot        <= read_slot_q;
      r1_first       <= ~slide_q & (age_q == 4'd0);
      r1_slide       <= slide_q;
      r1_window      <= window_q;
      r1_token       <= slide_q | (age_q == 4'd9);
      r1_entry_end   <= entry_end;
      r1_clear       <= 1'b0;
      r1_newest_slot <= slide_q ? read_slot_q : ctx_base_slot;
      r1_number      <= ctx_numbers[window_q];
    end else if (pick_found) begin
      r1_message     <= 1'b1;
      r1_channel     <= pick_channel;
      r1_entry       <= 5'd0;
      r1_slot        <= 4'd0;
      r1_first       <= 1'b1;
      r1_slide       <= 1'b0;
      r1_window      <= 3'd0;
      r1_token       <= 1'b1;
      r1_entry_end   <= 1'b1;
      r1_clear       <= pick_clear;
      r1_newest_slot <= 4'd0;
      r1_number      <= pick_clear ? 8'd0 : pick_short_number;
    end
  end

  logic       r2_message;
  logic [2:0] r2_channel;
  logic [4:0] r2_entry;
  logic [3:0] r2_slot;
  logic       r2_first;
  logic       r2_slide;
  logic [2:0] r2_window;
  logic       r2_token;
  logic       r2_entry_end;
  logic       r2_clear;
  logic [3:0] r2_newest_slot;
  logic [7:0] r2_number;

  always_ff @(posedge unit_clk) begin
    if (r1_valid) begin
      r2_message     <= r1_message;
      r2_channel     <= r1_channel;
      r2_entry       <= r1_entry;
      r2_slot        <= r1_slot;
      r2_first       <= r1_first;
      r2_slide       <= r1_slide;
      r2_window      <= r1_window;
      r2_token       <= r1_token;
      r2_entry_end   <= r1_entry_end;
      r2_clear       <= r1_clear;
      r2_newest_slot <= r1_newest_slot;
      r2_number      <= r1_number;
    end
  end

  logic [63:0] r2_word;

  assign r2_word    = read_data[r2_channel];
  assign score_next = r2_valid;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= r2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (r2_valid) begin
      score_channel      <= r2_channel;
      score_entry        <= r2_entry;
      score_slot         <= r2_slot;
      score_sp           <= r2_message ? 32'd0 : r2_word[31:0];
      score_comb         <= r2_message ? 32'd0 : r2_word[63:32];
      score_first        <= r2_first;
      score_slide        <= r2_slide;
      score_window       <= r2_window;
      score_token        <= r2_token;
      score_entry_end    <= r2_entry_end;
      score_last         <= r2_token & (r2_message | (r2_entry == 5'd16));
      score_newest_slot  <= r2_newest_slot;
      score_field_number <= r2_number;
      score_window_full  <= ~r2_message;
      score_clear        <= r2_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Gate check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (gate_en_q || !(final_valid || w1_valid || w2_valid || w2_add_valid || field_start_valid || run_q
                             || pick_found || (choice_q != 8'h00) || r1_valid || r2_valid || score_valid));
      assert ($onehot0(choice_q));
    end
  end

endmodule
