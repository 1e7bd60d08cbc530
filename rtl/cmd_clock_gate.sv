// ============================================================================
// cmd_clock_gate.sv : integrated clock gate cell
// ============================================================================

module cmd_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // en must come straight from a register on the ungated clock
  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
