// ============================================================================
// cmd_region_acc.sv : region sums in the 128x64 register file
// ============================================================================

module cmd_region_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Segment updates
  input  logic        seg_next,
  input  logic        seg_valid,
  input  logic [2:0]  seg_channel,
  input  logic [3:0]  seg_region,
  input  logic        seg_first,
  input  logic        seg_final,
  input  logic [10:0] seg_sp_count,
  input  logic [10:0] seg_comb_count,

  // Final entries
  output logic        final_next,
  output logic        final_valid,
  output logic [2:0]  final_channel,
  output logic [3:0]  final_region,
  output logic [31:0] final_sp,
  output logic [31:0] final_comb
);

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  logic acc_rst_n_q;

  always_ff @(posedge clk) begin
    acc_rst_n_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic r1_valid;
  logic r2_valid;
  logic gate_en_q;
  logic unit_clk;

  // The difference unit announces each segment a cycle ahead, so the read
  // stage runs on unit_clk too.
  always_ff @(posedge clk) begin
    if (!acc_rst_n_q) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= seg_next | seg_valid | r1_valid | r2_valid;
    end
  end

  cmd_clock_gate u_unit_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Stage 1: entry read
  // --------------------------------------------------------------------------
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [6:0]  r1_address;
  logic        r1_first;
  logic        r1_final;
  logic [10:0] r1_sp_count;
  logic [10:0] r1_comb_count;

  // Overwrites need no read
  cmd_rf_128x64 u_entries (
    .clk   (clk),
    .re    (seg_valid & ~seg_first),
    .raddr ({seg_channel, seg_region}),
    .rdata (read_data),
    .we    (write_enable),
    .waddr (write_address),
    .wdata (write_data)
  );

  always_ff @(posedge unit_clk) begin
    if (!acc_rst_n_q) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= seg_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (seg_valid) begin
      r1_address    <= {seg_channel, seg_region};
      r1_first      <= seg_first;
      r1_final      <= seg_final;
      r1_sp_count   <= seg_sp_count;
      r1_comb_count <= seg_comb_count;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: forwarding and update
  // --------------------------------------------------------------------------
  logic        w1_valid;
  logic [6:0]  w1_address;
  logic [63:0] w1_data;
  logic [63:0] w2_data;

  logic [6:0]  r2_address;
  logic        r2_first;
  logic        r2_final;
  logic [10:0] r2_sp_count;
  logic [10:0] r2_comb_count;
  logic [63:0] r2_stored;
  logic        r2_forward_last;
  logic        r2_forward_second;

  always_ff @(posedge unit_clk) begin
    if (!acc_rst_n_q) begin
      r2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
      w1_valid <= r2_valid;
    end
  end

  // The register file returns the old value for a write in the read's own
  // cycle, so the two writes after each read are forwarded.
  always_ff @(posedge unit_clk) begin
    if (r1_valid) begin
      r2_address        <= r1_address;
      r2_first          <= r1_first;
      r2_final          <= r1_final;
      r2_sp_count       <= r1_sp_count;
      r2_comb_count     <= r1_comb_count;
      r2_stored         <= read_data;
      r2_forward_last   <= r2_valid & (r2_address == r1_address);
      r2_forward_second <= w1_valid & (w1_address == r1_address);
    end
  end

  // Operand select
  logic [63:0] operand;
  logic [31:0] new_sp;
  logic [31:0] new_comb;

  always_comb begin
    if (r2_forward_last) begin
      operand = w1_data;
    end else if (r2_forward_second) begin
      operand = w2_data;
    end else begin
      operand = r2_stored;
    end
  end

  // Overwrite on the first line of a region row
  assign new_sp   = r2_first ? 32'(r2_sp_count)   : operand[31:0]  + 32'(r2_sp_count);
  assign new_comb = r2_first ? 32'(r2_comb_count) : operand[63:32] + 32'(r2_comb_count);

  assign write_enable  = r2_valid;
  assign write_address = r2_address;
  assign write_data    = {new_comb, new_sp};

  // Forwarding registers
  always_ff @(posedge unit_clk) begin
    if (r2_valid) begin
      w1_address <= r2_address;
      w1_data    <= write_data;
    end
    if (w1_valid) begin
      w2_data <= w1_data;
    end
  end

  // --------------------------------------------------------------------------
  // Final entries
  // --------------------------------------------------------------------------
  assign final_next = r2_valid & r2_final;

  always_ff @(posedge unit_clk) begin
    if (!acc_rst_n_q) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= final_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (r2_valid & r2_final) begin
      final_channel <= r2_address[6:4];
      final_region  <= r2_address[3:0];
      final_sp      <= new_sp;
      final_comb    <= new_comb;
    end
  end

  // --------------------------------------------------------------------------
  // Gate check
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (acc_rst_n_q) begin
      assert (gate_en_q || !(seg_valid || r1_valid || r2_valid || w1_valid || final_valid));
    end
  end

endmodule
