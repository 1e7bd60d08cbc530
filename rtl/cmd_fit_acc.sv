// ============================================================================
// cmd_fit_acc.sv : row sums of the fitter lane terms
// ============================================================================

module cmd_fit_acc #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Lane terms
  input  logic                        in_valid,
  input  logic                        in_row_last,
  input  logic [4:0]                  in_y,
  input  logic [LANES-1:0]            in_accept,
  input  logic [LANES-1:0][13:0]      term_w,
  input  logic [LANES-1:0][1:0][17:0] term_wx,
  input  logic [LANES-1:0][1:0][22:0] term_wxx,
  input  logic [LANES-1:0][1:0][25:0] term_wu,
  input  logic [LANES-1:0][1:0][29:0] term_wxu,
  input  logic [LANES-1:0][1:0][25:0] term_wv,
  input  logic [LANES-1:0][1:0][29:0] term_wxv,
  input  logic [LANES-1:0][21:0]      term_r,

  // Completed row, held until the fold has read it
  input  logic                        fold_reading,
  output logic                        row_pending,
  output logic                        row_valid,
  output logic [4:0]                  row_y,
  output logic [13:0]                 row_w,
  output logic [17:0]                 row_wx,
  output logic [22:0]                 row_wxx,
  output logic [25:0]                 row_wu,
  output logic [29:0]                 row_wxu,
  output logic [25:0]                 row_wv,
  output logic [29:0]                 row_wxv,
  output logic [21:0]                 row_r,
  output logic [5:0]                  row_accepted
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= ~rst_n;
  end

  // --------------------------------------------------------------------------
  // Row boundaries
  // --------------------------------------------------------------------------

  logic       restart;
  logic       pending;
  logic       flush;
  logic [1:0] finish;

  // A short last row can end while the fold still reads the previous row,
  // so the hand-off waits for the fold. The row is resolved over three
  // cycles, and the fold starts when it is complete.
  assign flush       = pending && !fold_reading && !(|finish);
  assign row_pending = pending || (|finish);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      restart   <= 1'b1;
      pending   <= 1'b0;
      finish    <= '0;
      row_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        restart <= in_row_last;
      end
      pending   <= (in_valid && in_row_last) || (pending && !flush);
      finish    <= {finish[0], flush};
      row_valid <= finish[1];
    end
  end

  logic [4:0] current_y;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      current_y <= in_y;
    end
    if (flush) begin
      row_y <= current_y;
    end
  end

  // --------------------------------------------------------------------------
  // Accept mask
  // --------------------------------------------------------------------------

  // Products arrive as carry-save pairs at the row width, so each lane gives
  // two terms, which the row sums keep or drop by the accept. The weight is
  // masked here, and the residual is already masked by the active flag.
  localparam int PAIRS = 2 * LANES;

  logic [LANES-1:0][13:0] align_w;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      align_w[lane] = in_accept[lane] ? term_w[lane] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Row sums
  // --------------------------------------------------------------------------

  cmd_fit_row_sum #(
    .LANES (LANES),
    .WIDTH (14)
  ) u_sum_w (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (align_w),
    .keep      ('1),
    .flush     (flush),
    .finish    (finish),
    .row       (row_w)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (18)
  ) u_sum_wx (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wx),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wx)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (23)
  ) u_sum_wxx (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wxx),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wxx)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (26)
  ) u_sum_wu (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wu),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wu)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (30)
  ) u_sum_wxu (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wxu),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wxu)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (26)
  ) u_sum_wv (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wv),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wv)
  );

  cmd_fit_row_sum #(
    .LANES (PAIRS),
    .WIDTH (30)
  ) u_sum_wxv (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_wxv),
    .keep      (in_accept),
    .flush     (flush),
    .finish    (finish),
    .row       (row_wxv)
  );

  cmd_fit_row_sum #(
    .LANES (LANES),
    .WIDTH (22)
  ) u_sum_r (
    .clk       (clk),
    .in_valid  (in_valid),
    .restart   (restart),
    .term      (term_r),
    .keep      ('1),
    .flush     (flush),
    .finish    (finish),
    .row       (row_r)
  );

  // --------------------------------------------------------------------------
  // Accepted count
  // --------------------------------------------------------------------------

  logic [5:0] count;
  logic [2:0] count_step;

  always_comb begin
    count_step = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count_step = count_step + 3'(in_accept[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      count <= (restart ? 6'd0 : count) + 6'(count_step);
    end
    if (flush) begin
      row_accepted <= count;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Terms of a new row must not overwrite a row that is still waiting
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(in_valid && pending && !flush));
    end
  end

endmodule
