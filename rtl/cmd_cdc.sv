// ============================================================================
// cmd_cdc.sv : configuration and status clock crossings
// ============================================================================

module cmd_cdc (
  // Video clock half
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  cfg_chan_en,
  output logic [9:0]  cfg_width4,
  output logic [9:0]  cfg_height4,
  output logic [11:0] cfg_th_sp,
  output logic [23:0] cfg_th_comb,
  output logic [31:0] cfg_cad_enter,
  output logic [31:0] cfg_cad_exit,
  output logic [3:0]  cfg_lock_enter,
  output logic [3:0]  cfg_lock_exit,
  output logic [1:0]  cfg_fit_passes,
  output logic [7:0]  cfg_fit_scale,
  output logic [15:0] cfg_fit_floor,
  input  logic [7:0]  lock_global,
  input  logic [7:0]  lock_change_pulse,
  input  logic [7:0]  overwritten_pulse,

  // Fabric clock half
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [7:0]  reg_chan_en,
  input  logic [9:0]  reg_width4,
  input  logic [9:0]  reg_height4,
  input  logic [11:0] reg_th_sp,
  input  logic [23:0] reg_th_comb,
  input  logic [31:0] reg_cad_enter,
  input  logic [31:0] reg_cad_exit,
  input  logic [3:0]  reg_lock_enter,
  input  logic [3:0]  reg_lock_exit,
  input  logic [1:0]  reg_fit_passes,
  input  logic [7:0]  reg_fit_scale,
  input  logic [15:0] reg_fit_floor,
  input  logic        config_write,
  output logic        config_pending,
  output logic [7:0]  status_lock,
  output logic [7:0]  lock_change_event,
  output logic [7:0]  overwritten_event
);

  // Both handshakes are four-phase and each half resets to idle on its own.
  // After its request falls, a sender waits for the acknowledge to stay low
  // for a quiet period before it loads new data. A receiver reset alone can
  // answer a request that has already fallen, and the quiet period lets that
  // late acknowledge arrive before the next request, so it is never taken as
  // the answer to new data.

  localparam int          ConfigWidth = 162;
  localparam logic [2:0]  ConfigQuiet = 3'd7;
  localparam logic [4:0]  StatusQuiet = 5'd31;

  // register reset values with every channel disabled
  localparam logic [ConfigWidth-1:0] ConfigReset = {
    8'h00, 10'd480, 10'd135, 12'h010, 24'h00_0100, 32'h0000_1000, 32'h0000_0400,
    4'd5, 4'd2, 2'd3, 8'h30, 16'h0004
  };

  // --------------------------------------------------------------------------
  // Local reset stage
  // --------------------------------------------------------------------------

  logic cdc_rst_n_q;

  always_ff @(posedge clk) begin
    cdc_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic config_request_q;
  logic config_ack_q;
  logic config_want_q;
  logic status_request_q;
  logic status_ack_q;

  logic config_request_sync;
  logic config_ack_sync;
  logic config_want_sync;
  logic status_request_sync;
  logic status_ack_sync;

  cmd_sync #(.WIDTH(2)) u_sync_to_hclk (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({config_ack_q, config_want_q}),
    .q     ({config_ack_sync, config_want_sync})
  );

  cmd_sync #(.WIDTH(1)) u_sync_status_request (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request_q),
    .q     (status_request_sync)
  );

  cmd_sync #(.WIDTH(2)) u_sync_to_clk (
    .clk   (clk),
    .rst_n (cdc_rst_n_q),
    .d     ({config_request_q, status_ack_q}),
    .q     ({config_request_sync, status_ack_sync})
  );

  // ==========================================================================
  // Configuration, fabric clock half
  // ==========================================================================

  logic [ConfigWidth-1:0] config_hold_q;
  logic [2:0]             config_quiet_q;
  logic                   config_dirty_q;
  logic                   config_carry_q;
  logic                   config_start;

  assign config_start = !config_request_q && !config_ack_sync && (config_quiet_q == ConfigQuiet)
                        && (config_dirty_q || config_write || config_want_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_request_q <= 1'b0;
      config_dirty_q   <= 1'b0;
      config_carry_q   <= 1'b0;
    end else if (config_start) begin
      config_request_q <= 1'b1;
      config_dirty_q   <= 1'b0;
      config_carry_q   <= config_dirty_q || config_write;
    end else begin
      if (config_request_q && config_ack_sync) begin
        config_request_q <= 1'b0;
        config_carry_q   <= 1'b0;
      end
      if (config_write) begin
        config_dirty_q <= 1'b1;
      end
    end
  end

  // quiet period before the next request
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_quiet_q <= '0;
    end else if (config_request_q || config_ack_sync) begin
      config_quiet_q <= '0;
    end else if (config_quiet_q != ConfigQuiet) begin
      config_quiet_q <= config_quiet_q + 3'd1;
    end
  end

  // held data has no reset and changes only while the handshake is idle
  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_hold_q <= {reg_chan_en, reg_width4, reg_height4, reg_th_sp, reg_th_comb, reg_cad_enter,
                        reg_cad_exit, reg_lock_enter, reg_lock_exit, reg_fit_passes, reg_fit_scale,
                        reg_fit_floor};
    end
  end

  assign config_pending = config_dirty_q || config_carry_q || config_want_sync;

  // ==========================================================================
  // Configuration, video clock half
  // ==========================================================================

  logic [ConfigWidth-1:0] config_copy_q;
  logic                   config_take;

  assign config_take = config_request_sync && !config_ack_q;

  // the copy is requested again after every reset
  always_ff @(posedge clk) begin
    if (!cdc_rst_n_q) begin
      config_ack_q  <= 1'b0;
      config_want_q <= 1'b1;
      config_copy_q <= ConfigReset;
    end else if (config_take) begin
      config_ack_q  <= 1'b1;
      config_want_q <= 1'b0;
      config_copy_q <= config_hold_q;
    end else if (!config_request_sync) begin
      config_ack_q  <= 1'b0;
    end
  end

  assign {cfg_chan_en, cfg_width4, cfg_height4, cfg_th_sp, cfg_th_comb, cfg_cad_enter, cfg_cad_exit,
          cfg_lock_enter, cfg_lock_exit, cfg_fit_passes, cfg_fit_scale, cfg_fit_floor} = config_copy_q;

  // ==========================================================================
  // Status, video clock half
  // ==========================================================================

  logic [23:0] status_hold_q;
  logic [7:0]  pending_lock_q;
  logic [7:0]  pending_overwritten_q;
  logic [4:0]  status_quiet_q;
  logic        status_start;

  // the status is sent continuously, so STATUS recovers after hresetn alone
  assign status_start = !status_request_q && !status_ack_sync && (status_quiet_q == StatusQuiet);

  always_ff @(posedge clk) begin
    if (!cdc_rst_n_q) begin
      status_request_q      <= 1'b0;
      pending_lock_q        <= '0;
      pending_overwritten_q <= '0;
    end else if (status_start) begin
      status_request_q      <= 1'b1;
      pending_lock_q        <= '0;
      pending_overwritten_q <= '0;
    end else begin
      if (status_request_q && status_ack_sync) begin
        status_request_q <= 1'b0;
      end
      pending_lock_q        <= pending_lock_q | lock_change_pulse;
      pending_overwritten_q <= pending_overwritten_q | overwritten_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!cdc_rst_n_q) begin
      status_quiet_q <= '0;
    end else if (status_request_q || status_ack_sync) begin
      status_quiet_q <= '0;
    end else if (status_quiet_q != StatusQuiet) begin
      status_quiet_q <= status_quiet_q + 5'd1;
    end
  end

  // events of the start cycle travel with this transfer
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_hold_q <= {lock_global, pending_lock_q | lock_change_pulse,
                        pending_overwritten_q | overwritten_pulse};
    end
  end

  // ==========================================================================
  // Status, fabric clock half
  // ==========================================================================

  logic status_take;

  assign status_take = status_request_sync && !status_ack_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ack_q      <= 1'b0;
      status_lock       <= '0;
      lock_change_event <= '0;
      overwritten_event <= '0;
    end else if (status_take) begin
      status_ack_q      <= 1'b1;
      status_lock       <= status_hold_q[23:16];
      lock_change_event <= status_hold_q[15:8];
      overwritten_event <= status_hold_q[7:0];
    end else begin
      if (!status_request_sync) begin
        status_ack_q <= 1'b0;
      end
      lock_change_event <= '0;
      overwritten_event <= '0;
    end
  end

endmodule
