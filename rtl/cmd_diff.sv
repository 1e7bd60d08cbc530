// ============================================================================
// cmd_diff.sv : pixel ingest, metrics and segment counts
// ============================================================================

module cmd_diff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel stream
  input  logic        pix_tvalid,
  input  logic        pix_tready,
  input  logic [47:0] pix_tdata,
  input  logic [2:0]  pix_tid,
  input  logic [8:0]  pix_tuser,
  input  logic        pix_tlast,

  // Configuration
  input  logic [7:0]  cfg_chan_en,
  input  logic [9:0]  cfg_width4,
  input  logic [9:0]  cfg_height4,
  input  logic [11:0] cfg_th_sp,
  input  logic [23:0] cfg_th_comb,

  // Segment updates
  output logic        seg_next,
  output logic        seg_valid,
  output logic [2:0]  seg_channel,
  output logic [3:0]  seg_region,
  output logic        seg_first,
  output logic        seg_final,
  output logic [10:0] seg_sp_count,
  output logic [10:0] seg_comb_count,

  // Field starts
  output logic        field_start_next,
  output logic        field_start_valid,
  output logic [2:0]  field_start_channel,
  output logic [7:0]  field_start_number,
  output logic        field_start_fresh
);

  // A field start reaches the window only after every final of the channel's
  // previous field has been written there and the completion has been counted.
  // Nine cycles covers this unit, the region accumulator and the window's
  // global-entry stage.
  localparam int START_STAGES = 9;

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic diff_rst_n_q;

  always_ff @(posedge clk) begin
    diff_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Port register and beat stage
  // --------------------------------------------------------------------------
  // The port register takes the pins with no logic but the accept. The beat
  // stage behind it holds the beat that the channel state reads, so that the
  // gate enables below come from the port register and not from the pins.
  logic        beat_accept;
  logic        port_valid;
  logic [47:0] port_data;
  logic [2:0]  port_channel;
  logic [8:0]  port_user;
  logic        port_last;

  logic        in_valid;
  logic [11:0] in_cur;
  logic [11:0] in_prev;
  logic [11:0] in_above;
  logic [11:0] in_below;
  logic [2:0]  in_channel;
  logic        in_first;
  logic [7:0]  in_number;
  logic        in_last;

  assign beat_accept = pix_tvalid & pix_tready;

  always_ff @(posedge clk) begin
    if (!diff_rst_n_q) begin
      port_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      port_valid <= beat_accept;
      in_valid   <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      port_data    <= pix_tdata;
      port_channel <= pix_tid;
      port_user    <= pix_tuser;
      port_last    <= pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      in_cur     <= port_data[11:0];
      in_prev    <= port_data[23:12];
      in_above   <= port_data[35:24];
      in_below   <= port_data[47:36];
      in_channel <= port_channel;
      in_first   <= port_user[0];
      in_number  <= port_user[8:1];
      in_last    <= port_last;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic       p1_valid;
  logic       p2_valid;
  logic       p3_valid;
  logic [2:0] p2_channel;
  logic [START_STAGES-1:0] start_valid_q;

  logic       unit_gate_en_q;
  logic       unit_clk;
  logic [7:0] channel_gate_en_q;
  logic [7:0] channel_clk;

  always_ff @(posedge clk) begin
    if (!diff_rst_n_q) begin
      unit_gate_en_q <= 1'b1;
    end else begin
      unit_gate_en_q <= port_valid | in_valid | p1_valid | p2_valid | p3_valid | (|start_valid_q);
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (unit_gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // Position registers load with the beat stage, segment counters two
  // stages later. The enables come from the port register, a cycle ahead.
  for (genvar c = 0; c < 8; c++) begin : g_channel_gate
    always_ff @(posedge clk) begin
      if (!diff_rst_n_q) begin
        channel_gate_en_q[c] <= 1'b1;
      end else begin
        channel_gate_en_q[c] <= (port_valid & (port_channel == 3'(c))) | (p2_valid & (p2_channel == 3'(c)));
      end
    end

    cmd_clock_gate u_channel_gate (
      .clk     (clk),
      .en      (channel_gate_en_q[c]),
      .scan_en (scan_en),
      .gclk    (channel_clk[c])
    );
  end

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic [7:0]  in_field_q;
  logic [7:0]  enable_prev_q;
  logic [1:0]  column_q    [8];
  logic [9:0]  x_offset_q  [8];
  logic        x_outside_q [8];
  logic [1:0]  row_q       [8];
  logic [9:0]  y_offset_q  [8];
  logic        y_outside_q [8];
  logic        x_end_ch    [8];
  logic        y_end_ch    [8];
  logic [11:0] th_sp_q     [8];
  logic [23:0] th_comb_q   [8];

  // Current position
  logic        cur_enabled;
  logic [1:0]  cur_column;
  logic [9:0]  cur_x_offset;
  logic        cur_x_outside;
  logic [1:0]  cur_row;
  logic [9:0]  cur_y_offset;
  logic        cur_y_outside;
  logic        cur_x_end;
  logic        cur_y_end;
  logic [11:0] cur_th_sp;
  logic [23:0] cur_th_comb;

  always_comb begin
    if (in_first) begin
      cur_enabled   = cfg_chan_en[in_channel];
      cur_column    = 2'd0;
      cur_x_offset  = 10'd0;
      cur_x_outside = 1'b0;
      cur_row       = 2'd0;
      cur_y_offset  = 10'd0;
      cur_y_outside = 1'b0;
      cur_x_end     = (cfg_width4 == 10'd1);
      cur_y_end     = (cfg_height4 == 10'd1);
      cur_th_sp     = cfg_th_sp;
      cur_th_comb   = cfg_th_comb;
    end else begin
      cur_enabled   = in_field_q[in_channel];
      cur_column    = column_q[in_channel];
      cur_x_offset  = x_offset_q[in_channel];
      cur_x_outside = x_outside_q[in_channel];
      cur_row       = row_q[in_channel];
      cur_y_offset  = y_offset_q[in_channel];
      cur_y_outside = y_outside_q[in_channel];
      cur_x_end     = x_end_ch[in_channel];
      cur_y_end     = y_end_ch[in_channel];
      cur_th_sp     = th_sp_q[in_channel];
      cur_th_comb   = th_comb_q[in_channel];
    end
  end

  // Beat attributes. Each channel compares its own offsets with its width
  // and height (x_end_ch, y_end_ch), so the beat takes one bit of eight for
  // the end of a region's line and of its last line.
  logic [9:0] x_next;
  logic [9:0] y_next;
  logic       x_end;
  logic       y_end;
  logic       beat_inside;
  logic       beat_segment_end;
  logic       beat_first_segment;
  logic       beat_last_line;

  assign x_next           = cur_x_offset + 10'd1;
  assign y_next           = cur_y_offset + 10'd1;
  assign x_end            = cur_x_end;
  assign y_end            = cur_y_end;
  assign beat_inside      = cur_enabled & ~cur_x_outside & ~cur_y_outside;
  assign beat_segment_end = x_end | in_last;
  assign beat_last_line   = y_end;

  // Next position
  logic [1:0] new_column;
  logic [9:0] new_x_offset;
  logic       new_x_outside;
  logic [1:0] new_row;
  logic [9:0] new_y_offset;
  logic       new_y_outside;

  always_comb begin
    new_column    = cur_column;
    new_x_offset  = cur_x_offset;
    new_x_outside = cur_x_outside;
    new_row       = cur_row;
    new_y_offset  = cur_y_offset;
    new_y_outside = cur_y_outside;

    if (in_last) begin
      new_column    = 2'd0;
      new_x_offset  = 10'd0;
      new_x_outside = 1'b0;
      if (!cur_y_outside) begin
        if (y_end) begin
          new_y_offset = 10'd0;
          if (cur_row == 2'd3) begin
            new_y_outside = 1'b1;
          end else begin
            new_row = cur_row + 2'd1;
          end
        end else begin
          new_y_offset = y_next;
        end
      end
    end else if (!cur_x_outside) begin
      if (x_end) begin
        new_x_offset = 10'd0;
        if (cur_column == 2'd3) begin
          new_x_outside = 1'b1;
        end else begin
          new_column = cur_column + 2'd1;
        end
      end else begin
        new_x_offset = x_next;
      end
    end
  end

  // Regions with a segment in the current field
  logic [15:0] seen_q [8];
  logic [3:0]  cur_region;

  assign cur_region         = {cur_row, cur_column};
  assign beat_first_segment = in_first | ~seen_q[in_channel][cur_region];

  // Per-channel update
  for (genvar c = 0; c < 8; c++) begin : g_channel_state
    logic        channel_beat;
    logic [1:0]  column;
    logic [9:0]  x_offset;
    logic        x_outside;
    logic [1:0]  row;
    logic [9:0]  y_offset;
    logic        y_outside;
    logic [9:0]  width4;
    logic [9:0]  height4;
    logic [11:0] th_sp;
    logic [23:0] th_comb;
    logic [15:0] seen;

    assign channel_beat = in_valid & (in_channel == 3'(c));

    always_ff @(posedge unit_clk) begin
      if (!diff_rst_n_q) begin
        in_field_q[c]    <= 1'b0;
        enable_prev_q[c] <= 1'b0;
      end else if (channel_beat & in_first) begin
        in_field_q[c]    <= cfg_chan_en[c];
        enable_prev_q[c] <= cfg_chan_en[c];
      end
    end

    always_ff @(posedge channel_clk[c]) begin
      if (!diff_rst_n_q) begin
        column    <= 2'd0;
        x_offset  <= 10'd0;
        x_outside <= 1'b1;
        row       <= 2'd0;
        y_offset  <= 10'd0;
        y_outside <= 1'b1;
      end else if (channel_beat) begin
        column    <= new_column;
        x_offset  <= new_x_offset;
        x_outside <= new_x_outside;
        row       <= new_row;
        y_offset  <= new_y_offset;
        y_outside <= new_y_outside;
      end
    end

    always_ff @(posedge channel_clk[c]) begin
      if (channel_beat & in_first) begin
        width4  <= cfg_width4;
        height4 <= cfg_height4;
        th_sp   <= cfg_th_sp;
        th_comb <= cfg_th_comb;
      end
    end

    // The register loads on every beat of the channel, so that its clock
    // gate's enable is the beat alone and the segment's end reaches only D.
    logic [15:0] seen_set;

    assign seen_set = (beat_inside & beat_segment_end) ? (16'd1 << cur_region) : 16'd0;

    always_ff @(posedge channel_clk[c]) begin
      if (channel_beat) begin
        seen <= in_first ? seen_set : (seen | seen_set);
      end
    end

    assign column_q[c]    = column;
    assign x_offset_q[c]  = x_offset;
    assign x_outside_q[c] = x_outside;
    assign row_q[c]       = row;
    assign y_offset_q[c]  = y_offset;
    assign y_outside_q[c] = y_outside;
    assign x_end_ch[c]    = (x_offset + 10'd1 == width4);
    assign y_end_ch[c]    = (y_offset + 10'd1 == height4);
    assign th_sp_q[c]     = th_sp;
    assign th_comb_q[c]   = th_comb;
    assign seen_q[c]      = seen;
  end

  // --------------------------------------------------------------------------
  // Stage 1: differences
  // --------------------------------------------------------------------------
  logic [2:0]         p1_channel;
  logic               p1_first;
  logic               p1_inside;
  logic               p1_segment_end;
  logic               p1_first_segment;
  logic               p1_last_line;
  logic [3:0]         p1_region;
  logic signed [12:0] p1_sp_diff;
  logic signed [12:0] p1_above_diff;
  logic signed [12:0] p1_below_diff;
  logic [11:0]        p1_th_sp;
  logic [23:0]        p1_th_comb;

  always_ff @(posedge unit_clk) begin
    if (!diff_rst_n_q) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (in_valid) begin
      p1_channel       <= in_channel;
      p1_first         <= in_first;
      p1_inside        <= beat_inside;
      p1_segment_end   <= beat_segment_end;
      p1_first_segment <= beat_first_segment;
      p1_last_line     <= beat_last_line;
      p1_region        <= {cur_row, cur_column};
      p1_sp_diff       <= $signed({1'b0, in_cur}) - $signed({1'b0, in_prev});
      p1_above_diff    <= $signed({1'b0, in_cur}) - $signed({1'b0, in_above});
      p1_below_diff    <= $signed({1'b0, in_cur}) - $signed({1'b0, in_below});
      p1_th_sp         <= cur_th_sp;
      p1_th_comb       <= cur_th_comb;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: same-parity flag and partial products
  // --------------------------------------------------------------------------
  logic signed [13:0] sp_above_margin;
  logic signed [13:0] sp_below_margin;
  logic               sp_hit;
  logic signed [20:0] product_low;
  logic signed [18:0] product_high;

  // |d| > th as d - th - 1 >= 0 or d + th < 0, both in parallel
  assign sp_above_margin = {p1_sp_diff[12], p1_sp_diff} + {2'b11, ~p1_th_sp};
  assign sp_below_margin = {p1_sp_diff[12], p1_sp_diff} + {2'b00, p1_th_sp};
  assign sp_hit          = (sp_above_margin >= 14'sd0) | (sp_below_margin < 14'sd0);

  // 13 x 13 product split at bit 7 of the second operand
  assign product_low  = p1_above_diff * $signed({1'b0, p1_below_diff[6:0]});
  assign product_high = p1_above_diff * $signed(p1_below_diff[12:7]);

  logic               p2_first;
  logic               p2_inside;
  logic               p2_segment_end;
  logic               p2_first_segment;
  logic               p2_last_line;
  logic [3:0]         p2_region;
  logic               p2_sp_hit;
  logic signed [20:0] p2_product_low;
  logic signed [18:0] p2_product_high;
  logic [23:0]        p2_th_comb;

  always_ff @(posedge unit_clk) begin
    if (!diff_rst_n_q) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p1_valid) begin
      p2_channel       <= p1_channel;
      p2_first         <= p1_first;
      p2_inside        <= p1_inside;
      p2_segment_end   <= p1_segment_end;
      p2_first_segment <= p1_first_segment;
      p2_last_line     <= p1_last_line;
      p2_region        <= p1_region;
      p2_sp_hit        <= sp_hit;
      p2_product_low   <= product_low;
      p2_product_high  <= product_high;
      p2_th_comb       <= p1_th_comb;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: comb flag
  // --------------------------------------------------------------------------
  logic signed [26:0] comb_margin;
  logic               comb_hit;

  // product - th - 1 >= 0, with the two partial products added in one carry chain
  assign comb_margin = {p2_product_high[18], p2_product_high, 7'b0}
                     + {{6{p2_product_low[20]}}, p2_product_low}
                     + {3'b111, ~p2_th_comb};
  assign comb_hit    = (comb_margin >= 27'sd0);

  logic [2:0] p3_channel;
  logic       p3_first;
  logic       p3_inside;
  logic       p3_segment_end;
  logic       p3_first_segment;
  logic       p3_last_line;
  logic [3:0] p3_region;
  logic       p3_sp_hit;
  logic       p3_comb_hit;

  always_ff @(posedge unit_clk) begin
    if (!diff_rst_n_q) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (p2_valid) begin
      p3_channel       <= p2_channel;
      p3_first         <= p2_first;
      p3_inside        <= p2_inside;
      p3_segment_end   <= p2_segment_end;
      p3_first_segment <= p2_first_segment;
      p3_last_line     <= p2_last_line;
      p3_region        <= p2_region;
      p3_sp_hit        <= p2_sp_hit;
      p3_comb_hit      <= comb_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: segment counters
  // --------------------------------------------------------------------------
  logic [10:0] sp_count_q   [8];
  logic [10:0] comb_count_q [8];
  logic [10:0] base_sp;
  logic [10:0] base_comb;
  logic [10:0] sum_sp;
  logic [10:0] sum_comb;
  logic        segment_done;

  assign base_sp      = p3_first ? 11'd0 : sp_count_q[p3_channel];
  assign base_comb    = p3_first ? 11'd0 : comb_count_q[p3_channel];
  assign sum_sp       = base_sp + 11'(p3_sp_hit);
  assign sum_comb     = base_comb + 11'(p3_comb_hit);
  assign segment_done = p3_valid & p3_inside & p3_segment_end;
  assign seg_next     = segment_done;

  for (genvar c = 0; c < 8; c++) begin : g_segment_count
    logic [10:0] sp_count;
    logic [10:0] comb_count;

    always_ff @(posedge channel_clk[c]) begin
      if (!diff_rst_n_q) begin
        sp_count   <= 11'd0;
        comb_count <= 11'd0;
      end else if (p3_valid & (p3_channel == 3'(c))) begin
        if (!p3_inside) begin
          sp_count   <= base_sp;
          comb_count <= base_comb;
        end else if (p3_segment_end) begin
          sp_count   <= 11'd0;
          comb_count <= 11'd0;
        end else begin
          sp_count   <= sum_sp;
          comb_count <= sum_comb;
        end
      end
    end

    assign sp_count_q[c]   = sp_count;
    assign comb_count_q[c] = comb_count;
  end

  // Segment output
  always_ff @(posedge unit_clk) begin
    if (!diff_rst_n_q) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= segment_done;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (segment_done) begin
      seg_channel    <= p3_channel;
      seg_region     <= p3_region;
      seg_first      <= p3_first_segment;
      seg_final      <= p3_last_line;
      seg_sp_count   <= sum_sp;
      seg_comb_count <= sum_comb;
    end
  end

  // --------------------------------------------------------------------------
  // Field start delay line
  // --------------------------------------------------------------------------
  logic       start_detect;
  logic [2:0] start_channel_q [START_STAGES];
  logic [7:0] start_number_q  [START_STAGES];
  logic       start_fresh_q   [START_STAGES];

  assign start_detect = in_valid & in_first & cfg_chan_en[in_channel];

  always_ff @(posedge unit_clk) begin
    if (!diff_rst_n_q) begin
      start_valid_q <= '0;
    end else begin
      start_valid_q <= {start_valid_q[START_STAGES-2:0], start_detect};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_detect) begin
      start_channel_q[0] <= in_channel;
      start_number_q[0]  <= in_number;
      start_fresh_q[0]   <= ~enable_prev_q[in_channel];
    end
  end

  for (genvar k = 1; k < START_STAGES; k++) begin : g_start_delay
    always_ff @(posedge unit_clk) begin
      if (start_valid_q[k-1]) begin
        start_channel_q[k] <= start_channel_q[k-1];
        start_number_q[k]  <= start_number_q[k-1];
        start_fresh_q[k]   <= start_fresh_q[k-1];
      end
    end
  end

  assign field_start_next    = start_valid_q[START_STAGES-2];
  assign field_start_valid   = start_valid_q[START_STAGES-1];
  assign field_start_channel = start_channel_q[START_STAGES-1];
  assign field_start_number  = start_number_q[START_STAGES-1];
  assign field_start_fresh   = start_fresh_q[START_STAGES-1];

  // --------------------------------------------------------------------------
  // Gate check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (diff_rst_n_q) begin
      assert (unit_gate_en_q || !(in_valid || p1_valid || p2_valid || p3_valid || seg_valid
                                  || (|start_valid_q)));
    end
  end

endmodule
