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

  // Word position, one cycle before the feed
  input  logic                          word_valid,
  input  logic                          word_first,
  input  logic                          word_row_start,

  // Lane feed
  input  logic                          feed_half,
  output logic signed [29:0]            base_x,
  output logic signed [29:0]            base_y,
  output logic [LANES-1:0][25:0]        offset_x,
  output logic [LANES-1:0][25:0]        offset_y
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Pass constants
  // --------------------------------------------------------------------------

  // The parameters settle one cycle after pass_load, two cycles before the
  // first word needs the corner value
  logic setup;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      setup <= 1'b0;
    end else begin
      setup <= pass_load;
    end
  end

  logic signed [23:0] constant_term [2];
  logic signed [23:0] slope_x [2];
  logic signed [23:0] slope_y [2];

  assign constant_term[0] = param_a0;
  assign constant_term[1] = param_b0;
  assign slope_x[0]       = param_a1;
  assign slope_x[1]       = param_b1;
  assign slope_y[0]       = param_a2;
  assign slope_y[1]       = param_b2;

  logic signed [25:0] slope_triple [2];
  logic signed [29:0] corner [2];
  logic signed [29:0] row_step [2];
  logic signed [29:0] base [2];

  // Corner at x = -30, y = -8, and the step from x = 26 back to x = -30 a row down
  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (setup) begin
        corner[axis]       <= 30'(constant_term[axis]) - (30'(slope_y[axis]) <<< 3)
                            - (30'(slope_x[axis]) <<< 5) + (30'(slope_x[axis]) <<< 1);
        row_step[axis]     <= 30'(slope_y[axis]) - (30'(slope_x[axis]) <<< 6)
                            + (30'(slope_x[axis]) <<< 3);
        slope_triple[axis] <= 26'(slope_x[axis]) + (26'(slope_x[axis]) <<< 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Word base, stepped along the raster
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      if (word_valid) begin
        if (word_first) begin
          base[axis] <= corner[axis];
        end else begin
          base[axis] <= base[axis] + (word_row_start ? row_step[axis] : (30'(slope_x[axis]) <<< 2));
        end
      end
    end
  end

  assign base_x = base[0];
  assign base_y = base[1];

  // --------------------------------------------------------------------------
  // Lane offsets
  // --------------------------------------------------------------------------

  logic [3:0][25:0] multiple_x;
  logic [3:0][25:0] multiple_y;

  assign multiple_x = {slope_triple[0], 26'(slope_x[0]) <<< 1, 26'(slope_x[0]), 26'd0};
  assign multiple_y = {slope_triple[1], 26'(slope_x[1]) <<< 1, 26'(slope_x[1]), 26'd0};

  logic [1:0] half_column;

  assign half_column = (LANES == 2 && feed_half) ? 2'd2 : 2'd0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset_x[lane] = multiple_x[half_column + 2'(lane)];
      offset_y[lane] = multiple_y[half_column + 2'(lane)];
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(word_valid && word_first && (setup || pass_load)));
    end
  end

endmodule
