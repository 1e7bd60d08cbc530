// ============================================================================
// cmd_fit_row_sum.sv : carry-save row sum of lane terms
// ============================================================================

module cmd_fit_row_sum #(
  parameter int LANES = 4,
  parameter int WIDTH = 30
) (
  input  logic                         clk,

  // Lane terms
  input  logic                         in_valid,
  input  logic                         restart,
  input  logic [LANES-1:0][WIDTH-1:0]  term,

  // Resolved row sum
  input  logic                         flush,
  output logic [WIDTH-1:0]             row
);

  // --------------------------------------------------------------------------
  // Carry-save update
  // --------------------------------------------------------------------------

  // The width is the row's own bound, so dropping the carry out is exact
  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  always_comb begin
    logic [WIDTH-1:0] partial_sum;
    logic [WIDTH-1:0] partial_carry;
    partial_sum   = restart ? '0 : save_sum;
    partial_carry = restart ? '0 : save_carry;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WIDTH-2:0] majority;
      majority      = (partial_sum[WIDTH-2:0] & partial_carry[WIDTH-2:0])
                    | (partial_sum[WIDTH-2:0] & term[lane][WIDTH-2:0])
                    | (partial_carry[WIDTH-2:0] & term[lane][WIDTH-2:0]);
      partial_sum   = partial_sum ^ partial_carry ^ term[lane];
      partial_carry = {majority, 1'b0};
    end
    next_sum   = partial_sum;
    next_carry = partial_carry;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      save_sum   <= next_sum;
      save_carry <= next_carry;
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off to the fold
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (flush) begin
      row <= save_sum + save_carry;
    end
  end

endmodule
