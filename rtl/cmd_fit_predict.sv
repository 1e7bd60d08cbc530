// ============================================================================
// cmd_fit_predict.sv : shared word prediction for the fitter lanes
// ============================================================================

module cmd_fit_predict #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Pass parameters
  input  logic                          pass_load,
  input  logic signed [23:0]            param_a0,
  input  logic signed [23:0]            param_a1,
  input  logic signed [23:0]            param_a2,
  input  logic signed [23:0]            param_b0,
  input  logic signed [23:0]            param_b1,
  input  logic signed [23:0]            param_b2,

  // Word issue, four cycles before the feed
  input  logic                          word_issue,
  input  logic                          word_first,
  input  logic                          word_row_start,

  // Prediction sum and difference per lane, in whole units
  output logic [LANES-1:0][17:0]        pred_sum,
  output logic [LANES-1:0]              pred_sum_frac,
  output logic [LANES-1:0][17:0]        pred_diff,
  output logic [LANES-1:0]              pred_diff_frac
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Split adders
  // --------------------------------------------------------------------------

  // Every 31-bit value is formed in pieces of 12, 12 and 7 bits, one a cycle
  // with the carry held over, so a chain of sums adds one cycle per sum
  function automatic logic [12:0] add_piece(input logic [30:0] left, input logic [30:0] right,
                                            input logic subtract, input logic carry,
                                            input int piece);
    logic [30:0] operand;
    logic [35:0] left_wide;
    logic [35:0] right_wide;
    logic [11:0] left_piece;
    logic [11:0] right_piece;
    operand    = subtract ? ~right : right;
    left_wide  = 36'(left);
    right_wide = 36'(operand);
    case (piece)
      0: begin
        left_piece  = left_wide[11:0];
        right_piece = right_wide[11:0];
      end
      1: begin
        left_piece  = left_wide[23:12];
        right_piece = right_wide[23:12];
      end
      default: begin
        left_piece  = left_wide[35:24];
        right_piece = right_wide[35:24];
      end
    endcase
    return {1'b0, left_piece} + {1'b0, right_piece} + 13'(carry);
  endfunction

  // --------------------------------------------------------------------------
  // Pass constants
  // --------------------------------------------------------------------------

  // The sum px + py and the difference px - py are stepped instead of px and
  // py, so each lane needs one compare per combination. Each constant starts
  // one cycle after its operands' low pieces.
  localparam int CONSTANT     = 0;
  localparam int SLOPE_X      = 1;
  localparam int SLOPE_Y      = 2;
  localparam int CORNER_Y     = 3;
  localparam int CORNER_X     = 4;
  localparam int ROW_PARTIAL  = 5;
  localparam int SLOPE_TRIPLE = 6;
  localparam int CORNER       = 7;
  localparam int ROW_STEP     = 8;
  localparam int LANE_CORNER  = 9;
  localparam int SUMS         = LANE_CORNER + LANES;

  logic [5:0] setup;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      setup <= '0;
    end else begin
      setup <= {setup[4:0], pass_load};
    end
  end

  logic [SUMS-1:0]       subtract [2];
  logic [SUMS-1:0][2:0]  stage [2];
  logic [SUMS-1:0][30:0] left [2];
  logic [SUMS-1:0][30:0] right [2];
  logic [SUMS-1:0][11:0] result_low [2];
  logic [SUMS-1:0][11:0] result_mid [2];
  logic [SUMS-1:0][6:0]  result_high [2];
  logic [SUMS-1:0][30:0] result [2];
  logic [SUMS-1:0]       carry_low [2];
  logic [SUMS-1:0]       carry_mid [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < SUMS; k++) begin
        result[axis][k] = {result_high[axis][k], result_mid[axis][k], result_low[axis][k]};
      end

      // Slopes and constant term
      left[axis][CONSTANT]      = 31'(param_a0);
      right[axis][CONSTANT]     = 31'(param_b0);
      left[axis][SLOPE_X]       = 31'(param_a1);
      right[axis][SLOPE_X]      = 31'(param_b1);
      left[axis][SLOPE_Y]       = 31'(param_a2);
      right[axis][SLOPE_Y]      = 31'(param_b2);

      // Corner at x = -30, y = -8 and the row step parts
      left[axis][CORNER_Y]      = result[axis][CONSTANT];
      right[axis][CORNER_Y]     = result[axis][SLOPE_Y] << 3;
      left[axis][CORNER_X]      = result[axis][SLOPE_X] << 1;
      right[axis][CORNER_X]     = result[axis][SLOPE_X] << 5;
      left[axis][ROW_PARTIAL]   = result[axis][SLOPE_Y];
      right[axis][ROW_PARTIAL]  = result[axis][SLOPE_X] << 6;
      left[axis][SLOPE_TRIPLE]  = result[axis][SLOPE_X];
      right[axis][SLOPE_TRIPLE] = result[axis][SLOPE_X] << 1;

      // At two lanes the row step also goes back the two columns of the
      // second pair
      left[axis][CORNER]        = result[axis][CORNER_Y];
      right[axis][CORNER]       = result[axis][CORNER_X];
      left[axis][ROW_STEP]      = result[axis][ROW_PARTIAL];
      right[axis][ROW_STEP]     = (LANES == 4) ? result[axis][SLOPE_X] << 3
                                               : result[axis][SLOPE_TRIPLE] << 1;

      // Lane corners one column apart
      for (int lane = 0; lane < LANES; lane++) begin
        left[axis][LANE_CORNER + lane] = result[axis][CORNER];
        case (lane)
          0:       right[axis][LANE_CORNER + lane] = '0;
          1:       right[axis][LANE_CORNER + lane] = result[axis][SLOPE_X];
          2:       right[axis][LANE_CORNER + lane] = result[axis][SLOPE_X] << 1;
          default: right[axis][LANE_CORNER + lane] = result[axis][SLOPE_TRIPLE];
        endcase
      end

      for (int k = 0; k < SUMS; k++) begin
        subtract[axis][k] = (k <= SLOPE_Y) ? axis[0] : (k >= CORNER_Y && k <= ROW_PARTIAL);
        if (k <= SLOPE_Y) begin
          stage[axis][k] = 3'd0;
        end else if (k <= SLOPE_TRIPLE) begin
          stage[axis][k] = 3'd1;
        end else if (k <= ROW_STEP) begin
          stage[axis][k] = 3'd2;
        end else begin
          stage[axis][k] = 3'd3;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int k = 0; k < SUMS; k++) begin
        if (setup[stage[axis][k]]) begin
          {carry_low[axis][k], result_low[axis][k]}
            <= add_piece(left[axis][k], right[axis][k], subtract[axis][k], subtract[axis][k], 0);
        end
        if (setup[stage[axis][k] + 1]) begin
          {carry_mid[axis][k], result_mid[axis][k]}
            <= add_piece(left[axis][k], right[axis][k], subtract[axis][k], carry_low[axis][k], 1);
        end
        if (setup[stage[axis][k] + 2]) begin
          result_high[axis][k]
            <= 7'(add_piece(left[axis][k], right[axis][k], subtract[axis][k], carry_mid[axis][k], 2));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane values, stepped along the raster
  // --------------------------------------------------------------------------

  // At two lanes a word's second pair is one step of two columns after the
  // first. The high piece of a lane value and its whole part are formed in
  // the same cycle.
  logic              step_first;
  logic              second;
  logic [2:0]        stepping;
  logic [2:0]        loading;
  logic [30:0]       step [2];
  logic [11:0]       step_mid [2];
  logic [6:0]        step_high [2];
  logic [6:0]        step_high_late [2];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      step_first  <= 1'b0;
      second      <= 1'b0;
      stepping[2:1] <= '0;
    end else begin
      step_first    <= word_issue;
      second        <= (LANES == 2) && step_first;
      stepping[2:1] <= stepping[1:0];
    end
  end

  assign stepping[0] = step_first | second;

  always_ff @(posedge clk) begin
    loading[0]   <= word_issue && word_first;
    loading[2:1] <= loading[1:0];
    for (int axis = 0; axis < 2; axis++) begin
      step[axis]           <= (word_issue && word_row_start) ? result[axis][ROW_STEP]
                                                             : result[axis][SLOPE_X] << $clog2(LANES);
      step_mid[axis]       <= step[axis][23:12];
      step_high[axis]      <= step[axis][30:24];
      step_high_late[axis] <= step_high[axis];
    end
  end

  logic [LANES-1:0][11:0] value_low [2];
  logic [LANES-1:0][11:0] value_mid [2];
  logic [LANES-1:0][6:0]  value_high [2];
  logic [LANES-1:0]       value_carry_low [2];
  logic [LANES-1:0]       value_carry_mid [2];
  logic [LANES-1:0][6:0]  next_high [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        next_high[axis][lane] = loading[2] ? result_high[axis][LANE_CORNER + lane]
                              : value_high[axis][lane] + step_high_late[axis]
                                + 7'(value_carry_mid[axis][lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stepping[0]) begin
          if (loading[0]) begin
            value_low[axis][lane]       <= result_low[axis][LANE_CORNER + lane];
            value_carry_low[axis][lane] <= 1'b0;
          end else begin
            {value_carry_low[axis][lane], value_low[axis][lane]}
              <= {1'b0, value_low[axis][lane]} + {1'b0, step[axis][11:0]};
          end
        end
        if (stepping[1]) begin
          if (loading[1]) begin
            value_mid[axis][lane]       <= result_mid[axis][LANE_CORNER + lane];
            value_carry_mid[axis][lane] <= 1'b0;
          end else begin
            {value_carry_mid[axis][lane], value_mid[axis][lane]}
              <= {1'b0, value_mid[axis][lane]} + {1'b0, step_mid[axis]}
               + 13'(value_carry_low[axis][lane]);
          end
        end
        if (stepping[2]) begin
          value_high[axis][lane] <= next_high[axis][lane];
        end
      end
    end
  end

  // Whole part, saturated to 18 bits, and a flag for a nonzero fraction.
  // Saturation is exact, because a lane residual from a saturated value
  // already exceeds the 16-bit residual range.
  logic [LANES-1:0]       frac_low [2];
  logic [LANES-1:0][17:0] whole [2];
  logic [LANES-1:0]       frac [2];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        frac_low[axis][lane] <= |value_low[axis][lane];
        if (next_high[axis][lane][6] != next_high[axis][lane][5]) begin
          whole[axis][lane] <= {next_high[axis][lane][6], {17{~next_high[axis][lane][6]}}};
        end else begin
          whole[axis][lane] <= {next_high[axis][lane][5:0], value_mid[axis][lane]};
        end
        frac[axis][lane] <= frac_low[axis][lane];
      end
    end
  end

  assign pred_sum       = whole[0];
  assign pred_sum_frac  = frac[0];
  assign pred_diff      = whole[1];
  assign pred_diff_frac = frac[1];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(word_issue && word_first && (|setup[2:0] || pass_load)));
    end
  end

endmodule
