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

  localparam int DIVIDERS = 4;
  localparam int STEPS    = 24;

  // A divider is loaded, steps STEPS times and hands over one cycle later, so
  // numerators six cycles apart need a hold in front of numerator DIVIDERS
  localparam int GAP         = (STEPS + 1 > 6 * DIVIDERS) ? STEPS + 1 - 6 * DIVIDERS : 0;
  localparam int GAP_PRODUCT = 14 + 3 * DIVIDERS;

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

  logic        running;
  logic [7:0]  step;
  logic        issuing;
  logic [5:0]  product;
  logic        half;
  logic [3:0]  gap_count;
  logic [2:0]  finished;
  logic [9:0]  count;
  logic [7:0]  scale;
  logic [15:0] floor_value;
  logic        finish_now;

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
              // Hold the next numerator until its divider is free
              if (GAP > 0 && product == 6'(GAP_PRODUCT)) begin
                gap_count <= 4'(GAP);
              end
            end
          end
        end

        finished <= finished + 3'(finish_now);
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

  logic        issue_now;
  logic        select_valid;
  logic [11:0] select_a;
  logic [11:0] select_b;
  logic        select_half;
  logic        select_negate;
  logic        select_first;
  logic        select_last;
  logic [3:0]  select_dest;

  assign issue_now = running && issuing && (gap_count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now) begin
      for (int k = 0; k < 12; k++) begin
        select_a[k] <= (table_a == 4'(k));
        select_b[k] <= (table_b == 4'(k));
      end
      select_half   <= half;
      select_negate <= table_negate;
      select_first  <= table_first && !half;
      select_last   <= table_last && half;
      select_dest   <= table_dest;
    end
  end

  logic [5:0][53:0] cofactor;
  logic [53:0]      operand_a;
  logic [35:0]      operand_b;
  logic [18:0]      operand_bits;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    for (int k = 0; k < 6; k++) begin
      operand_a = operand_a | ({54{select_a[k]}} & 54'(signed'(sum[k])));
      operand_a = operand_a | ({54{select_a[k + 6]}} & cofactor[k]);
    end
    for (int k = 0; k < 12; k++) begin
      operand_b = operand_b | ({36{select_b[k]}} & sum[k][35:0]);
    end
    operand_bits = select_half ? operand_b[35:17] : {operand_b[17:0], 1'b0};
  end

  // --------------------------------------------------------------------------
  // Booth digits, nine per cycle
  // --------------------------------------------------------------------------

  // Each cycle multiplies A by nine radix-4 digits of B, the low nine digits
  // first. A subtracted product flips the sign of every digit.
  logic              booth_valid;
  logic [53:0]       booth_a;
  logic [8:0]        booth_negative;
  logic [8:0]        booth_single;
  logic [8:0]        booth_double;
  logic              booth_half;
  logic              booth_first;
  logic              booth_last;
  logic [3:0]        booth_dest;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      booth_valid <= 1'b0;
    end else begin
      booth_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      booth_a <= operand_a;
      for (int i = 0; i < 9; i++) begin
        booth_negative[i] <= operand_bits[2 * i + 2] ^ select_negate;
        booth_single[i]   <= operand_bits[2 * i + 1] ^ operand_bits[2 * i];
        booth_double[i]   <= (operand_bits[2 * i + 2] & ~operand_bits[2 * i + 1] & ~operand_bits[2 * i])
                           | (~operand_bits[2 * i + 2] & operand_bits[2 * i + 1] & operand_bits[2 * i]);
      end
      booth_half  <= select_half;
      booth_first <= select_first;
      booth_last  <= select_last;
      booth_dest  <= select_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Partial products to carry-save
  // --------------------------------------------------------------------------

  function automatic logic [1:0][71:0] compress72(logic [71:0] x, logic [71:0] y, logic [71:0] z);
    compress72[0] = x ^ y ^ z;
    compress72[1] = {(x[70:0] & y[70:0]) | (x[70:0] & z[70:0]) | (y[70:0] & z[70:0]), 1'b0};
  endfunction

  function automatic logic [1:0][89:0] compress90(logic [89:0] x, logic [89:0] y, logic [89:0] z);
    compress90[0] = x ^ y ^ z;
    compress90[1] = {(x[88:0] & y[88:0]) | (x[88:0] & z[88:0]) | (y[88:0] & z[88:0]), 1'b0};
  endfunction

  // Each row is a 55-bit two's complement multiple of A with its sign bit
  // inverted, so the rows add as unsigned numbers below 2^72 and ROW_BIAS is
  // taken off once in the accumulator
  localparam logic [89:0] ROW_BIAS     = 90'd87381 << 54;
  localparam logic [89:0] PRODUCT_BIAS = ROW_BIAS + (ROW_BIAS << 18);
  localparam logic [89:0] START_PAIR   = 90'd0 - 2 * PRODUCT_BIAS;
  localparam logic [89:0] START_TRIPLE = 90'd0 - 3 * PRODUCT_BIAS;

  logic              pp_valid;
  logic [71:0]       pp_sum;
  logic [71:0]       pp_carry;
  logic [16:0]       pp_negative;
  logic              pp_half;
  logic              pp_first;
  logic              pp_last;
  logic [3:0]        pp_dest;
  logic [8:0][71:0]  row;
  logic [1:0][71:0]  tree_out;

  always_comb begin
    logic [54:0]      multiple;
    logic [54:0]      signed_row;
    logic [5:0][71:0] level1;
    logic [3:0][71:0] level2;
    logic [1:0][71:0] level3;
    for (int i = 0; i < 9; i++) begin
      multiple   = booth_double[i] ? {booth_a, 1'b0}
                 : booth_single[i] ? {booth_a[53], booth_a} : 55'd0;
      signed_row = multiple ^ {55{booth_negative[i]}};
      row[i]     = 72'({~signed_row[54], signed_row[53:0]}) << (2 * i);
    end
    {level1[1], level1[0]} = compress72(row[0], row[1], row[2]);
    {level1[3], level1[2]} = compress72(row[3], row[4], row[5]);
    {level1[5], level1[4]} = compress72(row[6], row[7], row[8]);
    {level2[1], level2[0]} = compress72(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress72(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress72(level2[0], level2[1], level2[2]);
    tree_out               = compress72(level3[0], level3[1], level2[3]);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= booth_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (booth_valid) begin
      pp_sum   <= tree_out[0];
      pp_carry <= tree_out[1];
      for (int i = 0; i < 17; i++) begin
        pp_negative[i] <= (i % 2 == 0) ? booth_negative[i / 2] : 1'b0;
      end
      pp_half  <= booth_half;
      pp_first <= booth_first;
      pp_last  <= booth_last;
      pp_dest  <= booth_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save product accumulator
  // --------------------------------------------------------------------------

  logic [89:0] acc_sum;
  logic [89:0] acc_carry;
  logic        acc_full;
  logic [3:0]  acc_dest;
  logic [1:0][89:0] acc_next;

  always_comb begin
    logic [89:0]      base_sum;
    logic [89:0]      base_carry;
    logic [89:0]      addend_sum;
    logic [89:0]      addend_carry;
    logic [89:0]      addend_negative;
    logic [1:0][89:0] level1;
    logic [1:0][89:0] level2;
    if (pp_first) begin
      base_sum   = (pp_dest < 4'd6) ? START_PAIR : START_TRIPLE;
      base_carry = '0;
    end else begin
      base_sum   = acc_sum;
      base_carry = acc_carry;
    end
    addend_sum      = pp_half ? {pp_sum, 18'd0} : 90'(pp_sum);
    addend_carry    = pp_half ? {pp_carry, 18'd0} : 90'(pp_carry);
    addend_negative = pp_half ? 90'({pp_negative, 18'd0}) : 90'(pp_negative);
    level1   = compress90(base_sum, base_carry, addend_sum);
    level2   = compress90(level1[0], level1[1], addend_carry);
    acc_next = compress90(level2[0], level2[1], addend_negative);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      acc_full <= 1'b0;
    end else begin
      acc_full <= pp_valid && pp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pp_valid) begin
      acc_sum   <= acc_next[0];
      acc_carry <= acc_next[1];
      acc_dest  <= pp_dest;
    end
  end

  // --------------------------------------------------------------------------
  // Resolve in 15-bit pieces
  // --------------------------------------------------------------------------

  // Cofactors take four pieces, the determinant five and numerators six,
  // which is never longer than the spacing of their accumulations
  logic [5:0][14:0] resolve_sum;
  logic [5:0][14:0] resolve_carry;
  logic             resolve_carry_in;
  logic [2:0]       resolve_count;
  logic [3:0]       resolve_dest;
  logic [15:0]      resolve_piece;
  logic [89:0]      resolved;
  logic             resolve_final;

  logic [16:0]      resolve_add;

  // Carry in through a low bit, so each piece is a single two-operand add
  assign resolve_add   = {1'b0, resolve_sum[0], 1'b1} + {1'b0, resolve_carry[0], resolve_carry_in};
  assign resolve_piece = resolve_add[16:1];
  assign resolved      = {resolve_piece[14:0], resolve_sum[5:1]};
  assign resolve_final = (resolve_count == 3'd1);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      resolve_count <= '0;
    end else if (acc_full) begin
      resolve_count <= (acc_dest < 4'd6) ? 3'd4 : (acc_dest == 4'd6) ? 3'd5 : 3'd6;
    end else if (resolve_count != 3'd0) begin
      resolve_count <= resolve_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_full) begin
      resolve_sum      <= acc_sum;
      resolve_carry    <= acc_carry;
      resolve_carry_in <= 1'b0;
      resolve_dest     <= acc_dest;
    end else if (resolve_count != 3'd0) begin
      resolve_sum      <= {resolve_piece[14:0], resolve_sum[5:1]};
      resolve_carry    <= {15'd0, resolve_carry[5:1]};
      resolve_carry_in <= resolve_piece[15];
    end
  end

  logic [71:0] determinant;
  logic        determinant_valid;
  logic        determinant_zero;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      determinant_valid <= 1'b0;
    end else begin
      determinant_valid <= resolve_final && (resolve_dest == 4'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_final) begin
      for (int k = 0; k < 6; k++) begin
        if (resolve_dest == 4'(k)) begin
          cofactor[k] <= resolved[83:30];
        end
      end
      if (resolve_dest == 4'd6) begin
        determinant <= resolved[86:15];
      end
    end
  end

  // Zero test from the register, long before the first divider finishes
  always_ff @(posedge clk) begin
    if (determinant_valid) begin
      determinant_zero <= (determinant == 72'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Divisor normalization
  // --------------------------------------------------------------------------

  // Leading-zero count first, then the shift in two steps. A zero
  // determinant runs through harmlessly.
  logic [71:0] divisor;
  logic [6:0]  divisor_shift;
  logic [8:0]  byte_nonzero;
  logic [6:0]  leading_zeros;
  logic [1:0]  normalize_step;
  logic        normalize_busy;
  logic        count_valid;

  // Leading-zero count over two cycles, bytes first
  always_ff @(posedge clk) begin
    if (determinant_valid) begin
      for (int g = 0; g < 9; g++) begin
        byte_nonzero[g] <= (determinant[8 * g +: 8] != 8'd0);
      end
    end
  end

  always_comb begin
    logic [7:0] top_byte;
    logic [3:0] top_index;
    top_index = 4'd0;
    for (int g = 0; g < 9; g++) begin
      if (byte_nonzero[g]) begin
        top_index = 4'(g);
      end
    end
    top_byte = '0;
    for (int g = 0; g < 9; g++) begin
      if (top_index == 4'(g)) begin
        top_byte = determinant[8 * g +: 8];
      end
    end
    leading_zeros = 7'd64 - {top_index, 3'd0};
    for (int i = 0; i < 8; i++) begin
      if (top_byte[i]) begin
        leading_zeros = 7'd64 - {top_index, 3'd0} + 7'(7 - i);
      end
    end
  end

  assign normalize_busy = (normalize_step != 2'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      count_valid    <= 1'b0;
      normalize_step <= '0;
    end else begin
      count_valid <= determinant_valid;
      if (count_valid) begin
        normalize_step <= 2'd3;
      end else if (normalize_busy) begin
        normalize_step <= normalize_step - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      divisor_shift <= leading_zeros;
    end
    if (normalize_step == 2'd3) begin
      divisor <= determinant << {divisor_shift[6:4], 4'd0};
    end
    if (normalize_step == 2'd2) begin
      divisor <= divisor << divisor_shift[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Numerator magnitude in 18-bit pieces
  // --------------------------------------------------------------------------

  logic [4:0][17:0] magnitude;
  logic             magnitude_sign;
  logic             magnitude_carry;
  logic [2:0]       magnitude_count;
  logic [2:0]       magnitude_index;
  logic             magnitude_valid;
  logic [18:0]      magnitude_piece;
  logic [89:0]      magnitude_value;

  assign magnitude_value = magnitude;

  assign magnitude_piece = {1'b0, magnitude[0] ^ {18{magnitude_sign}}} + 19'(magnitude_carry);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      magnitude_count <= '0;
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= (magnitude_count == 3'd1);
      if (resolve_final && resolve_dest >= 4'd7) begin
        magnitude_count <= 3'd5;
      end else if (magnitude_count != 3'd0) begin
        magnitude_count <= magnitude_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_final && resolve_dest >= 4'd7) begin
      magnitude       <= resolved;
      magnitude_sign  <= resolved[89];
      magnitude_carry <= resolved[89];
      magnitude_index <= 3'(resolve_dest - 4'd7);
    end else if (magnitude_count != 3'd0) begin
      magnitude       <= {magnitude_piece[17:0], magnitude[4:1]};
      magnitude_carry <= magnitude_piece[18];
    end
  end

  // --------------------------------------------------------------------------
  // Dividend alignment
  // --------------------------------------------------------------------------

  // X = |N| * 4096 shifted left with the divisor, kept in 95 bits. A bit
  // shifted out means a quotient of at least 2^23, so saturation.
  logic        align_valid;
  logic [94:0] align_value;
  logic        align_overflow;
  logic        align_sign;
  logic [2:0]  align_index;
  logic        dividend_valid;
  logic [94:0] dividend;
  logic        dividend_overflow;
  logic        dividend_sign;
  logic [2:0]  dividend_index;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      align_valid    <= 1'b0;
      dividend_valid <= 1'b0;
    end else begin
      align_valid    <= magnitude_valid;
      dividend_valid <= align_valid;
    end
  end

  logic [94:0] align_next;
  logic        align_overflow_next;
  logic [94:0] dividend_next;
  logic        dividend_overflow_next;

  always_comb begin
    align_next          = {magnitude_value[82:0], 12'd0};
    align_overflow_next = (magnitude_value[89:83] != 7'd0);
    for (int k = 6; k >= 4; k--) begin
      if (divisor_shift[k]) begin
        align_overflow_next = align_overflow_next | ((align_next >> (95 - (1 << k))) != 95'd0);
        align_next          = align_next << (1 << k);
      end
    end

    dividend_next          = align_value;
    dividend_overflow_next = align_overflow;
    for (int k = 3; k >= 0; k--) begin
      if (divisor_shift[k]) begin
        dividend_overflow_next = dividend_overflow_next | ((dividend_next >> (95 - (1 << k))) != 95'd0);
        dividend_next          = dividend_next << (1 << k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      align_value    <= align_next;
      align_overflow <= align_overflow_next;
      align_sign     <= magnitude_sign;
      align_index    <= magnitude_index;
    end
    if (align_valid) begin
      dividend          <= dividend_next;
      dividend_overflow <= dividend_overflow_next;
      dividend_sign     <= align_sign;
      dividend_index    <= align_index;
    end
  end

  // --------------------------------------------------------------------------
  // Dividers, radix-2 SRT with a carry-save remainder
  // --------------------------------------------------------------------------

  // The remainder W is scaled so that 2^72 is one and the divisor lies in
  // [1/2, 1). Digits of -1, 0 and 1 keep W in [-d, d). Q, Q - 1 and Q - 2
  // are built on the fly, so neither correction nor negation needs an adder.
  logic [1:0]                      divide_turn;
  logic [DIVIDERS-1:0]             divide_load;
  logic [DIVIDERS-1:0]             divide_busy;
  logic [DIVIDERS-1:0]             divide_end;
  logic [DIVIDERS-1:0][4:0]        divide_count;
  logic [DIVIDERS-1:0][74:0]       divide_sum;
  logic [DIVIDERS-1:0][74:0]       divide_carry;
  logic [DIVIDERS-1:0][23:0]       divide_shift;
  logic [DIVIDERS-1:0][23:0]       divide_quotient;
  logic [DIVIDERS-1:0][23:0]       divide_less;
  logic [DIVIDERS-1:0][23:0]       divide_least;
  logic [DIVIDERS-1:0]             divide_overflow;
  logic [DIVIDERS-1:0]             divide_sign;
  logic [DIVIDERS-1:0][2:0]        divide_index;

  always_ff @(posedge clk) begin
    if (rst_q || solve_start) begin
      divide_turn <= '0;
    end else if (dividend_valid) begin
      divide_turn <= (divide_turn == 2'(DIVIDERS - 1)) ? 2'd0 : divide_turn + 2'd1;
    end
  end

  always_comb begin
    for (int d = 0; d < DIVIDERS; d++) begin
      divide_load[d] = dividend_valid && (divide_turn == 2'(d));
      divide_end[d]  = divide_busy[d] && (divide_count[d] == 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      divide_busy <= '0;
    end else begin
      for (int d = 0; d < DIVIDERS; d++) begin
        if (divide_load[d]) begin
          divide_busy[d] <= 1'b1;
        end else if (divide_end[d]) begin
          divide_busy[d] <= 1'b0;
        end
      end
    end
  end

  logic [DIVIDERS-1:0]             digit_plus;
  logic [DIVIDERS-1:0]             digit_minus;
  logic [DIVIDERS-1:0][74:0]       step_sum;
  logic [DIVIDERS-1:0][74:0]       step_carry;

  // Digit from the top four bits of 2W, one fractional bit
  always_comb begin
    logic [74:0] partial_sum;
    logic [74:0] partial_carry;
    logic [3:0]  estimate;
    logic [74:0] subtrahend;
    for (int d = 0; d < DIVIDERS; d++) begin
      partial_sum    = {divide_sum[d][73:0], divide_shift[d][23]};
      partial_carry  = {divide_carry[d][73:0], 1'b0};
      estimate       = partial_sum[74:71] + partial_carry[74:71];
      digit_plus[d]  = ~estimate[3];
      digit_minus[d] = estimate[3] && (estimate != 4'hf);
      subtrahend     = digit_plus[d] ? ~75'(divisor) : digit_minus[d] ? 75'(divisor) : 75'd0;
      step_sum[d]    = partial_sum ^ partial_carry ^ subtrahend;
      step_carry[d]  = {(partial_sum[73:0] & partial_carry[73:0]) | (partial_sum[73:0] & subtrahend[73:0])
                       | (partial_carry[73:0] & subtrahend[73:0]), digit_plus[d]};
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIVIDERS; d++) begin
      if (divide_load[d]) begin
        divide_count[d]    <= 5'(STEPS);
        divide_sum[d]      <= 75'(dividend[94:24]);
        divide_carry[d]    <= '0;
        divide_shift[d]    <= dividend[23:0];
        divide_quotient[d] <= '0;
        divide_less[d]     <= '1;
        divide_least[d]    <= 24'hfffffe;
        divide_overflow[d] <= dividend_overflow;
        divide_sign[d]     <= dividend_sign;
        divide_index[d]    <= dividend_index;
      end else if (divide_busy[d] && divide_count[d] != 5'd0) begin
        divide_count[d] <= divide_count[d] - 5'd1;
        divide_shift[d] <= {divide_shift[d][22:0], 1'b0};
        divide_sum[d]   <= step_sum[d];
        divide_carry[d] <= step_carry[d];

        if (digit_plus[d]) begin
          divide_quotient[d] <= {divide_quotient[d][22:0], 1'b1};
          divide_less[d]     <= {divide_quotient[d][22:0], 1'b0};
          divide_least[d]    <= {divide_less[d][22:0], 1'b1};
        end else if (digit_minus[d]) begin
          divide_quotient[d] <= {divide_less[d][22:0], 1'b1};
          divide_less[d]     <= {divide_less[d][22:0], 1'b0};
          divide_least[d]    <= {divide_least[d][22:0], 1'b1};
        end else begin
          divide_quotient[d] <= {divide_quotient[d][22:0], 1'b0};
          divide_less[d]     <= {divide_less[d][22:0], 1'b1};
          divide_least[d]    <= {divide_less[d][22:0], 1'b0};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Remainder sign and result
  // --------------------------------------------------------------------------

  // Dividers end at least six cycles apart, so one sign unit serves them all
  logic [4:0][14:0] final_sum;
  logic [4:0][14:0] final_carry;
  logic             final_carry_in;
  logic [2:0]       final_count;
  logic [23:0]      final_quotient;
  logic [23:0]      final_less;
  logic [23:0]      final_least;
  logic             final_overflow;
  logic             final_sign;
  logic [2:0]       final_index;
  logic [16:0]      final_add;
  logic [15:0]      final_piece;
  logic             final_negative;
  logic             final_write;
  logic [23:0]      final_magnitude;
  logic [23:0]      final_below;
  logic             final_saturate;
  logic [23:0]      final_result;

  assign final_add       = {1'b0, final_sum[0], 1'b1} + {1'b0, final_carry[0], final_carry_in};
  assign final_piece     = final_add[16:1];
  assign finish_now      = final_write;
  assign final_magnitude = final_negative ? final_less : final_quotient;
  assign final_below     = final_negative ? final_least : final_less;
  assign final_saturate  = final_overflow || final_magnitude[23];

  always_comb begin
    if (final_saturate) begin
      final_result = final_sign ? 24'h800000 : 24'h7fffff;
    end else begin
      final_result = final_sign ? ~final_below : final_magnitude;
    end
  end

  // The sign of W selects the quotient a cycle after the last piece
  always_ff @(posedge clk) begin
    if (rst_q) begin
      final_write <= 1'b0;
    end else begin
      final_write <= (final_count == 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (final_count == 3'd1) begin
      final_negative <= final_piece[14];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      final_count <= '0;
    end else if (|divide_end) begin
      final_count <= 3'd5;
    end else if (final_count != 3'd0) begin
      final_count <= final_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (|divide_end) begin
      final_sum      <= '0;
      final_carry    <= '0;
      final_quotient <= '0;
      final_less     <= '0;
      final_least    <= '0;
      final_overflow <= 1'b0;
      final_sign     <= 1'b0;
      final_index    <= '0;
      final_carry_in <= 1'b0;
      for (int d = 0; d < DIVIDERS; d++) begin
        if (divide_end[d]) begin
          final_sum      <= 75'(divide_sum[d]);
          final_carry    <= 75'(divide_carry[d]);
          final_quotient <= divide_quotient[d];
          final_less     <= divide_less[d];
          final_least    <= divide_least[d];
          final_overflow <= divide_overflow[d];
          final_sign     <= divide_sign[d];
          final_index    <= divide_index[d];
        end
      end
    end else if (final_count != 3'd0) begin
      final_sum      <= {final_piece[14:0], final_sum[4:1]};
      final_carry    <= {15'd0, final_carry[4:1]};
      final_carry_in <= final_piece[15];
    end
  end

  // --------------------------------------------------------------------------
  // Working parameters
  // --------------------------------------------------------------------------

  // A zero determinant leaves the channel's parameters as loaded
  always_ff @(posedge clk) begin
    if (solve_start) begin
      work <= stored[solve_channel];
    end else if (finish_now && !determinant_zero) begin
      for (int k = 0; k < 6; k++) begin
        if (final_index == 3'(k)) begin
          work[k] <= final_result;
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
      assert (!(acc_full && resolve_count > 3'd1));
      assert (!(resolve_final && resolve_dest >= 4'd7 && magnitude_count > 3'd1));
      assert (!(magnitude_valid && (normalize_busy || count_valid)));
      assert (!(|divide_end && final_count > 3'd1));
      assert ((divide_end & (divide_end - 1'b1)) == '0);
      for (int d = 0; d < DIVIDERS; d++) begin
        assert (!(divide_load[d] && divide_busy[d] && !divide_end[d]));
      end
    end
  end

endmodule
