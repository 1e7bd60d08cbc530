// ============================================================================
// cmd_result.sv : result packets, waiting slots and output stream
// ============================================================================

module cmd_result (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Fit results
  input  logic         fit_next,
  input  logic         fit_valid,
  input  logic [2:0]   fit_channel,
  input  logic [127:0] fit_beat0,
  input  logic [47:0]  fit_beat1_low,

  // Cadence states
  input  logic         cad_next,
  input  logic         cad_valid,
  input  logic [2:0]   cad_channel,
  input  logic [79:0]  cad_bits,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic [2:0]   res_tid,
  output logic         res_tuser,
  output logic         res_tlast,

  // Status event
  output logic [7:0]   overwritten_pulse
);

  // phase 7, position, lock and valid 0, field number 0
  localparam logic [79:0] CadenceNone = 80'h7777_7777_7777_7777_0700;

  // --------------------------------------------------------------------------
  // Local reset stage
  // --------------------------------------------------------------------------

  logic result_rst_n_q;

  always_ff @(posedge clk) begin
    result_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The fitter and the cadence matcher announce their results a cycle ahead,
  // so the input registers run on unit_clk too.
  logic         fit_valid_q;
  logic [7:0]   slot_valid_q;
  logic [7:0]   grant_q;
  logic         gate_en_q;
  logic         unit_clk;

  always_ff @(posedge clk) begin
    if (!result_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= fit_next | cad_next | fit_valid | cad_valid | fit_valid_q | (|slot_valid_q) | res_tvalid;
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Register the fit and cadence inputs before the join, because the cadence
  // unit is placed far from this one. Both take the same extra cycle, so a
  // fit still meets the state that arrived with it.
  logic [2:0]   fit_channel_q;
  logic [127:0] fit_beat0_q;
  logic [47:0]  fit_beat1_low_q;
  logic         cad_valid_q;
  logic [2:0]   cad_channel_q;
  logic [79:0]  cad_bits_q;

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      fit_valid_q <= 1'b0;
      cad_valid_q <= 1'b0;
    end else begin
      fit_valid_q <= fit_valid;
      cad_valid_q <= cad_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fit_valid) begin
      fit_channel_q   <= fit_channel;
      fit_beat0_q     <= fit_beat0;
      fit_beat1_low_q <= fit_beat1_low;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cad_valid) begin
      cad_channel_q <= cad_channel;
      cad_bits_q    <= cad_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Newest cadence state per channel
  // --------------------------------------------------------------------------

  logic [79:0] cadence_q [8];

  always_ff @(posedge unit_clk) begin
    for (int channel = 0; channel < 8; channel++) begin
      if (!result_rst_n_q) begin
        cadence_q[channel] <= CadenceNone;
      end else if (cad_valid_q && cad_channel_q == 3'(channel)) begin
        cadence_q[channel] <= cad_bits_q;
      end
    end
  end

  // state joined to a fit, forwarded from the same cycle
  logic [79:0] fit_cadence;

  always_comb begin
    if (cad_valid_q && cad_channel_q == fit_channel_q) begin
      fit_cadence = cad_bits_q;
    end else begin
      fit_cadence = cadence_q[fit_channel_q];
    end
  end

  // --------------------------------------------------------------------------
  // Output stage control
  // --------------------------------------------------------------------------

  logic [127:0] slot_beat0_q [8];
  logic [127:0] slot_beat1_q [8];
  logic [7:0]   above_q;
  logic [127:0] beat1_q;

  logic         bus_free;
  logic         move;
  logic [7:0]   move_slot;
  logic [7:0]   fit_slot;
  logic [7:0]   overwrite;

  // A slot moves only onto an empty bus, so res_tready reaches nothing but the
  // output registers and a packet leaves its slot only as it is presented.
  // The cost is one idle cycle between packets.
  assign bus_free  = !res_tvalid;
  assign move      = bus_free && (grant_q != 8'h00);
  assign move_slot = move ? grant_q : 8'h00;
  assign fit_slot  = fit_valid_q ? (8'h01 << fit_channel_q) : 8'h00;
  assign overwrite = fit_slot & slot_valid_q & ~move_slot;

  // --------------------------------------------------------------------------
  // Waiting slots
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      slot_valid_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q & ~move_slot) | fit_slot;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int channel = 0; channel < 8; channel++) begin
      if (fit_slot[channel]) begin
        slot_beat0_q[channel] <= fit_beat0_q;
        slot_beat1_q[channel] <= {fit_cadence, fit_beat1_low_q[47] | overwrite[channel], fit_beat1_low_q[46:0]};
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      overwritten_pulse <= '0;
    end else begin
      overwritten_pulse <= overwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // The grant is registered one cycle ahead from the slots that stay valid,
  // so the wide slot multiplexer is driven from flip-flops.
  logic [7:0] waiting;
  logic [7:0] waiting_above;
  logic [7:0] pick;
  logic [7:0] pick_above;

  assign waiting       = slot_valid_q & ~move_slot;
  assign waiting_above = waiting & above_q;
  assign pick          = waiting & (~waiting + 8'd1);
  assign pick_above    = waiting_above & (~waiting_above + 8'd1);

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      grant_q <= '0;
      above_q <= '0;
    end else begin
      grant_q <= (waiting_above != 8'h00) ? pick_above : pick;
      if (move) begin
        for (int channel = 0; channel < 8; channel++) begin
          above_q[channel] <= (channel == 0) ? 1'b0 : |(grant_q & ((8'h01 << channel) - 8'h01));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bus packet
  // --------------------------------------------------------------------------

  logic [127:0] granted_beat0;
  logic [127:0] granted_beat1;
  logic [2:0]   granted_channel;

  always_comb begin
    granted_beat0   = '0;
    granted_beat1   = '0;
    granted_channel = '0;
    for (int channel = 0; channel < 8; channel++) begin
      granted_beat0   = granted_beat0 | (slot_beat0_q[channel] & {128{grant_q[channel]}});
      granted_beat1   = granted_beat1 | (slot_beat1_q[channel] & {128{grant_q[channel]}});
      granted_channel = granted_channel | (3'(channel) & {3{grant_q[channel]}});
    end
  end

  // beat 0 then beat 1, held while stalled
  logic bus_load;

  assign bus_load = move || (res_tvalid && res_tready);

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      res_tvalid <= 1'b0;
      res_tuser  <= 1'b0;
      res_tlast  <= 1'b0;
    end else if (bus_load) begin
      res_tvalid <= move || res_tuser;
      res_tuser  <= move;
      res_tlast  <= res_tuser;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!result_rst_n_q) begin
      res_tid <= '0;
    end else if (move) begin
      res_tid <= granted_channel;
    end
  end

  // res_tuser is high only with res_tvalid
  always_ff @(posedge unit_clk) begin
    if (move) begin
      res_tdata <= granted_beat0;
      beat1_q   <= granted_beat1;
    end else if (res_tready && res_tuser) begin
      res_tdata <= beat1_q;
    end
  end

  // ==========================================================================
  // Grant and bus assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (result_rst_n_q) begin
      assert ((grant_q & (grant_q - 8'd1)) == 8'h00);
      assert ((grant_q & ~slot_valid_q) == 8'h00);
      assert (res_tvalid || !(res_tuser || res_tlast));
      assert (!(res_tuser && res_tlast));
      assert (gate_en_q || !(fit_valid || cad_valid || fit_valid_q || cad_valid_q || (|slot_valid_q) || (|grant_q)
                             || res_tvalid || (|overwritten_pulse)));
    end
  end

endmodule
