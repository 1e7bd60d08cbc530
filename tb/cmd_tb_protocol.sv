// ============================================================================
// cmd_tb_protocol.sv : stream and AHB-Lite protocol checks
// ============================================================================

module cmd_tb_protocol (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         pix_tvalid,
  input  logic         pix_tready,
  input  logic [63:0]  pix_payload,
  input  logic         vec_tvalid,
  input  logic         vec_tready,
  input  logic [44:0]  vec_payload,
  input  logic         res_tvalid,
  input  logic         res_tready,
  input  logic [132:0] res_payload,

  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic [7:0]   haddr,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic         hreadyout,
  input  logic         hresp,
  input  logic         irq,

  output int           errors
);

  initial errors = 0;

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("%t BENCH FAIL protocol: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------
  // A check on clk starts once rst_n has been sampled high on eight edges in a
  // row, because the readies and res_tvalid may follow the reset tree by up to
  // eight cycles. Before the first reset the outputs are not judged at all.

  logic [7:0] rst_history = 8'h00;
  logic       rst_seen    = 1'b0;
  logic       clk_live;

  always @(posedge clk) begin
    rst_history <= {rst_history[6:0], rst_n === 1'b1};
    if (rst_n === 1'b0)
      rst_seen <= 1'b1;
  end

  assign clk_live = rst_seen && (rst_history == 8'hFF) && (rst_n === 1'b1);

  logic [1:0] hrst_history = 2'b00;
  logic       hrst_seen    = 1'b0;
  logic       hclk_live;

  always @(posedge hclk) begin
    hrst_history <= {hrst_history[0], hresetn === 1'b1};
    if (hresetn === 1'b0)
      hrst_seen <= 1'b1;
  end

  assign hclk_live = hrst_seen && (hrst_history == 2'b11) && (hresetn === 1'b1);

  // --------------------------------------------------------------------------
  // Stream stability
  // --------------------------------------------------------------------------

  logic         pix_stalled_q;
  logic [63:0]  pix_payload_q;
  logic         vec_stalled_q;
  logic [44:0]  vec_payload_q;
  logic         res_stalled_q;
  logic [132:0] res_payload_q;

  always @(posedge clk) begin
    if (clk_live) begin
      if (pix_stalled_q && (pix_tvalid !== 1'b1 || pix_payload !== pix_payload_q))
        report("pixel beat changed while stalled");
      if (vec_stalled_q && (vec_tvalid !== 1'b1 || vec_payload !== vec_payload_q))
        report("vector beat changed while stalled");
      if (res_stalled_q && res_tvalid !== 1'b1)
        report("res_tvalid fell while res_tready was low");
      if (res_stalled_q && res_tvalid === 1'b1 && res_payload !== res_payload_q)
        report($sformatf("result beat changed while stalled: %h -> %h", res_payload_q, res_payload));
    end

    pix_stalled_q <= clk_live && pix_tvalid === 1'b1 && pix_tready !== 1'b1;
    pix_payload_q <= pix_payload;
    vec_stalled_q <= clk_live && vec_tvalid === 1'b1 && vec_tready !== 1'b1;
    vec_payload_q <= vec_payload;
    res_stalled_q <= clk_live && res_tvalid === 1'b1 && res_tready !== 1'b1;
    res_payload_q <= res_payload;
  end

  // --------------------------------------------------------------------------
  // Known values after reset
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (clk_live) begin
      if ($isunknown(pix_tready) || $isunknown(vec_tready) || $isunknown(res_tvalid))
        report("unknown value on pix_tready, vec_tready or res_tvalid");
      if (res_tvalid === 1'b1 && $isunknown(res_payload))
        report("unknown value on a valid result beat");
    end
  end

  // --------------------------------------------------------------------------
  // AHB-Lite responses
  // --------------------------------------------------------------------------

  // The response of every cycle follows from the transfers taken before it:
  // a bad transfer gives ERROR over the next two cycles, and anything else OKAY.
  logic error_first_q = 1'b0;
  logic error_due_q   = 1'b0;
  logic error_second  = 1'b0;

  always @(posedge hclk) begin
    if (hclk_live) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))
        report("unknown value on hreadyout, hresp or irq");
      if (hreadyout === 1'b0 && hresp !== 1'b1)
        report("wait state on an OKAY response");
      if (error_first_q && !(hresp === 1'b1 && hreadyout === 1'b1))
        report("ERROR response not completed in its second cycle");
      if (!error_first_q && hresp === 1'b1 && hreadyout === 1'b1)
        report("ERROR response without its first cycle");
      if (error_due_q && !(hresp === 1'b1 && hreadyout === 1'b0))
        report("bad transfer without an ERROR response");
      if (!error_due_q && !error_second && (hresp !== 1'b0 || hreadyout !== 1'b1))
        report("response other than OKAY to a good or missing transfer");
    end
    error_second = error_due_q;
    error_due_q <= hclk_live && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1
                   && !error_due_q && (hsize !== 3'd2 || haddr[1:0] !== 2'b00);
    if (hrst_seen && hrst_history[0] == 1'b0 && hresetn === 1'b0) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        report("hreadyout low or hresp high during hresetn");
    end
    error_first_q <= hclk_live && hresp === 1'b1 && hreadyout === 1'b0;
  end

endmodule
