// ============================================================================
// cmd_vec_path.sv : vector store and affine fitter
// ============================================================================

module cmd_vec_path #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          accept_enable,
  input  logic          scan_en,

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

  // Fit result
  output logic          fit_next,
  output logic          fit_valid,
  output logic [2:0]    fit_channel,
  output logic [127:0]  fit_beat0,
  output logic [47:0]   fit_beat1_low
);

  // --------------------------------------------------------------------------
  // Ingest and store
  // --------------------------------------------------------------------------

  logic [7:0]       fit_hold;
  logic             write_valid;
  logic [2:0]       write_channel;
  logic [7:0]       write_address;
  logic [127:0]     write_data;
  logic             push_next;
  logic             push_valid;
  logic [2:0]       push_channel;
  logic [9:0]       push_count;
  logic [7:0]       push_field;
  logic             push_overrun;
  logic [1:0]       push_passes;
  logic [7:0]       push_scale;
  logic [15:0]      push_floor;
  logic             push_fresh;
  logic             read_valid;
  logic [2:0]       read_channel;
  logic [7:0]       read_address;
  logic [7:0][127:0] read_data;

  cmd_vec_in u_vec_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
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
    .fit_hold       (fit_hold),
    .write_valid    (write_valid),
    .write_channel  (write_channel),
    .write_address  (write_address),
    .write_data     (write_data),
    .push_next      (push_next),
    .push_valid     (push_valid),
    .push_channel   (push_channel),
    .push_count     (push_count),
    .push_field     (push_field),
    .push_overrun   (push_overrun),
    .push_passes    (push_passes),
    .push_scale     (push_scale),
    .push_floor     (push_floor),
    .push_fresh     (push_fresh)
  );

  cmd_vec_store u_vec_store (
    .clk           (clk),
    .write_valid   (write_valid),
    .write_channel (write_channel),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_channel  (read_channel),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Sequencer and read network
  // --------------------------------------------------------------------------

  logic                   word_issue;
  logic                   word_first;
  logic                   word_row_start;
  logic                   feed_valid;
  logic [LANES-1:0]       feed_active;
  logic [LANES-1:0][5:0]  feed_x;
  logic                   term_valid;
  logic                   term_row_last;
  logic [4:0]             term_y;
  logic [LANES-1:0][31:0] lane_vector;
  logic                   acc_resolve;
  logic                   acc_busy;
  logic [9:0]             acc_accepted;
  logic                   pass_load;
  logic [2:0]             pass_channel;
  logic                   pass_first;
  logic                   pass_fresh;
  logic                   solve_start;
  logic [2:0]             solve_channel;
  logic [9:0]             solve_count;
  logic [7:0]             solve_scale;
  logic [15:0]            solve_floor;
  logic                   solve_busy;
  logic                   solve_done;
  logic                   solve_singular;
  logic [5:0][23:0]       solve_params;
  logic                   gate_enable;
  logic                   gclk;

  cmd_fit_ctrl #(
    .LANES (LANES)
  ) u_fit_ctrl (
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_n),
    .push_next      (push_next),
    .push_valid     (push_valid),
    .push_channel   (push_channel),
    .push_count     (push_count),
    .push_field     (push_field),
    .push_overrun   (push_overrun),
    .push_passes    (push_passes),
    .push_scale     (push_scale),
    .push_floor     (push_floor),
    .push_fresh     (push_fresh),
    .fit_hold       (fit_hold),
    .read_valid     (read_valid),
    .read_channel   (read_channel),
    .read_address   (read_address),
    .word_issue     (word_issue),
    .word_first     (word_first),
    .word_row_start (word_row_start),
    .feed_valid     (feed_valid),
    .feed_active    (feed_active),
    .feed_x         (feed_x),
    .term_valid     (term_valid),
    .term_row_last  (term_row_last),
    .term_y         (term_y),
    .acc_resolve    (acc_resolve),
    .acc_busy       (acc_busy),
    .acc_accepted   (acc_accepted),
    .pass_load      (pass_load),
    .pass_channel   (pass_channel),
    .pass_first     (pass_first),
    .pass_fresh     (pass_fresh),
    .solve_start    (solve_start),
    .solve_channel  (solve_channel),
    .solve_count    (solve_count),
    .solve_scale    (solve_scale),
    .solve_floor    (solve_floor),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .solve_singular (solve_singular),
    .solve_params   (solve_params),
    .gate_enable    (gate_enable),
    .fit_next       (fit_next),
    .fit_valid      (fit_valid),
    .fit_channel    (fit_channel),
    .fit_beat0      (fit_beat0),
    .fit_beat1_low  (fit_beat1_low)
  );

  cmd_vec_read #(
    .LANES (LANES)
  ) u_vec_read (
    .clk          (gclk),
    .rst_n        (rst_n),
    .read_valid   (read_valid),
    .read_channel (read_channel),
    .read_data    (read_data),
    .lane_vector  (lane_vector)
  );

  // --------------------------------------------------------------------------
  // Gated datapath
  // --------------------------------------------------------------------------

  // Store read to row-sum update is 7 cycles, 8 for the second pair at two lanes

  cmd_clock_gate u_fit_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  logic signed [23:0]     param_a0;
  logic signed [23:0]     param_a1;
  logic signed [23:0]     param_a2;
  logic signed [23:0]     param_b0;
  logic signed [23:0]     param_b1;
  logic signed [23:0]     param_b2;
  logic [15:0]            threshold;
  logic [LANES-1:0][17:0] pred_sum;
  logic [LANES-1:0]       pred_sum_frac;
  logic [LANES-1:0][17:0] pred_diff;
  logic [LANES-1:0]       pred_diff_frac;

  cmd_fit_predict #(
    .LANES (LANES)
  ) u_fit_predict (
    .clk            (gclk),
    .rst_n          (rst_n),
    .pass_load      (pass_load),
    .param_a0       (param_a0),
    .param_a1       (param_a1),
    .param_a2       (param_a2),
    .param_b0       (param_b0),
    .param_b1       (param_b1),
    .param_b2       (param_b2),
    .word_issue     (word_issue),
    .word_first     (word_first),
    .word_row_start (word_row_start),
    .pred_sum       (pred_sum),
    .pred_sum_frac  (pred_sum_frac),
    .pred_diff      (pred_diff),
    .pred_diff_frac (pred_diff_frac)
  );

  logic [LANES-1:0]       lane_accept;
  logic [LANES-1:0][13:0]      term_w;
  logic [LANES-1:0][1:0][17:0] term_wx;
  logic [LANES-1:0][1:0][22:0] term_wxx;
  logic [LANES-1:0][1:0][25:0] term_wu;
  logic [LANES-1:0][1:0][29:0] term_wxu;
  logic [LANES-1:0][1:0][25:0] term_wv;
  logic [LANES-1:0][1:0][29:0] term_wxv;
  logic [LANES-1:0][21:0]      term_r;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      cmd_fit_lane u_fit_lane (
        .clk          (gclk),
        .rst_n        (rst_n),
        .in_valid     (feed_valid),
        .in_active    (feed_active[lane]),
        .in_vector    (lane_vector[lane]),
        .in_x         (feed_x[lane]),
        .in_sum       (pred_sum[lane]),
        .in_sum_frac  (pred_sum_frac[lane]),
        .in_diff      (pred_diff[lane]),
        .in_diff_frac (pred_diff_frac[lane]),
        .threshold    (threshold),
        .out_accept   (lane_accept[lane]),
        .term_w       (term_w[lane]),
        .term_wx      (term_wx[lane]),
        .term_wxx     (term_wxx[lane]),
        .term_wu      (term_wu[lane]),
        .term_wxu     (term_wxu[lane]),
        .term_wv      (term_wv[lane]),
        .term_wxv     (term_wxv[lane]),
        .term_r       (term_r[lane])
      );
    end
  endgenerate

  logic                   fold_reading;
  logic                   fold_busy;
  logic                   row_pending;
  logic                   row_valid;
  logic [4:0]             row_y;
  logic [13:0]            row_w;
  logic [17:0]            row_wx;
  logic [22:0]            row_wxx;
  logic [25:0]            row_wu;
  logic [29:0]            row_wxu;
  logic [25:0]            row_wv;
  logic [29:0]            row_wxv;
  logic [21:0]            row_r;
  logic [5:0]             row_accepted;
  logic [12:0][39:0]      sum;

  cmd_fit_acc #(
    .LANES (LANES)
  ) u_fit_acc (
    .clk          (gclk),
    .rst_n        (rst_n),
    .in_valid     (term_valid),
    .in_row_last  (term_row_last),
    .in_y         (term_y),
    .in_accept    (lane_accept),
    .term_w       (term_w),
    .term_wx      (term_wx),
    .term_wxx     (term_wxx),
    .term_wu      (term_wu),
    .term_wxu     (term_wxu),
    .term_wv      (term_wv),
    .term_wxv     (term_wxv),
    .term_r       (term_r),
    .fold_reading (fold_reading),
    .row_pending  (row_pending),
    .row_valid    (row_valid),
    .row_y        (row_y),
    .row_w        (row_w),
    .row_wx       (row_wx),
    .row_wxx      (row_wxx),
    .row_wu       (row_wu),
    .row_wxu      (row_wxu),
    .row_wv       (row_wv),
    .row_wxv      (row_wxv),
    .row_r        (row_r),
    .row_accepted (row_accepted)
  );

  cmd_fit_fold u_fit_fold (
    .clk          (gclk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_y        (row_y),
    .row_w        (row_w),
    .row_wx       (row_wx),
    .row_wxx      (row_wxx),
    .row_wu       (row_wu),
    .row_wxu      (row_wxu),
    .row_wv       (row_wv),
    .row_wxv      (row_wxv),
    .row_r        (row_r),
    .row_accepted (row_accepted),
    .fold_reading (fold_reading),
    .fold_busy    (fold_busy),
    .resolve      (acc_resolve),
    .sum          (sum),
    .accepted     (acc_accepted)
  );

  assign acc_busy = row_pending | fold_busy;

  cmd_fit_solve u_fit_solve (
    .clk            (gclk),
    .rst_n          (rst_n),
    .pass_load      (pass_load),
    .pass_channel   (pass_channel),
    .pass_first     (pass_first),
    .pass_fresh     (pass_fresh),
    .param_a0       (param_a0),
    .param_a1       (param_a1),
    .param_a2       (param_a2),
    .param_b0       (param_b0),
    .param_b1       (param_b1),
    .param_b2       (param_b2),
    .threshold      (threshold),
    .solve_start    (solve_start),
    .solve_channel  (solve_channel),
    .solve_count    (solve_count),
    .solve_scale    (solve_scale),
    .solve_floor    (solve_floor),
    .sum            (sum),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .solve_singular (solve_singular),
    .solve_params   (solve_params)
  );

endmodule
