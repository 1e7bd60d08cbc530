// ============================================================================
// cmd_fit_fold.sv : row fold into the normal-equation totals
// ============================================================================

module cmd_fit_fold (
  input  logic                        clk,
  input  logic                        rst_n,

  // Completed row
  input  logic                        row_valid,
  input  logic signed [4:0]           row_y,
  input  logic [13:0]                 row_w,
  input  logic signed [17:0]          row_wx,
  input  logic [22:0]                 row_wxx,
  input  logic signed [25:0]          row_wu,
  input  logic signed [29:0]          row_wxu,
  input  logic signed [25:0]          row_wv,
  input  logic signed [29:0]          row_wxv,
  input  logic [21:0]                 row_r,
  input  logic [5:0]                  row_accepted,

  // Fold status
  output logic                        fold_reading,
  output logic                        fold_busy,

  // Resolve and clear
  input  logic                        resolve,

  // Resolved sums, held until the next resolve
  output logic [12:0][39:0]           sum,
  output logic [9:0]                  accepted
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Fold sequence
  // --------------------------------------------------------------------------

  // Four lane terms feed eight row sums every cycle, folded into the thirteen
  // 40-bit totals once per row over six cycles with one y multiplier
  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase[5:1] <= '0;
    end else begin
      phase[5:1] <= phase[4:0];
    end
  end

  assign phase[0]      = row_valid;
  assign fold_reading = |phase[3:0];
  assign fold_busy    = |phase[4:0];

  // --------------------------------------------------------------------------
  // Row multiplier
  // --------------------------------------------------------------------------

  // Products in order y*w, y*(y*w), y*wx, y*wu, y*wv, each added one phase later
  logic signed [25:0] operand;
  logic signed [28:0] product;

  always_comb begin
    case (1'b1)
      phase[0]: operand = 26'(signed'({1'b0, row_w}));
      phase[1]: operand = 26'(product);
      phase[2]: operand = 26'(row_wx);
      phase[3]: operand = row_wu;
      default:  operand = row_wv;
    endcase
  end

  always_ff @(posedge clk) begin
    if (|phase[4:0]) begin
      product <= 29'(row_y * operand);
    end
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  // Widths from |x| <= 30, |y| <= 8, |vx|, |vy| <= 2048, conf <= 255 and n <= 1020
  logic [17:0]        total_w;
  logic signed [21:0] total_wx;
  logic signed [20:0] total_wy;
  logic [26:0]        total_wxx;
  logic signed [23:0] total_wxy;
  logic [22:0]        total_wyy;
  logic signed [29:0] total_wu;
  logic signed [33:0] total_wxu;
  logic signed [32:0] total_wyu;
  logic signed [29:0] total_wv;
  logic signed [33:0] total_wxv;
  logic signed [32:0] total_wyv;
  logic [25:0]        total_r;
  logic [9:0]         total_accepted;

  always_ff @(posedge clk) begin
    if (rst_q || resolve) begin
      total_w        <= '0;
      total_wx       <= '0;
      total_wy       <= '0;
      total_wxx      <= '0;
      total_wxy      <= '0;
      total_wyy      <= '0;
      total_wu       <= '0;
      total_wxu      <= '0;
      total_wyu      <= '0;
      total_wv       <= '0;
      total_wxv      <= '0;
      total_wyv      <= '0;
      total_r        <= '0;
      total_accepted <= '0;
    end else begin
      if (phase[0]) begin
        total_w        <= total_w + 18'(row_w);
        total_wx       <= total_wx + 22'(row_wx);
        total_wxx      <= total_wxx + 27'(row_wxx);
        total_wu       <= total_wu + 30'(row_wu);
        total_wxu      <= total_wxu + 34'(row_wxu);
        total_wv       <= total_wv + 30'(row_wv);
        total_wxv      <= total_wxv + 34'(row_wxv);
        total_r        <= total_r + 26'(row_r);
        total_accepted <= total_accepted + 10'(row_accepted);
      end
      if (phase[1]) begin
        total_wy <= total_wy + 21'(product);
      end
      if (phase[2]) begin
        total_wyy <= total_wyy + 23'(product);
      end
      if (phase[3]) begin
        total_wxy <= total_wxy + 24'(product);
      end
      if (phase[4]) begin
        total_wyu <= total_wyu + 33'(product);
      end
      if (phase[5]) begin
        total_wyv <= total_wyv + 33'(product);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Resolved set
  // --------------------------------------------------------------------------

  logic [17:0]        held_w;
  logic signed [21:0] held_wx;
  logic signed [20:0] held_wy;
  logic [26:0]        held_wxx;
  logic signed [23:0] held_wxy;
  logic [22:0]        held_wyy;
  logic signed [29:0] held_wu;
  logic signed [33:0] held_wxu;
  logic signed [32:0] held_wyu;
  logic signed [29:0] held_wv;
  logic signed [33:0] held_wxv;
  logic signed [32:0] held_wyv;
  logic [25:0]        held_r;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      held_w   <= '0;
      held_wx  <= '0;
      held_wy  <= '0;
      held_wxx <= '0;
      held_wxy <= '0;
      held_wyy <= '0;
      held_wu  <= '0;
      held_wxu <= '0;
      held_wyu <= '0;
      held_wv  <= '0;
      held_wxv <= '0;
      held_wyv <= '0;
      held_r   <= '0;
      accepted <= '0;
    end else if (resolve) begin
      held_w   <= total_w;
      held_wx  <= total_wx;
      held_wy  <= total_wy;
      held_wxx <= total_wxx;
      held_wxy <= total_wxy;
      held_wyy <= total_wyy;
      held_wu  <= total_wu;
      held_wxu <= total_wxu;
      held_wyu <= total_wyu;
      held_wv  <= total_wv;
      held_wxv <= total_wxv;
      held_wyv <= total_wyv;
      held_r   <= total_r;
      accepted <= total_accepted;
    end
  end

  assign sum[0]  = 40'(held_w);
  assign sum[1]  = 40'(held_wx);
  assign sum[2]  = 40'(held_wy);
  assign sum[3]  = 40'(held_wxx);
  assign sum[4]  = 40'(held_wxy);
  assign sum[5]  = 40'(held_wyy);
  assign sum[6]  = 40'(held_wu);
  assign sum[7]  = 40'(held_wxu);
  assign sum[8]  = 40'(held_wyu);
  assign sum[9]  = 40'(held_wv);
  assign sum[10] = 40'(held_wxv);
  assign sum[11] = 40'(held_wyv);
  assign sum[12] = 40'(held_r);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A row arriving mid-fold or a resolve before the last fold would lose terms
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(row_valid && (|phase[4:1])));
      assert (!(resolve && (|phase)));
    end
  end

endmodule
