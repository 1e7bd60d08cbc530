// ============================================================================
// cmd_fit_solve.sv : exact affine solve and outlier threshold
// ============================================================================

module cmd_fit_solve (
  input  logic                     clk,
  input  logic                     rst_n,

  // Pass set-up
  input  logic                     pass_load,
  input  logic [2:0]               pass_channel,
  input  logic                     pass_first,
  input  logic                     pass_fresh,
  output logic signed [23:0]       param_a0,
  output logic signed [23:0]       param_a1,
  output logic signed [23:0]       param_a2,
  output logic signed [23:0]       param_b0,
  output logic signed [23:0]       param_b1,
  output logic signed [23:0]       param_b2,
  output logic [15:0]              threshold,

  // Solve request
  input  logic                     solve_start,
  input  logic [2:0]               solve_channel,
  input  logic [9:0]               solve_count,
  input  logic [7:0]               solve_scale,
  input  logic [15:0]              solve_floor,
  input  logic [12:0][39:0]        sum,

  // Solve result
  output logic                     solve_busy,
  output logic                     solve_done,
  output logic                     solve_singular,
  output logic [5:0][23:0]         solve_params
);

  localparam int GAP = 13;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Channel parameters and pass copy
  // --------------------------------------------------------------------------

  logic [7:0][5:0][23:0] stored;
  logic [5:0][23:0]      pass_params;
  logic [5:0][23:0]      work;
  logic [15:0]           threshold_next;
  logic [2:0]            channel;
  logic                  writeback;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stored <= '0;
    end else begin
      if (pass_load && pass_first && pass_fresh) begin
        stored[pass_channel] <= '0;
      end
      if (writeback) begin
        stored[channel] <= work;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pass_params <= '0;
      threshold   <= 16'hffff;
    end else if (pass_load) begin
      pass_params <= (pass_first && pass_fresh) ? '0 : stored[pass_channel];
      threshold   <= pass_first ? 16'hffff : threshold_next;
    end
  end

  assign param_a0     = pass_params[0];
  assign param_a1     = pass_params[1];
  assign param_a2     = pass_params[2];
  assign param_b0     = pass_params[3];
  assign param_b1     = pass_params[4];
  assign param_b2     = pass_params[5];
  assign solve_params = work;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       running;
  logic [7:0] step;
  logic       issuing;
  logic [5:0] product;
  logic       half;
  logic [3:0] gap_count;
  logic [2:0] finished;
  logic [9:0] count;
  logic [7:0] scale;
  logic [15:0] floor_value;

  logic [1:0] finish_now;

  // Busy covers the write-back so a new solve never reads stale parameters
  assign solve_busy = running | writeback | solve_done;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      running    <= 1'b0;
      issuing    <= 1'b0;
      step       <= '0;
      product    <= '0;
      half       <= 1'b0;
      gap_count  <= '0;
      finished   <= '0;
      writeback  <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      writeback  <= 1'b0;
      solve_done <= writeback;

      if (solve_start) begin
        running   <= 1'b1;
        issuing   <= 1'b1;
        step      <= '0;
        product   <= '0;
        half      <= 1'b0;
        gap_count <= '0;
        finished  <= '0;
      end else if (running) begin
        step <= step + 8'd1;

        if (issuing) begin
          if (gap_count != 4'd0) begin
            gap_count <= gap_count - 4'd1;
          end else begin
            half <= ~half;
            if (half) begin
              product <= product + 6'd1;
              if (product == 6'd32) begin
                issuing <= 1'b0;
              end
              // Hold the next pair of numerators until its divider is free
              if (product == 6'd20 || product == 6'd26) begin
                gap_count <= 4'(GAP);
              end
            end
          end
        end

        finished <= finished + 3'(finish_now[0]) + 3'(finish_now[1]);
        if (finished == 3'd6) begin
          running   <= 1'b0;
          writeback <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      channel     <= solve_channel;
      count       <= solve_count;
      scale       <= solve_scale;
      floor_value <= solve_floor;
    end
  end

  // --------------------------------------------------------------------------
  // Product table
  // --------------------------------------------------------------------------

  // A: 0-5 matrix entries, 6-11 cofactors C00 C01 C02 C11 C12 C22
  // B: 0-11 sums S1 Sx Sy Sxx Sxy Syy Su Sxu Syu Sv Sxv Syv
  // Destination: 0-5 cofactors, 6 determinant, 7-12 numerators a0-b2
  logic [3:0] table_a;
  logic [3:0] table_b;
  logic       table_negate;
  logic       table_first;
  logic       table_last;
  logic [3:0] table_dest;
  logic [4:0] table_index;
  logic [2:0] table_group;
  logic [1:0] table_column;

  assign table_index  = 5'(product - 6'd15);
  assign table_group  = 3'(table_index / 5'd3);
  assign table_column = 2'(table_index % 5'd3);

  always_comb begin
    table_a      = '0;
    table_b      = '0;
    table_negate = 1'b0;
    table_first  = 1'b0;
    table_last   = 1'b0;
    table_dest   = '0;

    case (product)
      6'd0:  begin table_a = 4'd3; table_b = 4'd5; table_first = 1'b1; table_dest = 4'd0; end
      6'd1:  begin table_a = 4'd4; table_b = 4'd4; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd0; end
      6'd2:  begin table_a = 4'd4; table_b = 4'd2; table_first = 1'b1; table_dest = 4'd1; end
      6'd3:  begin table_a = 4'd1; table_b = 4'd5; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd1; end
      6'd4:  begin table_a = 4'd1; table_b = 4'd4; table_first = 1'b1; table_dest = 4'd2; end
      6'd5:  begin table_a = 4'd3; table_b = 4'd2; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd2; end
      6'd6:  begin table_a = 4'd0; table_b = 4'd5; table_first = 1'b1; table_dest = 4'd3; end
      6'd7:  begin table_a = 4'd2; table_b = 4'd2; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd3; end
      6'd8:  begin table_a = 4'd1; table_b = 4'd2; table_first = 1'b1; table_dest = 4'd4; end
      6'd9:  begin table_a = 4'd0; table_b = 4'd4; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd4; end
      6'd10: begin table_a = 4'd0; table_b = 4'd3; table_first = 1'b1; table_dest = 4'd5; end
      6'd11: begin table_a = 4'd1; table_b = 4'd1; table_negate = 1'b1; table_last = 1'b1; table_dest = 4'd5; end
      6'd12: begin table_a = 4'd6; table_b = 4'd0; table_first = 1'b1; table_dest = 4'd6; end
      6'd13: begin table_a = 4'd7; table_b = 4'd1; table_dest = 4'd6; end
      6'd14: begin table_a = 4'd8; table_b = 4'd2; table_last = 1'b1; table_dest = 4'd6; end
      default: begin
        table_first = (table_column == 2'd0);
        table_last  = (table_column == 2'd2);
        table_dest  = 4'd7 + 4'(table_group);
        table_b     = ((table_group < 3'd3) ? 4'd6 : 4'd9) + 4'(table_column);
        // Adjugate row of the parameter, symmetric cofactors
        case ({table_group == 3'd0 || table_group == 3'd3, table_group == 3'd1 || table_group == 3'd4,
               table_column})
          {2'b10, 2'd0}: table_a = 4'd6;
          {2'b10, 2'd1}: table_a = 4'd7;
          {2'b10, 2'd2}: table_a = 4'd8;
          {2'b01, 2'd0}: table_a = 4'd7;
          {2'b01, 2'd1}: table_a = 4'd9;
          {2'b01, 2'd2}: table_a = 4'd10;
          {2'b00, 2'd0}: table_a = 4'd8;
          {2'b00, 2'd1}: table_a = 4'd10;
          default:       table_a = 4'd11;
        endcase
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Operand selection
  // --------------------------------------------------------------------------

  // Widths follow from |x| <= 30, |y| <= 8, conf <= 255 and n <= 1020: matrix entries fit
  // 29 bits, right-hand sides 35, cofactors 53, D is below 2^70 and numerators below 2^85

  logic [5:0][53:0] cofactor;
  logic [71:0]      determinant;
  logic             determinant_zero;

  logic signed [53:0] operand_a;
  logic signed [35:0] operand_b;

  always_comb begin
    if (table_a < 4'd6) begin
      operand_a = 54'(signed'(sum[table_a[2:0]]));
    end else begin
      operand_a = cofactor[3'(table_a - 4'd6)];
    end
    operand_b = sum[table_b][35:0];
  end

  // --------------------------------------------------------------------------
  // Multiplier, 54 x 18 per cycle over two stages
  // --------------------------------------------------------------------------

  logic               issue_now;
  logic               m0_valid;
  logic signed [53:0] m0_a;
  logic signed [18:0] m0_b;
  logic               m0_shift;
  logic               m0_negate;
  logic               m0_first;
  logic               m0_last;
  logic [3:0]         m0_dest;

  assign issue_now = running && issuing && (gap_count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      m0_a      <= operand_a;
      m0_b      <= half ? 19'(signed'(operand_b[35:18])) : {1'b0, operand_b[17:0]};
      m0_shift  <= half;
      m0_negate <= table_negate;
      m0_first  <= table_first && !half;
      m0_last   <= table_last && half;
      m0_dest   <= table_dest;
    end
  end

  logic               m1_valid;
  logic signed [63:0] m1_low;
  logic signed [63:0] m1_high;
  logic               m1_shift;
  logic               m1_negate;
  logic               m1_first;
  logic               m1_last;
  logic [3:0]         m1_dest;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m0_valid) begin
      m1_low    <= m0_a * signed'({1'b0, m0_b[8:0]});
      m1_high   <= m0_a * signed'(m0_b[18:9]);
      m1_shift  <= m0_shift;
      m1_negate <= m0_negate;
      m1_first  <= m0_first;
      m1_last   <= m0_last;
      m1_dest   <= m0_dest;
    end
  end

  logic               m2_valid;
  logic signed [72:0] m2_product;
  logic               m2_shift;
  logic               m2_negate;
  logic               m2_first;
  logic               m2_last;
  logic [3:0]         m2_dest;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_product <= 73'(m1_low) + (73'(m1_high) <<< 9);
      m2_shift   <= m1_shift;
      m2_negate  <= m1_negate;
      m2_first   <= m1_first;
      m2_last    <= m1_last;
      m2_dest    <= m1_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save product accumulator
  // --------------------------------------------------------------------------

  logic [89:0] addend_aligned;
  logic [89:0] addend;
  logic [89:0] acc_sum;
  logic [89:0] acc_carry;
  logic        acc_done;
  logic [3:0]  acc_dest;

  assign addend_aligned = m2_shift ? {m2_product[71:0], 18'd0} : 90'(m2_product);
  assign addend         = m2_negate ? ~addend_aligned : addend_aligned;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= m2_valid && m2_last;
    end
  end

  // Subtraction adds the inverted product and puts the +1 into the free carry bit
  always_ff @(posedge clk) begin
    if (m2_valid) begin
      if (m2_first) begin
        acc_sum   <= addend;
        acc_carry <= {89'd0, m2_negate};
      end else begin
        acc_sum   <= acc_sum ^ acc_carry ^ addend;
        acc_carry <= {((acc_sum[88:0] & acc_carry[88:0]) | (acc_sum[88:0] & addend[88:0])
                      | (acc_carry[88:0] & addend[88:0])), m2_negate};
      end
      acc_dest <= m2_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Resolve in two halves
  // --------------------------------------------------------------------------

  logic        resolve_valid;
  logic [44:0] resolve_low;
  logic        resolve_carry;
  logic [44:0] resolve_high_sum;
  logic [44:0] resolve_high_carry;
  logic [3:0]  resolve_dest;
  logic [45:0] resolve_low_next;
  logic [89:0] resolved;

  assign resolve_low_next = {1'b0, acc_sum[44:0]} + {1'b0, acc_carry[44:0]};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_done) begin
      resolve_low        <= resolve_low_next[44:0];
      resolve_carry      <= resolve_low_next[45];
      resolve_high_sum   <= acc_sum[89:45];
      resolve_high_carry <= acc_carry[89:45];
      resolve_dest       <= acc_dest;
    end
  end

  assign resolved = {resolve_high_sum + resolve_high_carry + 45'(resolve_carry), resolve_low};

  logic        numerator_valid;
  logic [89:0] numerator;
  logic [2:0]  numerator_index;

  logic determinant_loaded;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      numerator_valid    <= 1'b0;
      determinant_loaded <= 1'b0;
    end else begin
      numerator_valid    <= resolve_valid && (resolve_dest >= 4'd7);
      determinant_loaded <= resolve_valid && (resolve_dest == 4'd6);
    end
  end

  // Zero test from the register, long before the first divider finishes
  always_ff @(posedge clk) begin
    if (determinant_loaded) begin
      determinant_zero <= (determinant == 72'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_valid) begin
      if (resolve_dest < 4'd6) begin
        cofactor[resolve_dest[2:0]] <= resolved[53:0];
      end
      if (resolve_dest == 4'd6) begin
        determinant <= resolved[71:0];
      end
      if (resolve_dest >= 4'd7) begin
        numerator       <= resolved;
        numerator_index <= 3'(resolve_dest - 4'd7);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Numerator magnitude in two halves
  // --------------------------------------------------------------------------

  logic        magnitude_valid;
  logic [44:0] magnitude_low;
  logic        magnitude_carry;
  logic [44:0] magnitude_high_raw;
  logic        magnitude_sign;
  logic [2:0]  magnitude_index;
  logic [45:0] magnitude_low_next;
  logic [89:0] magnitude;

  assign magnitude_low_next = {1'b0, numerator[89] ? ~numerator[44:0] : numerator[44:0]}
                            + 46'(numerator[89]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= numerator_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (numerator_valid) begin
      magnitude_low      <= magnitude_low_next[44:0];
      magnitude_carry    <= magnitude_low_next[45];
      magnitude_high_raw <= numerator[89] ? ~numerator[89:45] : numerator[89:45];
      magnitude_sign     <= numerator[89];
      magnitude_index    <= numerator_index;
    end
  end

  assign magnitude = {magnitude_high_raw + 45'(magnitude_carry), magnitude_low};

  // --------------------------------------------------------------------------
  // Dividers, one per parameter pair
  // --------------------------------------------------------------------------

  // Quotient floor(|N| * 4096 / D) one bit per cycle, 25 cycles from load
  logic [1:0]             divide_load;
  logic [1:0]             divide_busy;
  logic [1:0][4:0]        divide_count;
  logic [1:0][78:0]       divide_remainder;
  logic [1:0][10:0]       divide_shift;
  logic [1:0][22:0]       divide_quotient;
  logic [1:0]             divide_saturate;
  logic [1:0]             divide_sign;
  logic [1:0][2:0]        divide_index;
  logic [1:0][72:0]       divide_trial;
  logic [1:0][23:0]       divide_result;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      divide_load[d]   = magnitude_valid && (magnitude_index[0] == 1'(d));
      divide_trial[d]  = {divide_remainder[d][71:0], divide_shift[d][10]} - {1'b0, determinant};
      finish_now[d]    = divide_busy[d] && (divide_count[d] == 5'd0);
      if (divide_saturate[d]) begin
        divide_result[d] = divide_sign[d] ? 24'h800000 : 24'h7fffff;
      end else begin
        divide_result[d] = divide_sign[d] ? -{1'b0, divide_quotient[d]} : {1'b0, divide_quotient[d]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      divide_busy <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (divide_load[d]) begin
          divide_busy[d] <= 1'b1;
        end else if (finish_now[d]) begin
          divide_busy[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (divide_load[d]) begin
        divide_count[d]     <= 5'd24;
        divide_remainder[d] <= magnitude[89:11];
        divide_shift[d]     <= magnitude[10:0];
        divide_quotient[d]  <= '0;
        divide_saturate[d]  <= 1'b0;
        divide_sign[d]      <= magnitude_sign;
        divide_index[d]     <= magnitude_index;
      end else if (divide_busy[d] && divide_count[d] != 5'd0) begin
        divide_count[d] <= divide_count[d] - 5'd1;
        if (divide_count[d] == 5'd24) begin
          divide_saturate[d] <= (divide_remainder[d][78:72] != 7'd0)
                              || (divide_remainder[d][71:0] >= determinant);
        end else begin
          divide_shift[d]    <= {divide_shift[d][9:0], 1'b0};
          divide_quotient[d] <= {divide_quotient[d][21:0], ~divide_trial[d][72]};
          if (!divide_trial[d][72]) begin
            divide_remainder[d] <= {7'd0, divide_trial[d][71:0]};
          end else begin
            divide_remainder[d] <= {7'd0, divide_remainder[d][70:0], divide_shift[d][10]};
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Working parameters
  // --------------------------------------------------------------------------

  // A zero determinant leaves the channel's parameters as loaded
  always_ff @(posedge clk) begin
    if (solve_start) begin
      work <= stored[solve_channel];
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (finish_now[d] && !determinant_zero) begin
          work[divide_index[d]] <= divide_result[d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback) begin
      solve_singular <= determinant_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Next threshold
  // --------------------------------------------------------------------------

  // floor(R * K / (16 * n)) as floor((R * K >> 4) / n), 65535 on overflow
  logic [7:0][33:0] residual_row;
  logic [33:0]      residual_sum;
  logic [33:0]      residual_carry;
  logic [33:0]      scaled_residual;
  logic [33:0]      residual_sum_next;
  logic [33:0]      residual_carry_next;
  logic             residual_carry_low;
  logic             residual_carry_mid;
  logic [9:0]       threshold_remainder;
  logic [13:0]      threshold_top;
  logic [15:0]      threshold_bits;
  logic [15:0]      threshold_quotient;
  logic             threshold_saturate;
  logic [10:0]      threshold_trial;
  logic [15:0]      threshold_limited;

  // Product rows reduced to carry-save form by a four-level adder tree
  always_comb begin
    logic [33:0] level1_sum [2];
    logic [33:0] level1_carry [2];
    logic [33:0] level2_sum [2];
    logic [33:0] level2_carry [2];
    logic [33:0] level3_sum;
    logic [33:0] level3_carry;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      residual_row[bit_index] = scale[bit_index] ? (34'(sum[12][25:0]) << bit_index) : '0;
    end
    for (int group = 0; group < 2; group++) begin
      level1_sum[group]   = residual_row[3 * group] ^ residual_row[3 * group + 1] ^ residual_row[3 * group + 2];
      level1_carry[group] = {(residual_row[3 * group][32:0] & residual_row[3 * group + 1][32:0])
                           | (residual_row[3 * group][32:0] & residual_row[3 * group + 2][32:0])
                           | (residual_row[3 * group + 1][32:0] & residual_row[3 * group + 2][32:0]), 1'b0};
    end
    level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = {(level1_sum[0][32:0] & level1_carry[0][32:0]) | (level1_sum[0][32:0] & level1_sum[1][32:0])
                     | (level1_carry[0][32:0] & level1_sum[1][32:0]), 1'b0};
    level2_sum[1]   = level1_carry[1] ^ residual_row[6] ^ residual_row[7];
    level2_carry[1] = {(level1_carry[1][32:0] & residual_row[6][32:0]) | (level1_carry[1][32:0] & residual_row[7][32:0])
                     | (residual_row[6][32:0] & residual_row[7][32:0]), 1'b0};
    level3_sum      = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry    = {(level2_sum[0][32:0] & level2_carry[0][32:0]) | (level2_sum[0][32:0] & level2_sum[1][32:0])
                     | (level2_carry[0][32:0] & level2_sum[1][32:0]), 1'b0};
    residual_sum_next   = level3_sum ^ level3_carry ^ level2_carry[1];
    residual_carry_next = {(level3_sum[32:0] & level3_carry[32:0]) | (level3_sum[32:0] & level2_carry[1][32:0])
                         | (level3_carry[32:0] & level2_carry[1][32:0]), 1'b0};
  end

  assign threshold_trial   = {threshold_remainder, threshold_bits[15]} - {1'b0, count};
  assign threshold_limited = threshold_saturate ? 16'hffff : threshold_quotient;

  // Carry-propagate add in three 12-bit steps
  always_ff @(posedge clk) begin
    if (running) begin
      if (step == 8'd0) begin
        residual_sum   <= residual_sum_next;
        residual_carry <= residual_carry_next;
      end
      if (step == 8'd1) begin
        {residual_carry_low, scaled_residual[11:0]} <= 13'(residual_sum[11:0]) + 13'(residual_carry[11:0]);
      end
      if (step == 8'd2) begin
        {residual_carry_mid, scaled_residual[23:12]} <= 13'(residual_sum[23:12]) + 13'(residual_carry[23:12])
                                                      + 13'(residual_carry_low);
      end
      if (step == 8'd3) begin
        scaled_residual[33:24] <= residual_sum[33:24] + residual_carry[33:24] + 10'(residual_carry_mid);
      end
      if (step == 8'd4) begin
        threshold_top  <= scaled_residual[33:20];
        threshold_bits <= scaled_residual[19:4];
      end
      if (step == 8'd5) begin
        threshold_saturate  <= (threshold_top >= 14'(count));
        threshold_remainder <= threshold_top[9:0];
      end
      if (step >= 8'd6 && step <= 8'd21) begin
        threshold_bits     <= {threshold_bits[14:0], 1'b0};
        threshold_quotient <= {threshold_quotient[14:0], ~threshold_trial[10]};
        if (!threshold_trial[10]) begin
          threshold_remainder <= threshold_trial[9:0];
        end else begin
          threshold_remainder <= {threshold_remainder[8:0], threshold_bits[15]};
        end
      end
      if (step == 8'd22) begin
        threshold_next <= (threshold_limited < floor_value) ? floor_value : threshold_limited;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(solve_start && running));
      for (int d = 0; d < 2; d++) begin
        assert (!(divide_load[d] && divide_busy[d] && !finish_now[d]));
      end
    end
  end

endmodule
