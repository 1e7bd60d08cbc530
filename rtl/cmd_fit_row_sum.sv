// ============================================================================
// cmd_fit_row_sum.sv : carry-save row sum of lane terms
// ============================================================================

module cmd_fit_row_sum #(
  parameter int LANES = 4,
  parameter int WIDTH = 30
) (
  input  logic                         clk,

  // Lane terms, each pair of terms kept or dropped as one
  input  logic                         in_valid,
  input  logic                         restart,
  input  logic [LANES-1:0][WIDTH-1:0]  term,
  input  logic [LANES/2-1:0]           keep,

  // Resolved row sum, one 12-bit piece a cycle from the flush
  input  logic                         flush,
  input  logic [1:0]                   finish,
  output logic [WIDTH-1:0]             row
);

  // --------------------------------------------------------------------------
  // Carry-save update
  // --------------------------------------------------------------------------

  // The width is the row's own bound, so dropping the carry out is exact.
  // Terms are taken in pairs and merged by a tree of 4:2 compressors, and
  // the saved pair joins last, so the restart gate is off the term path.
  // The keep flags select among the first merges instead of masking the
  // terms, which takes their fanout off the start of the tree.
  localparam int HALF   = LANES / 2;
  localparam int STAGES = $clog2(HALF);

  function automatic logic [1:0][WIDTH-1:0] merge(input logic [1:0][WIDTH-1:0] a,
                                                  input logic [1:0][WIDTH-1:0] b);
    logic [WIDTH-1:0] sum_first;
    logic [WIDTH-1:0] carry_first;
    sum_first   = a[0] ^ a[1] ^ b[0];
    carry_first = ((a[0] & a[1]) | (a[0] & b[0]) | (a[1] & b[0])) << 1;
    merge[0]    = sum_first ^ carry_first ^ b[1];
    merge[1]    = ((sum_first & carry_first) | (sum_first & b[1]) | (carry_first & b[1])) << 1;
  endfunction

  logic [WIDTH-1:0] save_sum;
  logic [WIDTH-1:0] save_carry;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  logic [1:0][WIDTH-1:0] root;
  logic [1:0][WIDTH-1:0] kept;
  logic [1:0][WIDTH-1:0] merged;

  generate
    if (STAGES == 0) begin : g_single
      assign root = keep[0] ? {term[1], term[0]} : '0;
    end else begin : g_tree
      logic [STAGES:0][HALF-1:0][1:0][WIDTH-1:0] tree;

      always_comb begin
        tree = '0;
        for (int p = 0; p < HALF; p++) begin
          tree[0][p][0] = term[2 * p];
          tree[0][p][1] = term[2 * p + 1];
        end
        for (int p = 0; p < HALF / 2; p++) begin
          case ({keep[2 * p + 1], keep[2 * p]})
            2'b11:   tree[1][p] = merge(tree[0][2 * p], tree[0][2 * p + 1]);
            2'b01:   tree[1][p] = tree[0][2 * p];
            2'b10:   tree[1][p] = tree[0][2 * p + 1];
            default: tree[1][p] = '0;
          endcase
        end
        for (int s = 1; s < STAGES; s++) begin
          for (int p = 0; p < (HALF >> (s + 1)); p++) begin
            tree[s + 1][p] = merge(tree[s][2 * p], tree[s][2 * p + 1]);
          end
        end
      end

      assign root = tree[STAGES][0];
    end
  endgenerate

  assign kept[0]    = restart ? '0 : save_sum;
  assign kept[1]    = restart ? '0 : save_carry;
  assign merged     = merge(root, kept);
  assign next_sum   = merged[0];
  assign next_carry = merged[1];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      save_sum   <= next_sum;
      save_carry <= next_carry;
    end
  end

  // --------------------------------------------------------------------------
  // Hand-off to the fold
  // --------------------------------------------------------------------------

  localparam int PIECE  = 12;
  localparam int PIECES = (WIDTH + PIECE - 1) / PIECE;

  logic [WIDTH-1:0] held_sum;
  logic [WIDTH-1:0] held_carry;
  logic [PIECES:0]  piece_carry;

  // The next row may restart the save pair in the flush cycle, so the pair
  // is held for the upper pieces
  always_ff @(posedge clk) begin
    if (flush) begin
      held_sum   <= save_sum;
      held_carry <= save_carry;
    end
  end

  assign piece_carry[0] = 1'b0;

  generate
    for (genvar j = 0; j < PIECES; j++) begin : g_piece
      localparam int BASE = j * PIECE;
      localparam int SIZE = (WIDTH - BASE < PIECE) ? WIDTH - BASE : PIECE;

      logic [SIZE-1:0] part_sum;
      logic [SIZE-1:0] part_carry;
      logic            step;
      logic [SIZE-1:0] value;
      logic            carry_out;

      if (j == 0) begin : g_first
        assign part_sum   = save_sum[BASE +: SIZE];
        assign part_carry = save_carry[BASE +: SIZE];
        assign step       = flush;
      end else begin : g_later
        assign part_sum   = held_sum[BASE +: SIZE];
        assign part_carry = held_carry[BASE +: SIZE];
        assign step       = finish[j - 1];
      end

      always_ff @(posedge clk) begin
        if (step) begin
          {carry_out, value} <= {1'b0, part_sum} + {1'b0, part_carry}
                              + (SIZE + 1)'(piece_carry[j]);
        end
      end

      assign piece_carry[j + 1] = carry_out;
      assign row[BASE +: SIZE]  = value;
    end
  endgenerate

endmodule
