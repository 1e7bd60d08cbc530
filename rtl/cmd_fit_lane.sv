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

  // Prediction sum and difference, whole part and fraction flag
  input  logic [17:0]        in_sum,
  input  logic               in_sum_frac,
  input  logic [17:0]        in_diff,
  input  logic               in_diff_frac,
  input  logic [15:0]        threshold,

  // Normal-equation terms, products as carry-save pairs
  output logic               out_accept,
  output logic [13:0]        term_w,
  output logic [1:0][17:0]   term_wx,
  output logic [1:0][22:0]   term_wxx,
  output logic [1:0][25:0]   term_wu,
  output logic [1:0][29:0]   term_wxu,
  output logic [1:0][25:0]   term_wv,
  output logic [1:0][29:0]   term_wxv,
  output logic [21:0]        term_r
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Confidence times a signed value, eight rows to a carry-save pair
  function automatic logic [1:0][31:0] times_conf(input logic [7:0] conf,
                                                  input logic signed [31:0] value);
    logic [7:0][31:0] rows;
    logic [1:0][31:0] p0, p1, p2, p3, p4, p5;
    for (int i = 0; i < 8; i++) begin
      rows[i] = conf[i] ? 32'(value <<< i) : '0;
    end
    p0 = compress(rows[0], rows[1], rows[2]);
    p1 = compress(rows[3], rows[4], rows[5]);
    p2 = compress(p0[0], p0[1], p1[0]);
    p3 = compress(p1[1], rows[6], rows[7]);
    p4 = compress(p2[0], p2[1], p3[0]);
    p5 = compress(p4[0], p4[1], p3[1]);
    return p5;
  endfunction

  // Position times a carry-save pair, radix-4 recoded, to a carry-save pair
  function automatic logic [31:0] booth_row(input logic [2:0] bits, input logic [31:0] value);
    logic [31:0] magnitude;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = value;
      3'b011, 3'b100:                 magnitude = value << 1;
      default:                        magnitude = '0;
    endcase
    return bits[2] ? ~magnitude : magnitude;
  endfunction

  function automatic logic [1:0][31:0] times_x(input logic signed [5:0] x,
                                               input logic [1:0][31:0] pair);
    logic [2:0][2:0]  digit;
    logic [31:0]      correction;
    logic [5:0][31:0] rows;
    logic [1:0][31:0] p0, p1, p2, p3, p4;
    digit[0]   = {x[1:0], 1'b0};
    digit[1]   = x[3:1];
    digit[2]   = x[5:3];
    correction = '0;
    for (int j = 0; j < 3; j++) begin
      rows[j]     = booth_row(digit[j], pair[0]) << (2 * j);
      rows[j + 3] = booth_row(digit[j], pair[1]) << (2 * j);
      correction[2 * j + 1] = digit[j][2];
    end
    p0 = compress(rows[0], rows[1], rows[2]);
    p1 = compress(rows[3], rows[4], rows[5]);
    p2 = compress(p0[0], p0[1], p1[0]);
    p3 = compress(p2[0], p2[1], p1[1]);
    p4 = compress(p3[0], p3[1], correction);
    return p4;
  endfunction

  // --------------------------------------------------------------------------
  // Input fields
  // --------------------------------------------------------------------------

  logic signed [11:0] in_vx;
  logic signed [11:0] in_vy;

  assign in_vx = in_vector[11:0];
  assign in_vy = in_vector[23:12];

  // --------------------------------------------------------------------------
  // Stage A: low parts of the four bound distances
  // --------------------------------------------------------------------------

  // With s = px + py and d = px - py, floor(e / 4096) is the largest of
  // vx + vy - ceil(s), floor(s) - vx - vy, vx - vy - ceil(d) and
  // floor(d) - vx + vy, all in units of 4096
  logic signed [13:0] low_sum_over;
  logic signed [13:0] low_sum_under;
  logic signed [13:0] low_diff_over;
  logic signed [13:0] low_diff_under;

  assign low_sum_over   = 14'(in_vx) + 14'(in_vy) - 14'(in_sum[11:0]) - 14'(in_sum_frac);
  assign low_sum_under  = 14'(in_sum[11:0]) - 14'(in_vx) - 14'(in_vy);
  assign low_diff_over  = 14'(in_vx) - 14'(in_vy) - 14'(in_diff[11:0]) - 14'(in_diff_frac);
  assign low_diff_under = 14'(in_diff[11:0]) - 14'(in_vx) + 14'(in_vy);

  logic               a_valid;
  logic               a_active;
  logic signed [5:0]  a_x;
  logic [7:0]         a_conf;
  logic signed [11:0] a_vx;
  logic signed [11:0] a_vy;
  logic signed [13:0] a_sum_over;
  logic signed [13:0] a_sum_under;
  logic signed [13:0] a_diff_over;
  logic signed [13:0] a_diff_under;
  logic signed [5:0]  a_sum_high;
  logic signed [5:0]  a_diff_high;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      a_active     <= in_active;
      a_x          <= in_x;
      a_conf       <= in_vector[31:24];
      a_vx         <= in_vx;
      a_vy         <= in_vy;
      a_sum_over   <= low_sum_over;
      a_sum_under  <= low_sum_under;
      a_diff_over  <= low_diff_over;
      a_diff_under <= low_diff_under;
      a_sum_high   <= in_sum[17:12];
      a_diff_high  <= in_diff[17:12];
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: high parts, saturated distances and first products
  // --------------------------------------------------------------------------

  logic signed [6:0] high_sum_over;
  logic signed [6:0] high_sum_under;
  logic signed [6:0] high_diff_over;
  logic signed [6:0] high_diff_under;

  assign high_sum_over   = 7'(signed'(a_sum_over[13:12])) - 7'(a_sum_high);
  assign high_sum_under  = 7'(a_sum_high) + 7'(signed'(a_sum_under[13:12]));
  assign high_diff_over  = 7'(signed'(a_diff_over[13:12])) - 7'(a_diff_high);
  assign high_diff_under = 7'(a_diff_high) + 7'(signed'(a_diff_under[13:12]));

  // Exactly one of each pair is negative unless both are zero
  logic [6:0]  sum_high;
  logic [11:0] sum_low;
  logic [6:0]  diff_high;
  logic [11:0] diff_low;

  assign sum_high  = high_sum_over[6] ? high_sum_under : high_sum_over;
  assign sum_low   = high_sum_over[6] ? a_sum_under[11:0] : a_sum_over[11:0];
  assign diff_high = high_diff_over[6] ? high_diff_under : high_diff_over;
  assign diff_low  = high_diff_over[6] ? a_diff_under[11:0] : a_diff_over[11:0];

  logic               b_valid;
  logic               b_active;
  logic signed [5:0]  b_x;
  logic [7:0]         b_conf;
  logic [15:0]        b_sum_distance;
  logic [15:0]        b_diff_distance;
  logic [1:0][31:0]   b_cx;
  logic [1:0][31:0]   b_cu;
  logic [1:0][31:0]   b_cv;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_active        <= a_active;
      b_x             <= a_x;
      b_conf          <= a_conf;
      b_sum_distance  <= (sum_high[5:4] != 2'd0) ? 16'hffff : {sum_high[3:0], sum_low};
      b_diff_distance <= (diff_high[5:4] != 2'd0) ? 16'hffff : {diff_high[3:0], diff_low};
      b_cx            <= times_conf(a_conf, 32'(a_x));
      b_cu            <= times_conf(a_conf, 32'(a_vx));
      b_cv            <= times_conf(a_conf, 32'(a_vy));
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: residual, outlier test and second products
  // --------------------------------------------------------------------------

  // Terms leave unmasked, and the row sums apply the accept
  logic        accept;
  logic [15:0] residual;

  assign accept   = b_active && (b_sum_distance <= threshold) && (b_diff_distance <= threshold);
  assign residual = (b_sum_distance > b_diff_distance) ? b_sum_distance : b_diff_distance;

  logic [1:0][31:0] second_xx;
  logic [1:0][31:0] second_xu;
  logic [1:0][31:0] second_xv;

  assign second_xx = times_x(b_x, b_cx);
  assign second_xu = times_x(b_x, b_cu);
  assign second_xv = times_x(b_x, b_cv);

  always_ff @(posedge clk) begin
    if (b_valid) begin
      out_accept <= accept;
      term_r     <= b_active ? 22'(residual) : '0;
      term_w     <= 14'(b_conf);
      for (int k = 0; k < 2; k++) begin
        term_wx[k]  <= b_cx[k][17:0];
        term_wxx[k] <= second_xx[k][22:0];
        term_wu[k]  <= b_cu[k][25:0];
        term_wxu[k] <= second_xu[k][29:0];
        term_wv[k]  <= b_cv[k][25:0];
        term_wxv[k] <= second_xv[k][29:0];
      end
    end
  end

endmodule
