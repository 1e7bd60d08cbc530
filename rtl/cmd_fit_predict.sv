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
  // Pass constants
  // --------------------------------------------------------------------------

  // The sum px + py and the difference px - py are stepped instead of px and
  // py, so each lane needs one compare per combination
  logic [2:0] setup;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      setup <= '0;
    end else begin
      setup <= {setup[1:0], pass_load};
    end
  end

  logic signed [24:0] constant_term [2];
  logic signed [24:0] slope_x [2];
  logic signed [24:0] slope_y [2];

  always_ff @(posedge clk) begin
    if (setup[0]) begin
      constant_term[0] <= 25'(param_a0) + 25'(param_b0);
      constant_term[1] <= 25'(param_a0) - 25'(param_b0);
      slope_x[0]       <= 25'(param_a1) + 25'(param_b1);
      slope_x[1]       <= 25'(param_a1) - 25'(param_b1);
      slope_y[0]       <= 25'(param_a2) + 25'(param_b2);
      slope_y[1]       <= 25'(param_a2) - 25'(param_b2);
    end
  end

  logic signed [30:0] corner_y [2];
  logic signed [30:0] corner_x [2];
  logic signed [30:0] row_partial [2];
  logic signed [30:0] corner [2];
  logic signed [30:0] row_step [2];
  logic signed [26:0] slope_triple [2];

  // Corner at x = -30, y = -8, and the step from x = 26 back to x = -30 a row down
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (setup[1]) begin
        corner_y[axis]     <= 31'(constant_term[axis]) - (31'(slope_y[axis]) <<< 3);
        corner_x[axis]     <= (31'(slope_x[axis]) <<< 1) - (31'(slope_x[axis]) <<< 5);
        row_partial[axis]  <= 31'(slope_y[axis]) - (31'(slope_x[axis]) <<< 6);
        slope_triple[axis] <= 27'(slope_x[axis]) + (27'(slope_x[axis]) <<< 1);
      end
      if (setup[2]) begin
        corner[axis]   <= corner_y[axis] + corner_x[axis];
        row_step[axis] <= row_partial[axis] + (31'(slope_x[axis]) <<< 3);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word base, stepped along the raster
  // --------------------------------------------------------------------------

  logic               base_load;
  logic               base_first;
  logic signed [30:0] base_step [2];
  logic signed [30:0] base [2];
  logic [2:1]         base_valid;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      base_load  <= 1'b0;
      base_valid <= '0;
    end else begin
      base_load  <= word_issue;
      base_valid <= {base_valid[1], base_load};
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (word_issue) begin
        base_step[axis] <= word_row_start ? row_step[axis] : (31'(slope_x[axis]) <<< 2);
      end
      if (base_load) begin
        base[axis] <= base_first ? corner[axis] : base[axis] + base_step[axis];
      end
    end
    if (word_issue) begin
      base_first <= word_first;
    end
  end

  // --------------------------------------------------------------------------
  // Lane values
  // --------------------------------------------------------------------------

  logic [3:0][30:0] multiple [2];

  always_comb begin
    for (int axis = 0; axis < 2; axis++) begin
      multiple[axis][0] = '0;
      multiple[axis][1] = 31'(slope_x[axis]);
      multiple[axis][2] = 31'(slope_x[axis]) <<< 1;
      multiple[axis][3] = 31'(slope_triple[axis]);
    end
  end

  // At two lanes the second pair follows one cycle after the first, so the
  // lane offset is chosen a cycle ahead
  logic [1:0] half_column;

  assign half_column = (LANES == 2 && base_valid[1]) ? 2'd2 : 2'd0;

  logic [LANES-1:0][30:0] lane_offset [2];
  logic [LANES-1:0][30:0] lane_value [2];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_offset[axis][lane] <= multiple[axis][half_column + 2'(lane)];
        if (|base_valid) begin
          lane_value[axis][lane] <= base[axis] + lane_offset[axis][lane];
        end
      end
    end
  end

  // Whole part, saturated to 18 bits, and a flag for a nonzero fraction.
  // Saturation is exact, because a lane residual from a saturated value
  // already exceeds the 16-bit residual range.
  logic [LANES-1:0][17:0] whole [2];
  logic [LANES-1:0]       frac [2];

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_value[axis][lane][30] != lane_value[axis][lane][29]) begin
          whole[axis][lane] <= {lane_value[axis][lane][30], {17{~lane_value[axis][lane][30]}}};
        end else begin
          whole[axis][lane] <= lane_value[axis][lane][29:12];
        end
        frac[axis][lane] <= |lane_value[axis][lane][11:0];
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
      assert (!(word_issue && word_first && (|setup[1:0] || pass_load)));
    end
  end

endmodule
