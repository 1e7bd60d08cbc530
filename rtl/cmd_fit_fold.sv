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

  // The row is read in phases 0 to 4 and folded into the thirteen totals by
  // phase 7, each total in 12-bit pieces one phase apart. The next row can
  // arrive from phase 5 on, while the upper pieces are still being added.
  localparam int PIECE = 12;
  localparam int LAST  = 7;

  logic [LAST:0] phase;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase[LAST:1] <= '0;
    end else begin
      phase[LAST:1] <= phase[LAST-1:0];
    end
  end

  assign phase[0]     = row_valid;
  assign fold_reading = |phase[3:0];
  assign fold_busy    = |phase;

  // --------------------------------------------------------------------------
  // Row multiplier
  // --------------------------------------------------------------------------

  // Products in order y*wu, y*wv, y*w, y*y*w, y*wx, one a phase, each
  // leaving as a carry-save pair two phases after its operand is chosen
  localparam int PRODUCT = 33;

  function automatic logic [1:0][PRODUCT-1:0] compress(input logic [PRODUCT-1:0] a,
                                                       input logic [PRODUCT-1:0] b,
                                                       input logic [PRODUCT-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [PRODUCT-1:0] booth_row(input logic [2:0] bits,
                                                   input logic [PRODUCT-1:0] value);
    logic [PRODUCT-1:0] magnitude;
    case (bits)
      3'b001, 3'b010, 3'b101, 3'b110: magnitude = value;
      3'b011, 3'b100:                 magnitude = value << 1;
      default:                        magnitude = '0;
    endcase
    return bits[2] ? ~magnitude : magnitude;
  endfunction

  // Radix-4 recoded, four rows and the negation bits to a carry-save pair
  function automatic logic [1:0][PRODUCT-1:0] times(input logic [7:0] multiplier,
                                                    input logic signed [25:0] operand);
    logic [PRODUCT-1:0]      value;
    logic [3:0][2:0]         digit;
    logic [3:0][PRODUCT-1:0] rows;
    logic [PRODUCT-1:0]      correction;
    logic [1:0][PRODUCT-1:0] p0, p1, p2;
    value      = PRODUCT'(operand);
    digit[0]   = {multiplier[1:0], 1'b0};
    digit[1]   = multiplier[3:1];
    digit[2]   = multiplier[5:3];
    digit[3]   = multiplier[7:5];
    correction = '0;
    for (int j = 0; j < 4; j++) begin
      rows[j]           = booth_row(digit[j], value) << (2 * j);
      correction[2 * j] = digit[j][2];
    end
    p0 = compress(rows[0], rows[1], rows[2]);
    p1 = compress(rows[3], correction, p0[0]);
    p2 = compress(p0[1], p1[0], p1[1]);
    return p2;
  endfunction

  logic [7:0]                   square;
  logic [7:0]                   multiplier;
  logic signed [25:0]           operand;
  logic [2:0][1:0][PRODUCT-1:0] product;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      square <= 8'(row_y * row_y);
    end
    if (|phase[4:0]) begin
      multiplier <= phase[3] ? square : 8'(row_y);
      case (1'b1)
        phase[0]:           operand <= row_wu;
        phase[1]:           operand <= row_wv;
        phase[2], phase[3]: operand <= 26'(signed'({1'b0, row_w}));
        default:            operand <= 26'(row_wx);
      endcase
    end
  end

  // The pair is kept for two more phases, for the upper pieces of its total
  always_ff @(posedge clk) begin
    product[0] <= times(multiplier, operand);
    product[1] <= product[0];
    product[2] <= product[1];
  end

  // --------------------------------------------------------------------------
  // Totals
  // --------------------------------------------------------------------------

  // Widths from |x| <= 30, |y| <= 8, |vx|, |vy| <= 2048, conf <= 255 and
  // n <= 1020, in the order of the sums. A total takes its row sum from phase
  // 0, or its product from phase FIRST, one 12-bit piece a phase with two
  // carries held between pieces.
  localparam int TOTALS = 13;
  localparam int WIDTH  [TOTALS] = '{18, 22, 21, 27, 24, 23, 30, 34, 33, 30, 34, 33, 26};
  localparam bit SIGNED [TOTALS] = '{0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 1, 1, 0};
  localparam int FIRST  [TOTALS] = '{0, 0, 4, 0, 6, 5, 0, 0, 2, 0, 0, 3, 0};

  logic [TOTALS-1:0][33:0] row_term;

  assign row_term[0]  = 34'(row_w);
  assign row_term[1]  = 34'(row_wx);
  assign row_term[2]  = '0;
  assign row_term[3]  = 34'(row_wxx);
  assign row_term[4]  = '0;
  assign row_term[5]  = '0;
  assign row_term[6]  = 34'(row_wu);
  assign row_term[7]  = 34'(row_wxu);
  assign row_term[8]  = '0;
  assign row_term[9]  = 34'(row_wv);
  assign row_term[10] = 34'(row_wxv);
  assign row_term[11] = '0;
  assign row_term[12] = 34'(row_r);

  generate
    for (genvar t = 0; t < TOTALS; t++) begin : g_total
      localparam int W      = WIDTH[t];
      localparam int PIECES = (W + PIECE - 1) / PIECE;
      localparam bit ROW    = (FIRST[t] == 0);

      logic [W-1:0]    total;
      logic [PIECES:0] carry_sum;
      logic [PIECES:0] carry_save;

      assign carry_sum[0]  = 1'b0;
      assign carry_save[0] = 1'b0;

      for (genvar j = 0; j < PIECES; j++) begin : g_piece
        localparam int BASE = j * PIECE;
        localparam int SIZE = (W - BASE < PIECE) ? W - BASE : PIECE;

        logic [SIZE-1:0] value;
        logic [SIZE-1:0] term_a;
        logic [SIZE-1:0] term_b;
        logic [SIZE-1:0] partial;
        logic [SIZE-1:0] majority;
        logic [SIZE:0]   next;
        logic            next_sum;
        logic            next_save;

        if (ROW) begin : g_row
          assign term_a = row_term[t][BASE +: SIZE];
          assign term_b = '0;
        end else begin : g_product
          assign term_a = product[j][0][BASE +: SIZE];
          assign term_b = product[j][1][BASE +: SIZE];
        end

        assign partial  = value ^ term_a ^ term_b;
        assign majority = (value & term_a) | (value & term_b) | (term_a & term_b);
        assign next     = {1'b0, partial} + {1'b0, majority[SIZE-2:0], carry_save[j]}
                        + (SIZE + 1)'(carry_sum[j]);

        always_ff @(posedge clk) begin
          if (rst_q || resolve) begin
            value <= '0;
          end else if (phase[FIRST[t] + j]) begin
            value <= next[SIZE-1:0];
          end
        end

        always_ff @(posedge clk) begin
          if (phase[FIRST[t] + j]) begin
            next_sum  <= next[SIZE];
            next_save <= majority[SIZE-1];
          end
        end

        assign carry_sum[j + 1]  = next_sum;
        assign carry_save[j + 1] = next_save;
        assign total[BASE +: SIZE] = value;
      end

      // Resolved set
      logic [W-1:0] resolved;

      always_ff @(posedge clk) begin
        if (rst_q) begin
          resolved <= '0;
        end else if (resolve) begin
          resolved <= total;
        end
      end

      if (SIGNED[t]) begin : g_signed
        assign sum[t] = 40'(signed'(resolved));
      end else begin : g_unsigned
        assign sum[t] = 40'(resolved);
      end
    end
  endgenerate

  // Accepted count
  logic [9:0] total_accepted;

  always_ff @(posedge clk) begin
    if (rst_q || resolve) begin
      total_accepted <= '0;
    end else if (phase[0]) begin
      total_accepted <= total_accepted + 10'(row_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      accepted <= '0;
    end else if (resolve) begin
      accepted <= total_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A row arriving before the multiplier has taken the previous row's last
  // operand or a resolve before the last fold would lose terms, and the
  // multiplier holds y * y only for |y| <= 11
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(row_valid && (|phase[4:1])));
      assert (!(resolve && (|phase)));
      assert (!(row_valid && (row_y > 5'sd8 || row_y < -5'sd8)));
    end
  end

endmodule
