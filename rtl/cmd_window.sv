// ============================================================================
// cmd_window.sv : ten-field window in eight 256x64 macros
// ============================================================================

module cmd_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Final entries
  input  logic         final_next,
  input  logic         final_valid,
  input  logic [2:0]   final_channel,
  input  logic [3:0]   final_region,
  input  logic [31:0]  final_sp,
  input  logic [31:0]  final_comb,

  // Field starts
  input  logic         field_start_next,
  input  logic         field_start_valid,
  input  logic [2:0]   field_start_channel,
  input  logic [7:0]   field_start_number,
  input  logic         field_start_fresh,

  // Entry stream
  output logic         entry_next,
  output logic         entry_valid,
  output logic [2:0]   entry_channel,
  output logic [4:0]   entry_index,
  output logic [1:0]   entry_kind,
  output logic         entry_last,
  output logic         entry_set,
  output logic [3:0]   entry_newest_slot,
  output logic [7:0]   entry_field_number,
  output logic [24:0]  entry_phase_sum  [5],
  output logic [26:0]  entry_parity_sum [2]
);

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_SHORT = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_BITS  = 4;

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
  logic       busy;

  // Finals and field starts are announced a cycle ahead by the units before,
  // so that every register of the unit can run on unit_clk.
  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= final_next | final_valid | w1_valid | field_start_next | field_start_valid | busy;
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Final entry
  // --------------------------------------------------------------------------
  logic [2:0]  w1_channel;
  logic [3:0]  w1_region;
  logic [63:0] w1_entry;
  logic [7:0]  regions_final;
  logic        w1_complete;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= final_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (final_valid) begin
      w1_channel <= final_channel;
      w1_region  <= final_region;
      w1_entry   <= {final_comb, final_sp};
    end
  end

  assign w1_complete = w1_valid & (w1_region == 4'd15) & regions_final[w1_channel];

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic [7:0] fresh_start;
  logic [7:0] complete;

  logic [3:0] slot_q   [8];
  logic [3:0] phys_q   [8];
  logic [3:0] count_q  [8];
  logic [7:0] number_q [8];

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        start;
    logic [3:0]  slot;
    logic [3:0]  phys;
    logic [3:0]  count;
    logic [7:0]  number;
    logic [14:0] final_mask;

    assign start          = field_start_valid & (field_start_channel == 3'(c));
    assign fresh_start[c] = start & field_start_fresh;
    assign complete[c]    = w1_complete & (w1_channel == 3'(c)) & ~fresh_start[c];

    // Field counter and valid count. The physical slot runs on through a
    // start afresh, so that the scorings of earlier fields still find theirs.
    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        slot  <= 4'd0;
        count <= 4'd0;
      end else if (fresh_start[c]) begin
        slot  <= 4'd0;
        count <= 4'd0;
      end else if (complete[c]) begin
        slot  <= (slot == 4'd9) ? 4'd0 : slot + 4'd1;
        count <= (count == 4'd10) ? 4'd10 : count + 4'd1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        phys <= 4'd0;
      end else begin
        phys <= phys + 4'(complete[c]);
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

    assign slot_q[c]   = slot;
    assign phys_q[c]   = phys;
    assign count_q[c]  = count;
    assign number_q[c] = number;
  end

  // Counts of a region fit in 20 bits, since a field has at most one sample at
  // each position and a region is at most 1,023 x 1,023 samples. A field start
  // follows the finals of the field before it.
  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (!(final_valid && (final_sp[31:20] != 12'd0 || final_comb[31:20] != 12'd0)));
      assert (!(w1_complete && fresh_start[w1_channel]));
    end
  end

  // --------------------------------------------------------------------------
  // Scoring queue
  // --------------------------------------------------------------------------
  // Every completion is queued, over all channels in the order of completion.
  // A start afresh clears the channel's lock states after the scorings of its
  // earlier fields: where the channel has fields in the queue, a clear entry
  // follows them, and otherwise the clear waits only for the channel's
  // scoring or message in flight. A clear right after another clear of the
  // same channel, with no field between, changes nothing and is dropped.
  localparam logic [1:0] QUEUE_FULL  = 2'd0;
  localparam logic [1:0] QUEUE_SHORT = 2'd1;
  localparam logic [1:0] QUEUE_CLEAR = 2'd2;

  logic [1:0]            queue_kind_q   [QUEUE_DEPTH];
  logic [2:0]            queue_channel_q[QUEUE_DEPTH];
  logic [3:0]            queue_phys_q   [QUEUE_DEPTH];
  logic [3:0]            queue_slot_q   [QUEUE_DEPTH];
  logic [7:0]            queue_number_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_head_q;
  logic [QUEUE_BITS-1:0] queue_tail_q;
  logic [QUEUE_BITS:0]   queue_count_q;
  logic [3:0]            queued_q       [8];
  logic [7:0]            clear_last_q;
  logic [7:0]            clear_push_q;
  logic [7:0]            clear_wait_q;
  logic                  push;
  logic                  push_clear;
  logic                  pop;
  logic [2:0]            push_channel;
  logic [2:0]            clear_push_channel;
  logic                  head_valid;
  logic [1:0]            head_kind;
  logic [2:0]            head_channel;
  logic [7:0]            fresh_clear;

  always_comb begin
    push_channel = 3'd0;
    for (int c = 0; c < 8; c++) begin
      push_channel = push_channel | (3'(c) & {3{complete[c]}});
    end
    clear_push_channel = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (clear_push_q[c]) begin
        clear_push_channel = 3'(c);
      end
    end
  end

  // A completion goes in first; a clear waits for a cycle without one
  assign push_clear   = ~(|complete) & (clear_push_q != 8'h00);
  assign push         = (|complete) | push_clear;
  assign head_valid   = (queue_count_q != '0);
  assign head_kind    = queue_kind_q[queue_head_q];
  assign head_channel = queue_channel_q[queue_head_q];

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      queue_head_q  <= queue_head_q + QUEUE_BITS'(pop);
      queue_tail_q  <= queue_tail_q + QUEUE_BITS'(push);
      queue_count_q <= queue_count_q + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (push_clear) begin
      queue_kind_q[queue_tail_q]    <= QUEUE_CLEAR;
      queue_channel_q[queue_tail_q] <= clear_push_channel;
    end else if (push) begin
      queue_kind_q[queue_tail_q]    <= (count_q[push_channel] >= 4'd9) ? QUEUE_FULL : QUEUE_SHORT;
      queue_channel_q[queue_tail_q] <= push_channel;
      queue_phys_q[queue_tail_q]    <= phys_q[push_channel];
      queue_slot_q[queue_tail_q]    <= slot_q[push_channel];
      queue_number_q[queue_tail_q]  <= number_q[push_channel];
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_clear
    logic pushed;
    logic popped;

    assign pushed         = (complete[c]) | (push_clear & (clear_push_channel == 3'(c)));
    assign popped         = pop & (head_channel == 3'(c));
    assign fresh_clear[c] = fresh_start[c] & ~clear_last_q[c];

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        queued_q[c]     <= 4'd0;
        clear_last_q[c] <= 1'b1;
        clear_push_q[c] <= 1'b0;
      end else begin
        queued_q[c] <= queued_q[c] + 4'(pushed) - 4'(popped);
        if (complete[c]) begin
          clear_last_q[c] <= 1'b0;
        end else if (fresh_start[c]) begin
          clear_last_q[c] <= 1'b1;
        end
        if (fresh_clear[c] & (queued_q[c] != 4'd0)) begin
          clear_push_q[c] <= 1'b1;
        end else if (push_clear & (clear_push_channel == 3'(c))) begin
          clear_push_q[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (!(push && !pop && queue_count_q == (QUEUE_BITS + 1)'(QUEUE_DEPTH)));
      assert (!(pop && queue_count_q == '0));
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  // A scoring reads the ten slots of each region entry, newest first. Lane m
  // reads entries m and m + 8 from macro m, one cycle behind lane m - 1, so
  // that the lanes finish their entries in turn. A final written in a cycle
  // holds every lane's read back by that cycle.
  logic       shift;
  logic       job_active_q;
  logic [3:0] job_phys_q;
  logic       job_set_q;
  logic       job_half_q;
  logic [3:0] job_age_q;
  logic       job_start;
  logic       job_end;
  logic [1:0] job_busy_q;
  logic [7:0] job_busy;
  logic       message_q;
  logic [1:0] message_kind_q;
  logic [2:0] message_channel_q;
  logic [7:0] message_number_q;
  logic       message_emit;
  logic       clear_pop;
  logic       clear_take;
  logic       short_take;
  logic [7:0] clear_ready;
  logic [2:0] clear_channel;
  logic       global_emit;
  logic       global_set_q;

  // The channel, newest slot and number of the two latest scorings, by the
  // set bit that alternates with each scoring. A scoring is busy until its
  // global entry is out.
  logic [2:0] job_channel_q [2];
  logic [3:0] job_slot_q    [2];
  logic [7:0] job_number_q  [2];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      job_busy[c] = (job_busy_q[0] & (job_channel_q[0] == 3'(c))) | (job_busy_q[1] & (job_channel_q[1] == 3'(c)));
    end
  end

  assign shift     = ~final_valid;
  assign job_start = shift & ~job_active_q & head_valid & (head_kind == QUEUE_FULL) & ~clear_wait_q[head_channel];
  assign job_end   = shift & job_active_q & job_half_q & (job_age_q == 4'd9);

  // Messages: a field that was short of ten at the head of the queue, then a
  // clear whose channel has nothing in flight
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      clear_ready[c] = clear_wait_q[c] & ~job_busy[c] & ~(message_q & (message_channel_q == 3'(c)));
    end
    clear_channel = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (clear_ready[c]) begin
        clear_channel = 3'(c);
      end
    end
  end

  assign clear_pop  = head_valid & (head_kind == QUEUE_CLEAR);
  assign short_take = ~message_q & head_valid & (head_kind == QUEUE_SHORT) & ~clear_wait_q[head_channel];
  assign clear_take = ~message_q & ~short_take & (clear_ready != 8'h00);
  assign pop        = job_start | clear_pop | short_take;

  always_ff @(posedge unit_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!window_rst_n_q) begin
        clear_wait_q[c] <= 1'b0;
      end else if ((fresh_clear[c] & (queued_q[c] == 4'd0)) | (clear_pop & (head_channel == 3'(c)))) begin
        clear_wait_q[c] <= 1'b1;
      end else if (clear_take & (clear_channel == 3'(c))) begin
        clear_wait_q[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      job_active_q <= 1'b0;
      job_set_q    <= 1'b0;
    end else if (job_start) begin
      job_active_q <= 1'b1;
      job_set_q    <= ~job_set_q;
    end else if (job_end) begin
      job_active_q <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!window_rst_n_q) begin
        job_busy_q[k] <= 1'b0;
      end else if (job_start & (job_set_q != 1'(k))) begin
        job_busy_q[k] <= 1'b1;
      end else if (global_emit & (global_set_q == 1'(k))) begin
        job_busy_q[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (job_start) begin
      job_channel_q[~job_set_q] <= head_channel;
      job_slot_q[~job_set_q]    <= queue_slot_q[queue_head_q];
      job_number_q[~job_set_q]  <= queue_number_q[queue_head_q];
      job_phys_q                <= queue_phys_q[queue_head_q];
      job_half_q                <= 1'b0;
      job_age_q                 <= 4'd0;
    end else if (shift & job_active_q) begin
      if (job_age_q == 4'd9) begin
        job_half_q <= 1'b1;
        job_age_q  <= 4'd0;
      end else begin
        job_age_q <= job_age_q + 4'd1;
      end
    end
  end

  // Lane controls: control_q[m] is the read that lane m issues in this cycle
  // unless a final holds it back
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [3:0] age;
    logic [3:0] phys;
    logic       set;
  } lane_control_t;

  lane_control_t control_q [8];
  lane_control_t control_next;

  assign control_next = '{valid: job_active_q, half: job_half_q, age: job_age_q, phys: job_phys_q - job_age_q,
                          set: job_set_q};

  always_ff @(posedge unit_clk) begin
    for (int m = 0; m < 8; m++) begin
      if (!window_rst_n_q) begin
        control_q[m].valid <= 1'b0;
      end else if (shift) begin
        control_q[m].valid <= (m == 0) ? control_next.valid : control_q[m-1].valid;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (shift) begin
      {control_q[0].half, control_q[0].age, control_q[0].phys, control_q[0].set}
        <= {control_next.half, control_next.age, control_next.phys, control_next.set};
      for (int m = 1; m < 8; m++) begin
        {control_q[m].half, control_q[m].age, control_q[m].phys, control_q[m].set}
          <= {control_q[m-1].half, control_q[m-1].age, control_q[m-1].phys, control_q[m-1].set};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window macros
  // --------------------------------------------------------------------------
  // Macro m holds entries m and m + 8 of every channel, 16 physical slots
  // each: address {channel, entry[3], slot}.
  logic [63:0] read_data [8];

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        final_write;
    logic        lane_read;
    logic [7:0]  address_next;
    logic        ce_q;
    logic        we_q;
    logic [7:0]  address_q;

    assign final_write = final_valid & (final_region[2:0] == 3'(m));
    assign lane_read   = shift & control_q[m].valid;

    always_comb begin
      if (final_write) begin
        address_next = {final_channel, final_region[3], phys_q[final_channel]};
      end else begin
        address_next = {job_channel_q[control_q[m].set], control_q[m].half, control_q[m].phys};
      end
    end

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= final_write | lane_read;
        we_q <= final_write;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (final_write | lane_read) begin
        address_q <= address_next;
      end
    end

    cmd_sram_256x64 u_slots (
      .clk   (clk),
      .ce    (ce_q),
      .we    (we_q),
      .addr  (address_q),
      .wdata (w1_entry),
      .rdata (read_data[m])
    );
  end

  // --------------------------------------------------------------------------
  // Lane sums
  // --------------------------------------------------------------------------
  // r1 is the cycle of the macro read, r2 the cycle its word is out. Read a
  // (newest first) of an entry is slot j = s - a, so reads a and a + 5 fall in
  // one L_p and every other read in one C_q. Each lane keeps its L sums in a
  // ring of five and its C sums in a ring of two: the first reads load, the
  // later ones add to the oldest element, so that after ten reads element k
  // holds reads k and k + 5 (L) or every other read from k (C).
  typedef struct packed {
    logic       valid;
    logic       half;
    logic [3:0] age;
    logic       set;
  } lane_tag_t;

  lane_tag_t   r1_tag [8];
  lane_tag_t   r2_tag [8];
  logic [7:0]  lane_done_q;
  logic [7:0]  lane_done_half_q;
  logic [7:0]  lane_done_set_q;
  logic [20:0] lane_phase_q  [8][5];
  logic [22:0] lane_parity_q [8][2];

  for (genvar m = 0; m < 8; m++) begin : g_lane
    logic [19:0] sp;
    logic [19:0] comb;

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        r1_tag[m].valid <= 1'b0;
        r2_tag[m].valid <= 1'b0;
        lane_done_q[m]  <= 1'b0;
      end else begin
        r1_tag[m].valid <= shift & control_q[m].valid;
        r2_tag[m].valid <= r1_tag[m].valid;
        lane_done_q[m]  <= r2_tag[m].valid & (r2_tag[m].age == 4'd9);
      end
    end

    always_ff @(posedge unit_clk) begin
      if (shift & control_q[m].valid) begin
        {r1_tag[m].half, r1_tag[m].age, r1_tag[m].set} <= {control_q[m].half, control_q[m].age, control_q[m].set};
      end
      if (r1_tag[m].valid) begin
        {r2_tag[m].half, r2_tag[m].age, r2_tag[m].set} <= {r1_tag[m].half, r1_tag[m].age, r1_tag[m].set};
      end
      if (r2_tag[m].valid & (r2_tag[m].age == 4'd9)) begin
        lane_done_half_q[m] <= r2_tag[m].half;
        lane_done_set_q[m]  <= r2_tag[m].set;
      end
    end

    assign sp   = read_data[m][19:0];
    assign comb = read_data[m][51:32];

    always_ff @(posedge unit_clk) begin
      if (r2_tag[m].valid) begin
        for (int k = 0; k < 4; k++) begin
          lane_phase_q[m][k] <= lane_phase_q[m][k+1];
        end
        lane_phase_q[m][4] <= ((r2_tag[m].age >= 4'd5) ? lane_phase_q[m][0] : 21'd0) + 21'(sp);
        lane_parity_q[m][0] <= lane_parity_q[m][1];
        lane_parity_q[m][1] <= ((r2_tag[m].age >= 4'd2) ? lane_parity_q[m][0] : 23'd0) + 23'(comb);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry stream
  // --------------------------------------------------------------------------
  // At most one lane finishes an entry in a cycle. Its ring elements are put
  // in phase order by the scoring's newest slot s: L_p is element (s - p)
  // mod 5 and C_q element (s + q) mod 2. The global entry's sums are the sums
  // of the 16 regions' and follow region 15. Messages take a cycle in which
  // neither is due.
  logic        lane_any;
  logic [2:0]  lane_select;
  logic        lane_half;
  logic        lane_set;
  logic [4:0]  lane_entry;
  logic [3:0]  lane_slot;
  logic [2:0]  lane_rotate;
  logic [20:0] lane_ring   [5];
  logic [22:0] lane_pair   [2];
  logic [20:0] lane_phase  [5];
  logic [22:0] lane_parity [2];
  logic        global_due_q;
  logic [24:0] global_phase_q  [5];
  logic [26:0] global_parity_q [2];

  assign lane_any = |lane_done_q;

  always_comb begin
    lane_select = 3'd0;
    for (int m = 0; m < 8; m++) begin
      if (lane_done_q[m]) begin
        lane_select = 3'(m);
      end
    end
  end

  assign lane_half   = lane_done_half_q[lane_select];
  assign lane_set    = lane_done_set_q[lane_select];
  assign lane_entry  = {1'b0, lane_half, lane_select};
  assign lane_slot   = job_slot_q[lane_set];
  assign lane_rotate = (lane_slot >= 4'd5) ? 3'(lane_slot - 4'd5) : 3'(lane_slot);

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lane_ring[k] = lane_phase_q[lane_select][k];
    end
    for (int k = 0; k < 2; k++) begin
      lane_pair[k] = lane_parity_q[lane_select][k];
    end
    for (int p = 0; p < 5; p++) begin
      lane_phase[p] = lane_ring[(5 + 32'(lane_rotate) - p) % 5];
    end
    lane_parity[0] = lane_pair[lane_slot[0]];
    lane_parity[1] = lane_pair[~lane_slot[0]];
  end

  assign message_emit = message_q & ~lane_any & ~global_due_q;

  // The global sums add each region entry from the output register, a cycle
  // after it leaves, and go out in the cycle after region 15's
  logic region_out;

  assign region_out = entry_valid & (entry_kind == KIND_ENTRY) & ~entry_last;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      global_due_q <= 1'b0;
    end else begin
      global_due_q <= region_out & (entry_index == 5'd15);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (region_out) begin
      global_set_q <= entry_set;
      for (int p = 0; p < 5; p++) begin
        global_phase_q[p] <= ((entry_index == 5'd0) ? 25'd0 : global_phase_q[p]) + entry_phase_sum[p];
      end
      for (int q = 0; q < 2; q++) begin
        global_parity_q[q] <= ((entry_index == 5'd0) ? 27'd0 : global_parity_q[q]) + entry_parity_sum[q];
      end
    end
  end

  // Message register
  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      message_q <= 1'b0;
    end else if (clear_take | short_take) begin
      message_q <= 1'b1;
    end else if (message_emit) begin
      message_q <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (clear_take) begin
      message_kind_q    <= KIND_CLEAR;
      message_channel_q <= clear_channel;
      message_number_q  <= 8'd0;
    end else if (short_take) begin
      message_kind_q    <= KIND_SHORT;
      message_channel_q <= head_channel;
      message_number_q  <= queue_number_q[queue_head_q];
    end
  end

  // Outputs
  assign global_emit = global_due_q;
  assign entry_next  = lane_any | global_emit | message_emit;

  always_ff @(posedge unit_clk) begin
    if (!window_rst_n_q) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lane_any) begin
      entry_channel      <= job_channel_q[lane_set];
      entry_index        <= lane_entry;
      entry_kind         <= KIND_ENTRY;
      entry_last         <= 1'b0;
      entry_set          <= lane_set;
      entry_newest_slot  <= lane_slot;
      entry_field_number <= job_number_q[lane_set];
      for (int p = 0; p < 5; p++) begin
        entry_phase_sum[p] <= 25'(lane_phase[p]);
      end
      for (int q = 0; q < 2; q++) begin
        entry_parity_sum[q] <= 27'(lane_parity[q]);
      end
    end else if (global_emit) begin
      entry_channel      <= job_channel_q[global_set_q];
      entry_index        <= 5'd16;
      entry_kind         <= KIND_ENTRY;
      entry_last         <= 1'b1;
      entry_set          <= global_set_q;
      entry_newest_slot  <= job_slot_q[global_set_q];
      entry_field_number <= job_number_q[global_set_q];
      entry_phase_sum    <= global_phase_q;
      entry_parity_sum   <= global_parity_q;
    end else if (message_emit) begin
      entry_channel      <= message_channel_q;
      entry_index        <= 5'd0;
      entry_kind         <= message_kind_q;
      entry_last         <= 1'b1;
      entry_set          <= 1'b0;
      entry_newest_slot  <= 4'd0;
      entry_field_number <= message_number_q;
    end
  end

  // --------------------------------------------------------------------------
  // Activity and checks
  // --------------------------------------------------------------------------
  logic lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int m = 0; m < 8; m++) begin
      lanes_busy = lanes_busy | control_q[m].valid | r1_tag[m].valid | r2_tag[m].valid | lane_done_q[m];
    end
  end

  assign busy = job_active_q | (queue_count_q != '0) | message_q | (clear_push_q != 8'h00) | (clear_wait_q != 8'h00)
              | (job_busy_q != 2'b00) | lanes_busy | global_due_q | entry_valid;

  // A physical slot is written again only once no queued or running scoring
  // of its channel reads it: at most six fields of a channel wait from the
  // oldest one not yet read to the newest
  logic [2:0] unread_q [8];

  for (genvar c = 0; c < 8; c++) begin : g_unread
    logic read_done;

    assign read_done = shift & control_q[7].valid & (control_q[7].age == 4'd9) & control_q[7].half
                     & (job_channel_q[control_q[7].set] == 3'(c));

    always_ff @(posedge unit_clk) begin
      if (!window_rst_n_q) begin
        unread_q[c] <= 3'd0;
      end else begin
        unread_q[c] <= unread_q[c] + 3'(complete[c] & (count_q[c] >= 4'd9)) - 3'(read_done);
      end
    end

    always_ff @(posedge clk) begin
      if (window_rst_n_q) begin
        assert (unread_q[c] <= 3'd6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (gate_en_q || !(final_valid || w1_valid || busy));
      assert ($onehot0(lane_done_q));
      assert (!(lane_any && global_due_q));
    end
  end

endmodule
