// ============================================================================
// cmd_fit_lane.sv : one fitter lane, residual to normal terms
// ============================================================================

module cmd_fit_lane (
  input  logic               clk,
  input  logic               rst_n,

  // Vector and position
  input  logic               in_valid,
  input  logic               in_active,
  input  logic [31:0]        in_vector,
  input  logic signed [5:0]  in_x,

  // Prediction at the word base and the lane offset
  input  logic signed [29:0] in_base_x,
  input  logic signed [29:0] in_base_y,
  input  logic signed [25:0] in_offset_x,
  input  logic signed [25:0] in_offset_y,
  input  logic [15:0]        threshold,

  // Normal-equation terms of the row sums
  output logic               out_accept,
  output logic [7:0]         term_w,
  output logic [13:0]        term_wx,
  output logic [17:0]        term_wxx,
  output logic [19:0]        term_wu,
  output logic [24:0]        term_wxu,
  output logic [19:0]        term_wv,
  output logic [24:0]        term_wxv,
  output logic [15:0]        term_r
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Input fields
  // --------------------------------------------------------------------------

  logic signed [11:0] in_vx;
  logic signed [11:0] in_vy;
  logic signed [8:0]  in_conf;
  logic signed [23:0] in_u_scaled;
  logic signed [23:0] in_v_scaled;

  assign in_vx       = in_vector[11:0];
  assign in_vy       = in_vector[23:12];
  assign in_conf     = {1'b0, in_vector[31:24]};
  assign in_u_scaled = {in_vector[11:0], 12'd0};
  assign in_v_scaled = {in_vector[23:12], 12'd0};

  // --------------------------------------------------------------------------
  // Stage A: absolute errors and first-order products
  // --------------------------------------------------------------------------

  logic signed [29:0] du_pos;
  logic [28:0]        du_neg;
  logic signed [29:0] dv_pos;
  logic [28:0]        dv_neg;

  // Both signs are formed so the absolute value needs no second carry chain
  assign du_pos = 30'(in_u_scaled) - in_base_x - 30'(in_offset_x);
  assign du_neg = 29'(in_base_x + 30'(in_offset_x) - 30'(in_u_scaled));
  assign dv_pos = 30'(in_v_scaled) - in_base_y - 30'(in_offset_y);
  assign dv_neg = 29'(in_base_y + 30'(in_offset_y) - 30'(in_v_scaled));

  logic               a_valid;
  logic               a_active;
  logic signed [5:0]  a_x;
  logic [7:0]         a_conf;
  logic [28:0]        a_abs_u;
  logic [28:0]        a_abs_v;
  logic signed [13:0] a_cx;
  logic signed [19:0] a_cu;
  logic signed [19:0] a_cv;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_active <= in_active;
      a_x      <= in_x;
      a_conf   <= in_vector[31:24];
      a_abs_u  <= du_pos[29] ? du_neg : du_pos[28:0];
      a_abs_v  <= dv_pos[29] ? dv_neg : dv_pos[28:0];
      a_cx     <= 14'(in_conf * in_x);
      a_cu     <= 20'(in_conf * in_vx);
      a_cv     <= 20'(in_conf * in_vy);
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: residual, outlier test and weighted terms
  // --------------------------------------------------------------------------

  logic [17:0] blocks;
  logic [15:0] residual;
  logic        accept;

  assign blocks   = 18'(({1'b0, a_abs_u} + {1'b0, a_abs_v}) >> 12);
  assign residual = (blocks[17:16] != 2'd0) ? 16'hffff : blocks[15:0];
  assign accept   = a_active & (residual <= threshold);

  always_ff @(posedge clk) begin
    if (a_valid) begin
      out_accept <= accept;
      term_w     <= accept ? a_conf : '0;
      term_wx    <= accept ? a_cx : '0;
      term_wxx   <= accept ? 18'(a_cx * a_x) : '0;
      term_wu    <= accept ? a_cu : '0;
      term_wxu   <= accept ? 25'(a_cu * a_x) : '0;
      term_wv    <= accept ? a_cv : '0;
      term_wxv   <= accept ? 25'(a_cv * a_x) : '0;
      term_r     <= a_active ? residual : '0;
    end
  end

endmodule
