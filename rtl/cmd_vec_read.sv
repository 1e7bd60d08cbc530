// ============================================================================
// cmd_vec_read.sv : two-level vector store read selection
// ============================================================================

module cmd_vec_read #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Read issued to the store
  input  logic                    read_valid,
  input  logic [2:0]              read_channel,
  input  logic [7:0][127:0]       read_data,

  // Lane feed
  output logic [LANES-1:0][31:0]  lane_vector
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Read timing
  // --------------------------------------------------------------------------

  logic       data_valid;
  logic [2:0] data_channel;
  logic       pair_valid;
  logic [1:0] pair_select;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      data_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
      pair_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_channel <= read_channel;
    end
    if (data_valid) begin
      pair_select <= data_channel[2:1];
    end
  end

  // --------------------------------------------------------------------------
  // Level one, in each macro pair's pin channel
  // --------------------------------------------------------------------------

  logic [3:0][127:0] pair_word;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (data_valid && data_channel[2:1] == 2'(pair)) begin
        pair_word[pair] <= data_channel[0] ? read_data[2 * pair + 1] : read_data[2 * pair];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Level two, at the middle of the row
  // --------------------------------------------------------------------------

  // At two lanes the upper pair is held and fed one cycle after the lower
  // pair, so the lanes see a register and no select
  generate
    if (LANES == 2) begin : g_two
      logic        upper_next;
      logic [63:0] upper;
      logic [63:0] feed;

      always_ff @(posedge clk) begin
        if (rst_q) begin
          upper_next <= 1'b0;
        end else begin
          upper_next <= pair_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (pair_valid) begin
          upper <= pair_word[pair_select][127:64];
        end
        if (pair_valid || upper_next) begin
          feed <= pair_valid ? pair_word[pair_select][63:0] : upper;
        end
      end

      assign lane_vector = feed;
    end else begin : g_four
      logic [127:0] word;

      always_ff @(posedge clk) begin
        if (pair_valid) begin
          word <= pair_word[pair_select];
        end
      end

      assign lane_vector = word;
    end
  endgenerate

endmodule
