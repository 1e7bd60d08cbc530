// ============================================================================
// cmd_window.sv : ten-field window in eight 256x64 macros
// ============================================================================

module cmd_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Final entries
  input  logic        final_valid,
  input  logic [2:0]  final_channel,
  input  logic [3:0]  final_region,
  input  logic [31:0] final_sp,
  input  logic [31:0] final_comb,

  // Field starts
  input  logic        field_start_valid,
  input  logic [2:0]  field_start_channel,
  input  logic [7:0]  field_start_number,
  input  logic        field_start_fresh,

  // Window stream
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
  logic gate_en_q;
  logic unit_clk;
  logic w1_valid;
  logic read_issue;
  logic message_issue;

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= final_valid | w1_valid | read_issue | message_issue;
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
  logic [3:0]  slot_q          [8];
  logic [3:0]  phys_q          [8];
  logic [3:0]  count_q         [8];
  logic [7:0]  newest_number_q [8];
  logic [63:0] global_q        [8];
  logic [7:0]  restart_q;
  logic [7:0]  score_pending_q;
  logic [7:0]  clear_pending_q;

  logic        w1_region_last;
  logic [2:0]  w1_channel;
  logic        w2_valid;
  logic [2:0]  w2_channel;
  logic [63:0] w2_global;

  logic        pick;
  logic [2:0]  pick_channel;

  // --------------------------------------------------------------------------
  // Stage 1: final entry write
  // --------------------------------------------------------------------------
  logic [7:0]  final_base;
  logic [7:0]  final_address;
  logic [3:0]  w1_region;
  logic [63:0] w1_entry;

  // Slot base is the physical slot times 17
  assign final_base    = {phys_q[final_channel], 4'd0} + 8'(phys_q[final_channel]);
  assign final_address = final_base + 8'(final_region);

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= final_valid;
    end
  end

  // The channel's running global sum is selected a stage early. Finals of one
  // channel are at least W/4 >= 4 cycles apart, so the sum read here is never
  // one that stage 2 is still updating.
  logic [63:0] w1_base;

  always_ff @(posedge clk) begin
    if (final_valid) begin
      w1_channel <= final_channel;
      w1_region  <= final_region;
      w1_entry   <= {final_comb, final_sp};
      w1_base    <= restart_q[final_channel] ? 64'd0 : global_q[final_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (window_rst_n_q) begin
      assert (!(final_valid && w1_valid && final_channel == w1_channel));
    end
  end

  assign w1_region_last = (w1_region == 4'd15);

  // --------------------------------------------------------------------------
  // Stage 2: global sums
  // --------------------------------------------------------------------------
  logic [63:0] global_base;
  logic [31:0] global_sp;
  logic [31:0] global_comb;

  assign global_base = w1_base;
  assign global_sp   = global_base[31:0]  + w1_entry[31:0];
  assign global_comb = global_base[63:32] + w1_entry[63:32];

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      w2_valid <= 1'b0;
    end else begin
      w2_valid <= w1_valid & w1_region_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (w1_valid & w1_region_last) begin
      w2_channel <= w1_channel;
      w2_global  <= {global_comb, global_sp};
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: global entry write and completion
  // --------------------------------------------------------------------------
  logic [7:0] global_base_address;
  logic [7:0] global_address;

  assign global_base_address = {phys_q[w2_channel], 4'd0} + 8'(phys_q[w2_channel]);
  assign global_address      = global_base_address + 8'd16;

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic        start;
    logic        complete;
    logic [3:0]  slot;
    logic [3:0]  phys;
    logic [3:0]  count;
    logic [7:0]  number;
    logic [7:0]  newest_number;
    logic [63:0] global_sum;

    assign start    = field_start_valid & (field_start_channel == 3'(c));
    assign complete = w2_valid & (w2_channel == 3'(c));

    // Field counter, valid count and physical slot
    always_ff @(posedge clk) begin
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

    always_ff @(posedge clk) begin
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
    always_ff @(posedge clk) begin
      if (!window_rst_n_q) begin
        restart_q[c] <= 1'b1;
      end else if (start) begin
        restart_q[c] <= 1'b1;
      end else if (w1_valid & (w1_channel == 3'(c))) begin
        restart_q[c] <= 1'b0;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (w1_valid & (w1_channel == 3'(c))) begin
        global_sum <= {global_comb, global_sp};
      end
    end

    // Scoring requests
    always_ff @(posedge clk) begin
      if (!window_rst_n_q) begin
        score_pending_q[c] <= 1'b0;
        clear_pending_q[c] <= 1'b0;
      end else begin
        if (complete) begin
          score_pending_q[c] <= 1'b1;
        end else if ((start & field_start_fresh) | (pick & (pick_channel == 3'(c)) & ~clear_pending_q[c])) begin
          score_pending_q[c] <= 1'b0;
        end
        if (start & field_start_fresh) begin
          clear_pending_q[c] <= 1'b1;
        end else if (pick & (pick_channel == 3'(c))) begin
          clear_pending_q[c] <= 1'b0;
        end
      end
    end

    assign slot_q[c]          = slot;
    assign phys_q[c]          = phys;
    assign count_q[c]         = count;
    assign newest_number_q[c] = newest_number;
    assign global_q[c]        = global_sum;
  end

  // --------------------------------------------------------------------------
  // Scoring arbiter
  // --------------------------------------------------------------------------
  logic [7:0] pending;
  logic [2:0] last_channel_q;
  logic       pick_found;

  assign pending = score_pending_q | clear_pending_q;

  // Round robin from the channel after the last one served
  always_comb begin
    pick_found   = 1'b0;
    pick_channel = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (pending[3'(last_channel_q + 3'd1 + 3'(k))]) begin
        pick_found   = 1'b1;
        pick_channel = 3'(last_channel_q + 3'd1 + 3'(k));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  logic       run_q;
  logic [2:0] ctx_channel;
  logic [3:0] ctx_newest_slot;
  logic [3:0] ctx_newest_phys;
  logic [7:0] ctx_number;

  logic [4:0] entry_q;
  logic [3:0] age_q;
  logic [3:0] read_slot_q;
  logic [3:0] read_phys_q;
  logic       first_word_q;
  logic       read_last;
  logic       collide;
  logic [7:0] read_address;

  logic [3:0] pick_slot;
  logic [3:0] pick_phys;
  logic       pick_full;
  logic       pick_clear;

  assign pick       = ~run_q & pick_found;
  assign pick_clear = clear_pending_q[pick_channel];
  assign pick_slot  = (slot_q[pick_channel] == 4'd0) ? 4'd9 : slot_q[pick_channel] - 4'd1;
  assign pick_phys  = (phys_q[pick_channel] == 4'd0) ? 4'd14 : phys_q[pick_channel] - 4'd1;
  assign pick_full  = ~pick_clear & (count_q[pick_channel] == 4'd10);

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      last_channel_q <= 3'd7;
    end else if (pick) begin
      last_channel_q <= pick_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      ctx_channel     <= pick_channel;
      ctx_newest_slot <= pick_slot;
      ctx_newest_phys <= pick_phys;
      ctx_number      <= pick_clear ? 8'd0 : newest_number_q[pick_channel];
    end
  end

  // Window writes take the port first and the read waits
  assign collide       = (final_valid & (final_channel == ctx_channel)) | (w2_valid & (w2_channel == ctx_channel));
  assign read_issue    = run_q & ~collide;
  assign read_last     = (entry_q == 5'd16) & (age_q == 4'd9);
  assign message_issue = pick & ~pick_full;
  assign read_address  = {read_phys_q, 4'd0} + 8'(read_phys_q) + 8'(entry_q);

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      run_q        <= 1'b0;
      entry_q      <= 5'd0;
      age_q        <= 4'd0;
      read_slot_q  <= 4'd0;
      read_phys_q  <= 4'd0;
      first_word_q <= 1'b0;
    end else if (pick & pick_full) begin
      run_q        <= 1'b1;
      entry_q      <= 5'd0;
      age_q        <= 4'd0;
      read_slot_q  <= pick_slot;
      read_phys_q  <= pick_phys;
      first_word_q <= 1'b1;
    end else if (read_issue) begin
      first_word_q <= 1'b0;
      if (read_last) begin
        run_q <= 1'b0;
      end
      if (age_q == 4'd9) begin
        entry_q     <= entry_q + 5'd1;
        age_q       <= 4'd0;
        read_slot_q <= ctx_newest_slot;
        read_phys_q <= ctx_newest_phys;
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
  logic [63:0] read_data [8];

  for (genvar c = 0; c < 8; c++) begin : g_macro
    logic        final_write;
    logic        global_write;
    logic        read;
    logic [7:0]  address;
    logic [63:0] write_data;

    assign final_write  = final_valid & (final_channel == 3'(c));
    assign global_write = w2_valid & (w2_channel == 3'(c));
    assign read         = read_issue & (ctx_channel == 3'(c));

    always_comb begin
      if (final_write) begin
        address    = final_address;
        write_data = {final_comb, final_sp};
      end else if (global_write) begin
        address    = global_address;
        write_data = w2_global;
      end else begin
        address    = read_address;
        write_data = w2_global;
      end
    end

    cmd_sram_256x64 u_slots (
      .clk   (clk),
      .ce    (final_write | global_write | read),
      .we    (final_write | global_write),
      .addr  (address),
      .wdata (write_data),
      .rdata (read_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  logic       r1_valid;
  logic       r1_message;
  logic [2:0] r1_channel;
  logic [4:0] r1_entry;
  logic [3:0] r1_slot;
  logic       r1_first;
  logic       r1_last;
  logic       r1_clear;
  logic       r1_full;
  logic [3:0] r1_newest_slot;
  logic [7:0] r1_number;

  always_ff @(posedge clk) begin
    if (!window_rst_n_q) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= read_issue | message_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (message_issue) begin
      r1_message     <= 1'b1;
      r1_channel     <= pick_channel;
      r1_entry       <= 5'd0;
      r1_slot        <= 4'd0;
      r1_first       <= 1'b1;
      r1_last        <= 1'b1;
      r1_clear       <= pick_clear;
      r1_full        <= 1'b0;
      r1_newest_slot <= pick_slot;
      r1_number      <= pick_clear ? 8'd0 : newest_number_q[pick_channel];
    end else if (read_issue) begin
      r1_message     <= 1'b0;
      r1_channel     <= ctx_channel;
      r1_entry       <= entry_q;
      r1_slot        <= read_slot_q;
      r1_first       <= first_word_q;
      r1_last        <= read_last;
      r1_clear       <= 1'b0;
      r1_full        <= 1'b1;
      r1_newest_slot <= ctx_newest_slot;
      r1_number      <= ctx_number;
    end
  end

  always_ff @(posedge clk) begin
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
      score_sp           <= r1_message ? 32'd0 : read_data[r1_channel][31:0];
      score_comb         <= r1_message ? 32'd0 : read_data[r1_channel][63:32];
      score_first        <= r1_first;
      score_last         <= r1_last;
      score_newest_slot  <= r1_newest_slot;
      score_field_number <= r1_number;
      score_window_full  <= r1_full;
      score_clear        <= r1_clear;
    end
  end

endmodule
