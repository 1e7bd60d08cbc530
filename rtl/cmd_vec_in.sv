// ============================================================================
// cmd_vec_in.sv : vector stream ingest and word packing
// ============================================================================

module cmd_vec_in (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          accept_enable,

  // Vector stream
  input  logic          vec_tvalid,
  output logic          vec_tready,
  input  logic [31:0]   vec_tdata,
  input  logic [2:0]    vec_tid,
  input  logic [8:0]    vec_tuser,
  input  logic          vec_tlast,

  // Configuration
  input  logic [7:0]    cfg_chan_en,
  input  logic [1:0]    cfg_fit_passes,
  input  logic [7:0]    cfg_fit_scale,
  input  logic [15:0]   cfg_fit_floor,

  // Hold-off from the fitter
  input  logic [7:0]    fit_hold,

  // Store write
  output logic          write_valid,
  output logic [2:0]    write_channel,
  output logic [7:0]    write_address,
  output logic [127:0]  write_data,

  // Ended fields
  output logic          push_next,
  output logic          push_valid,
  output logic [2:0]    push_channel,
  output logic [9:0]    push_count,
  output logic [7:0]    push_field,
  output logic          push_overrun,
  output logic [1:0]    push_passes,
  output logic [7:0]    push_scale,
  output logic [15:0]   push_floor,
  output logic          push_fresh
);

  localparam int DEPTH = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        port_valid;
  logic [44:0] port_beat;
  logic [33:0] port_config;

  assign vec_tready = ready_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= vec_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (vec_tvalid && ready_q) begin
      port_beat <= {vec_tlast, vec_tuser, vec_tid, vec_tdata};
    end
  end

  // The settings travel with each beat, so a first vector that waits out a
  // hold-off still takes the settings of the cycle in which it was transferred.
  always_ff @(posedge clk) begin
    if (vec_tvalid && ready_q) begin
      port_config <= {cfg_chan_en, cfg_fit_passes, cfg_fit_scale, cfg_fit_floor};
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][44:0] skid;
  logic [DEPTH-1:0][33:0] skid_config;
  logic [1:0]             skid_write;
  logic [1:0]             skid_read;
  logic [2:0]             skid_fill;
  logic [2:0]             skid_fill_next;
  logic                   pop;

  assign skid_fill_next = skid_fill + 3'(port_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (port_valid) begin
      skid[skid_write]        <= port_beat;
      skid_config[skid_write] <= port_config;
    end
  end

  // Ready leaves room for the port register's beat and one more taken before it falls
  logic [3:0] skid_demand;
  logic       ready_after_pop;
  logic       ready_without_pop;

  assign skid_demand       = 4'(skid_fill) + 4'(port_valid) + 4'(ready_q);
  assign ready_after_pop   = accept_enable && (skid_demand <= 4'(DEPTH));
  assign ready_without_pop = accept_enable && (skid_demand <= 4'(DEPTH - 1));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      skid_write <= '0;
      skid_read  <= '0;
      skid_fill  <= '0;
      ready_q    <= 1'b0;
    end else begin
      if (port_valid) begin
        skid_write <= skid_write + 2'd1;
      end
      if (pop) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_fill <= skid_fill_next;
      ready_q   <= pop ? ready_after_pop : ready_without_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The port registers and the skid buffer stay on clk, because they take
  // the stream. Everything from the head beat on loads only behind a beat
  // in the skid buffer, so it runs on unit_clk.
  logic head_valid;
  logic gate_en_q;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= port_valid | (skid_fill != 3'd0) | head_valid;
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------

  logic [31:0] beat_vector;
  logic [2:0]  beat_channel;
  logic [8:0]  beat_user;
  logic [7:0]  beat_chan_en;
  logic [1:0]  beat_passes;
  logic [7:0]  beat_scale;
  logic [15:0] beat_floor;
  logic        beat_last;
  logic        beat_first;
  logic [2:0]  skid_channel;
  logic        skid_first;
  logic        skid_held;
  logic        end_field;

  assign skid_channel = skid[skid_read][34:32];
  assign skid_first   = skid[skid_read][35];

  // A new field waits while its channel's previous fit may still read the
  // store. The beat in the head register can still end that channel's field,
  // so its end counts as a push.
  assign skid_held = skid_first
                  && (fit_hold[skid_channel] || (push_valid && push_channel == skid_channel)
                      || (end_field && beat_channel == skid_channel));
  assign pop       = (skid_fill != 3'd0) && !skid_held;

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (pop) begin
      {beat_last, beat_user, beat_channel, beat_vector} <= skid[skid_read];
      {beat_chan_en, beat_passes, beat_scale, beat_floor} <= skid_config[skid_read];
    end
  end

  assign beat_first = beat_user[0];

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  logic [7:0]             in_field;
  logic [7:0]             field_enable;
  logic [7:0]             last_enable;
  logic [7:0]             fresh_pending;
  logic [7:0]             overrun;
  logic [7:0][9:0]        count;
  logic [7:0][7:0]        field_number;
  logic [7:0][1:0]        passes;
  logic [7:0][7:0]        scale;
  logic [7:0][15:0]       floor_value;
  logic [7:0][2:0][31:0]  pack;

  logic        enable_now;
  logic        fresh_now;
  logic [9:0]  count_now;
  logic        room;
  logic        store_beat;
  logic [1:0]  slot;
  logic [127:0] word_now;

  assign enable_now = beat_chan_en[beat_channel];
  assign fresh_now  = enable_now && !last_enable[beat_channel];
  assign count_now  = beat_first ? 10'd0 : count[beat_channel];
  assign room       = (count_now != 10'd1020);
  assign slot       = count_now[1:0];

  always_comb begin
    store_beat = 1'b0;
    end_field  = 1'b0;
    if (head_valid) begin
      if (beat_first) begin
        store_beat = enable_now;
        end_field  = enable_now && beat_last;
      end else if (in_field[beat_channel] && field_enable[beat_channel]) begin
        store_beat = room;
        end_field  = beat_last;
      end
    end
  end

  // Word lanes are written as array elements, because a variable part-select
  // write does not survive Yosys's Verilog output as Verilator reads it.
  logic [3:0][31:0] word_lanes;

  always_comb begin
    word_lanes = '0;
    for (int j = 0; j < 3; j++) begin
      if (2'(j) < slot) begin
        word_lanes[j] = pack[beat_channel][j];
      end
    end
    word_lanes[slot] = beat_vector;
  end

  assign word_now = word_lanes;

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      in_field      <= '0;
      field_enable  <= '0;
      last_enable   <= '0;
      fresh_pending <= '0;
    end else if (head_valid) begin
      if (beat_first) begin
        in_field[beat_channel]      <= !beat_last;
        field_enable[beat_channel]  <= enable_now;
        last_enable[beat_channel]   <= enable_now;
        fresh_pending[beat_channel] <= (fresh_pending[beat_channel] || fresh_now)
                                    && !(enable_now && beat_last);
      end else if (beat_last) begin
        in_field[beat_channel] <= 1'b0;
        if (field_enable[beat_channel] && in_field[beat_channel]) begin
          fresh_pending[beat_channel] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (head_valid && beat_first) begin
      field_number[beat_channel] <= beat_user[8:1];
      passes[beat_channel]       <= beat_passes;
      scale[beat_channel]        <= beat_scale;
      floor_value[beat_channel]  <= beat_floor;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      count   <= '0;
      overrun <= '0;
    end else if (head_valid && (beat_first || (in_field[beat_channel] && field_enable[beat_channel]))) begin
      count[beat_channel]   <= room ? count_now + 10'd1 : count_now;
      overrun[beat_channel] <= !beat_first && (overrun[beat_channel] || !room);
    end
  end

  // A dropped beat may still overwrite its slot. Beats are dropped only by a
  // disabled, ended or full field, and a word's lower slots always come from
  // its own field.
  always_ff @(posedge unit_clk) begin
    if (head_valid && slot != 2'd3) begin
      pack[beat_channel][slot] <= beat_vector;
    end
  end

  // --------------------------------------------------------------------------
  // Store write and queue push
  // --------------------------------------------------------------------------

  assign push_next = end_field;

  always_ff @(posedge unit_clk) begin
    if (rst_q) begin
      write_valid <= 1'b0;
      push_valid  <= 1'b0;
    end else begin
      write_valid <= store_beat && (slot == 2'd3 || beat_last);
      push_valid  <= end_field;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (head_valid) begin
      write_channel <= beat_channel;
      write_address <= count_now[9:2];
      write_data    <= word_now;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (end_field) begin
      push_channel <= beat_channel;
      push_count   <= room ? count_now + 10'd1 : count_now;
      push_overrun <= !beat_first && (overrun[beat_channel] || !room);
      push_field   <= beat_first ? beat_user[8:1] : field_number[beat_channel];
      push_passes  <= beat_first ? beat_passes : passes[beat_channel];
      push_scale   <= beat_first ? beat_scale : scale[beat_channel];
      push_floor   <= beat_first ? beat_floor : floor_value[beat_channel];
      push_fresh   <= fresh_pending[beat_channel] || (beat_first && fresh_now);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(port_valid && skid_fill == 3'(DEPTH) && !pop));
      assert (gate_en_q || !(pop || head_valid || write_valid || push_valid));
    end
  end

endmodule
