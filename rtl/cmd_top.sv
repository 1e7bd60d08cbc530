// ============================================================================
// cmd_top.sv : Droitwich-CMD block top
// ============================================================================

module cmd_top #(
  parameter int LANES = 2
) (
  // Video clock domain
  input  logic         clk,
  input  logic         rst_n,

  // Pixel stream
  input  logic         pix_tvalid,
  output logic         pix_tready,
  input  logic [47:0]  pix_tdata,
  input  logic [2:0]   pix_tid,
  input  logic [8:0]   pix_tuser,
  input  logic         pix_tlast,

  // Vector stream
  input  logic         vec_tvalid,
  output logic         vec_tready,
  input  logic [31:0]  vec_tdata,
  input  logic [2:0]   vec_tid,
  input  logic [8:0]   vec_tuser,
  input  logic         vec_tlast,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [127:0] res_tdata,
  output logic [2:0]   res_tid,
  output logic         res_tuser,
  output logic         res_tlast,

  // AHB-Lite slave, fabric clock domain
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [7:0]   haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  // The port register and a shared stage feed one register per unit, and
  // each unit adds its own stage. The readies follow a copy of that depth,
  // so they rise only after every unit has left reset.
  logic rst_port_q;
  logic rst_stage2_q;
  logic rst_diff_q;
  logic rst_region_q;
  logic rst_window_q;
  logic rst_cadence_q;
  logic rst_vector_q;
  logic rst_result_q;
  logic rst_cdc_q;
  logic rst_ready3_q;
  logic rst_ready4_q;

  always_ff @(posedge clk) begin
    rst_port_q    <= rst_n;
    rst_stage2_q  <= rst_port_q;
    rst_diff_q    <= rst_stage2_q;
    rst_region_q  <= rst_stage2_q;
    rst_window_q  <= rst_stage2_q;
    rst_cadence_q <= rst_stage2_q;
    rst_vector_q  <= rst_stage2_q;
    rst_result_q  <= rst_stage2_q;
    rst_cdc_q     <= rst_stage2_q;
    rst_ready3_q  <= rst_stage2_q;
    rst_ready4_q  <= rst_ready3_q;
  end

  // --------------------------------------------------------------------------
  // Stream readies
  // --------------------------------------------------------------------------

  // fall one edge after the port register, rise after the last unit stage
  logic pix_ready_q;
  logic accept_q;

  always_ff @(posedge clk) begin
    pix_ready_q <= rst_port_q && rst_ready4_q;
    accept_q    <= rst_port_q && rst_ready4_q;
  end

  assign pix_tready = pix_ready_q;

  // ==========================================================================
  // Configuration copy and status
  // ==========================================================================

  logic [7:0]  cfg_chan_en;
  logic [9:0]  cfg_width4;
  logic [9:0]  cfg_height4;
  logic [11:0] cfg_th_sp;
  logic [23:0] cfg_th_comb;
  logic [31:0] cfg_cad_enter;
  logic [31:0] cfg_cad_exit;
  logic [3:0]  cfg_lock_enter;
  logic [3:0]  cfg_lock_exit;
  logic [1:0]  cfg_fit_passes;
  logic [7:0]  cfg_fit_scale;
  logic [15:0] cfg_fit_floor;

  logic [7:0]  reg_chan_en;
  logic [9:0]  reg_width4;
  logic [9:0]  reg_height4;
  logic [11:0] reg_th_sp;
  logic [23:0] reg_th_comb;
  logic [31:0] reg_cad_enter;
  logic [31:0] reg_cad_exit;
  logic [3:0]  reg_lock_enter;
  logic [3:0]  reg_lock_exit;
  logic [1:0]  reg_fit_passes;
  logic [7:0]  reg_fit_scale;
  logic [15:0] reg_fit_floor;
  logic        config_write;
  logic        config_pending;
  logic [7:0]  status_lock;
  logic [7:0]  lock_change_event;
  logic [7:0]  overwritten_event;

  logic [7:0]  lock_global;
  logic [7:0]  lock_change_pulse;
  logic [7:0]  overwritten_pulse;

  // ==========================================================================
  // Pixel path
  // ==========================================================================

  logic        seg_next;
  logic        seg_valid;
  logic [2:0]  seg_channel;
  logic [3:0]  seg_region;
  logic        seg_first;
  logic        seg_final;
  logic [10:0] seg_sp_count;
  logic [10:0] seg_comb_count;

  logic        field_start_next;
  logic        field_start_valid;
  logic [2:0]  field_start_channel;
  logic [7:0]  field_start_number;
  logic        field_start_fresh;

  logic        final_next;
  logic        final_valid;
  logic [2:0]  final_channel;
  logic [3:0]  final_region;
  logic [31:0] final_sp;
  logic [31:0] final_comb;

  logic        entry_next;
  logic        entry_valid;
  logic [2:0]  entry_channel;
  logic [4:0]  entry_index;
  logic [1:0]  entry_kind;
  logic        entry_last;
  logic        entry_set;
  logic [3:0]  entry_newest_slot;
  logic [7:0]  entry_field_number;
  logic [24:0] entry_phase_sum  [5];
  logic [26:0] entry_parity_sum [2];

  logic        cad_next;
  logic        cad_valid;
  logic [2:0]  cad_channel;
  logic [79:0] cad_bits;

  cmd_diff u_diff (
    .clk                 (clk),
    .rst_n               (rst_diff_q),
    .scan_en             (scan_en),
    .pix_tvalid          (pix_tvalid),
    .pix_tready          (pix_ready_q),
    .pix_tdata           (pix_tdata),
    .pix_tid             (pix_tid),
    .pix_tuser           (pix_tuser),
    .pix_tlast           (pix_tlast),
    .cfg_chan_en         (cfg_chan_en),
    .cfg_width4          (cfg_width4),
    .cfg_height4         (cfg_height4),
    .cfg_th_sp           (cfg_th_sp),
    .cfg_th_comb         (cfg_th_comb),
    .seg_next            (seg_next),
    .seg_valid           (seg_valid),
    .seg_channel         (seg_channel),
    .seg_region          (seg_region),
    .seg_first           (seg_first),
    .seg_final           (seg_final),
    .seg_sp_count        (seg_sp_count),
    .seg_comb_count      (seg_comb_count),
    .field_start_next    (field_start_next),
    .field_start_valid   (field_start_valid),
    .field_start_channel (field_start_channel),
    .field_start_number  (field_start_number),
    .field_start_fresh   (field_start_fresh)
  );

  cmd_region_acc u_region_acc (
    .clk            (clk),
    .rst_n          (rst_region_q),
    .scan_en        (scan_en),
    .seg_next       (seg_next),
    .seg_valid      (seg_valid),
    .seg_channel    (seg_channel),
    .seg_region     (seg_region),
    .seg_first      (seg_first),
    .seg_final      (seg_final),
    .seg_sp_count   (seg_sp_count),
    .seg_comb_count (seg_comb_count),
    .final_next     (final_next),
    .final_valid    (final_valid),
    .final_channel  (final_channel),
    .final_region   (final_region),
    .final_sp       (final_sp),
    .final_comb     (final_comb)
  );

  cmd_window u_window (
    .clk                 (clk),
    .rst_n               (rst_window_q),
    .scan_en             (scan_en),
    .final_next          (final_next),
    .final_valid         (final_valid),
    .final_channel       (final_channel),
    .final_region        (final_region),
    .final_sp            (final_sp),
    .final_comb          (final_comb),
    .field_start_next    (field_start_next),
    .field_start_valid   (field_start_valid),
    .field_start_channel (field_start_channel),
    .field_start_number  (field_start_number),
    .field_start_fresh   (field_start_fresh),
    .entry_next          (entry_next),
    .entry_valid         (entry_valid),
    .entry_channel       (entry_channel),
    .entry_index         (entry_index),
    .entry_kind          (entry_kind),
    .entry_last          (entry_last),
    .entry_set           (entry_set),
    .entry_newest_slot   (entry_newest_slot),
    .entry_field_number  (entry_field_number),
    .entry_phase_sum     (entry_phase_sum),
    .entry_parity_sum    (entry_parity_sum)
  );

  cmd_cadence u_cadence (
    .clk                (clk),
    .rst_n              (rst_cadence_q),
    .scan_en            (scan_en),
    .entry_next         (entry_next),
    .entry_valid        (entry_valid),
    .entry_channel      (entry_channel),
    .entry_index        (entry_index),
    .entry_kind         (entry_kind),
    .entry_last         (entry_last),
    .entry_set          (entry_set),
    .entry_newest_slot  (entry_newest_slot),
    .entry_field_number (entry_field_number),
    .entry_phase_sum    (entry_phase_sum),
    .entry_parity_sum   (entry_parity_sum),
    .cfg_cad_enter      (cfg_cad_enter),
    .cfg_cad_exit       (cfg_cad_exit),
    .cfg_lock_enter     (cfg_lock_enter),
    .cfg_lock_exit      (cfg_lock_exit),
    .cad_next           (cad_next),
    .cad_valid          (cad_valid),
    .cad_channel        (cad_channel),
    .cad_bits           (cad_bits),
    .lock_global        (lock_global),
    .lock_change_pulse  (lock_change_pulse)
  );

  // ==========================================================================
  // Vector path and fitter
  // ==========================================================================

  logic         fit_next;
  logic         fit_valid;
  logic [2:0]   fit_channel;
  logic [127:0] fit_beat0;
  logic [47:0]  fit_beat1_low;

  cmd_vec_path #(
    .LANES (LANES)
  ) u_vec_path (
    .clk            (clk),
    .rst_n          (rst_vector_q),
    .accept_enable  (accept_q),
    .scan_en        (scan_en),
    .vec_tvalid     (vec_tvalid),
    .vec_tready     (vec_tready),
    .vec_tdata      (vec_tdata),
    .vec_tid        (vec_tid),
    .vec_tuser      (vec_tuser),
    .vec_tlast      (vec_tlast),
    .cfg_chan_en    (cfg_chan_en),
    .cfg_fit_passes (cfg_fit_passes),
    .cfg_fit_scale  (cfg_fit_scale),
    .cfg_fit_floor  (cfg_fit_floor),
    .fit_next       (fit_next),
    .fit_valid      (fit_valid),
    .fit_channel    (fit_channel),
    .fit_beat0      (fit_beat0),
    .fit_beat1_low  (fit_beat1_low)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  cmd_result u_result (
    .clk               (clk),
    .rst_n             (rst_result_q),
    .scan_en           (scan_en),
    .fit_next          (fit_next),
    .fit_valid         (fit_valid),
    .fit_channel       (fit_channel),
    .fit_beat0         (fit_beat0),
    .fit_beat1_low     (fit_beat1_low),
    .cad_next          (cad_next),
    .cad_valid         (cad_valid),
    .cad_channel       (cad_channel),
    .cad_bits          (cad_bits),
    .res_tvalid        (res_tvalid),
    .res_tready        (res_tready),
    .res_tdata         (res_tdata),
    .res_tid           (res_tid),
    .res_tuser         (res_tuser),
    .res_tlast         (res_tlast),
    .overwritten_pulse (overwritten_pulse)
  );

  // ==========================================================================
  // Register file and crossings
  // ==========================================================================

  cmd_regs u_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .hrdata            (hrdata),
    .irq               (irq),
    .reg_chan_en       (reg_chan_en),
    .reg_width4        (reg_width4),
    .reg_height4       (reg_height4),
    .reg_th_sp         (reg_th_sp),
    .reg_th_comb       (reg_th_comb),
    .reg_cad_enter     (reg_cad_enter),
    .reg_cad_exit      (reg_cad_exit),
    .reg_lock_enter    (reg_lock_enter),
    .reg_lock_exit     (reg_lock_exit),
    .reg_fit_passes    (reg_fit_passes),
    .reg_fit_scale     (reg_fit_scale),
    .reg_fit_floor     (reg_fit_floor),
    .config_write      (config_write),
    .config_pending    (config_pending),
    .status_lock       (status_lock),
    .lock_change_event (lock_change_event),
    .overwritten_event (overwritten_event)
  );

  cmd_cdc u_cdc (
    .clk               (clk),
    .rst_n             (rst_cdc_q),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_width4        (cfg_width4),
    .cfg_height4       (cfg_height4),
    .cfg_th_sp         (cfg_th_sp),
    .cfg_th_comb       (cfg_th_comb),
    .cfg_cad_enter     (cfg_cad_enter),
    .cfg_cad_exit      (cfg_cad_exit),
    .cfg_lock_enter    (cfg_lock_enter),
    .cfg_lock_exit     (cfg_lock_exit),
    .cfg_fit_passes    (cfg_fit_passes),
    .cfg_fit_scale     (cfg_fit_scale),
    .cfg_fit_floor     (cfg_fit_floor),
    .lock_global       (lock_global),
    .lock_change_pulse (lock_change_pulse),
    .overwritten_pulse (overwritten_pulse),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .reg_chan_en       (reg_chan_en),
    .reg_width4        (reg_width4),
    .reg_height4       (reg_height4),
    .reg_th_sp         (reg_th_sp),
    .reg_th_comb       (reg_th_comb),
    .reg_cad_enter     (reg_cad_enter),
    .reg_cad_exit      (reg_cad_exit),
    .reg_lock_enter    (reg_lock_enter),
    .reg_lock_exit     (reg_lock_exit),
    .reg_fit_passes    (reg_fit_passes),
    .reg_fit_scale     (reg_fit_scale),
    .reg_fit_floor     (reg_fit_floor),
    .config_write      (config_write),
    .config_pending    (config_pending),
    .status_lock       (status_lock),
    .lock_change_event (lock_change_event),
    .overwritten_event (overwritten_event)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // chains are stitched after placement
  assign scan_out = 8'h00;

endmodule
