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

  logic                   feed_valid;
  logic                   feed_half;
  logic [LANES-1:0]       feed_active;
  logic [LANES-1:0][5:0]  feed_x;
  logic [4:0]             feed_y;
  logic [LANES-1:0][31:0] lane_vector;
  logic                   acc_resolve;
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
    .rst_n          (rst_n),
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
    .feed_valid     (feed_valid),
    .feed_half      (feed_half),
    .feed_active    (feed_active),
    .feed_x         (feed_x),
    .feed_y         (feed_y),
    .acc_resolve    (acc_resolve),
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
    .fit_valid      (fit_valid),
    .fit_channel    (fit_channel),
    .fit_beat0      (fit_beat0),
    .fit_beat1_low  (fit_beat1_low)
  );

  cmd_vec_read #(
    .LANES (LANES)
  ) u_vec_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_valid   (read_valid),
    .read_channel (read_channel),
    .read_data    (read_data),
    .feed_half    (feed_half),
    .lane_vector  (lane_vector)
  );

  // --------------------------------------------------------------------------
  // Gated datapath
  // --------------------------------------------------------------------------

  // Store read to accumulator update is 7 cycles, 8 for the second pair at two lanes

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
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_accept;
  logic [LANES-1:0][8:0]  term_w;
  logic [LANES-1:0][13:0] term_wx;
  logic [LANES-1:0][11:0] term_wy;
  logic [LANES-1:0][18:0] term_wxx;
  logic [LANES-1:0][16:0] term_wxy;
  logic [LANES-1:0][14:0] term_wyy;
  logic [LANES-1:0][19:0] term_wu;
  logic [LANES-1:0][24:0] term_wxu;
  logic [LANES-1:0][22:0] term_wyu;
  logic [LANES-1:0][19:0] term_wv;
  logic [LANES-1:0][24:0] term_wxv;
  logic [LANES-1:0][22:0] term_wyv;
  logic [LANES-1:0][16:0] term_r;
  logic [12:0][39:0]      sum;

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      cmd_fit_lane u_fit_lane (
        .clk        (gclk),
        .rst_n      (rst_n),
        .in_valid   (feed_valid),
        .in_active  (feed_active[lane]),
        .in_vector  (lane_vector[lane]),
        .in_x       (feed_x[lane]),
        .in_y       (feed_y),
        .param_a0   (param_a0),
        .param_a1   (param_a1),
        .param_a2   (param_a2),
        .param_b0   (param_b0),
        .param_b1   (param_b1),
        .param_b2   (param_b2),
        .threshold  (threshold),
        .out_valid  (lane_valid[lane]),
        .out_accept (lane_accept[lane]),
        .term_w     (term_w[lane]),
        .term_wx    (term_wx[lane]),
        .term_wy    (term_wy[lane]),
        .term_wxx   (term_wxx[lane]),
        .term_wxy   (term_wxy[lane]),
        .term_wyy   (term_wyy[lane]),
        .term_wu    (term_wu[lane]),
        .term_wxu   (term_wxu[lane]),
        .term_wyu   (term_wyu[lane]),
        .term_wv    (term_wv[lane]),
        .term_wxv   (term_wxv[lane]),
        .term_wyv   (term_wyv[lane]),
        .term_r     (term_r[lane])
      );
    end
  endgenerate

  cmd_fit_acc #(
    .LANES (LANES)
  ) u_fit_acc (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (|lane_valid),
    .in_accept (lane_accept),
    .term_w    (term_w),
    .term_wx   (term_wx),
    .term_wy   (term_wy),
    .term_wxx  (term_wxx),
    .term_wxy  (term_wxy),
    .term_wyy  (term_wyy),
    .term_wu   (term_wu),
    .term_wxu  (term_wxu),
    .term_wyu  (term_wyu),
    .term_wv   (term_wv),
    .term_wxv  (term_wxv),
    .term_wyv  (term_wyv),
    .term_r    (term_r),
    .resolve   (acc_resolve),
    .sum       (sum),
    .accepted  (acc_accepted)
  );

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
