// ============================================================================
// cmd_power_tb.sv : activity window for gate-level power runs
// ============================================================================

`timescale 1ns/1ps

module cmd_power_tb;

  cmd_tb bench ();

  // ==========================================================================
  // Window
  // ==========================================================================
  // $dumpoff has no effect in Verilator, so a run that dumps ends with the
  // window and the bench's own verdict is taken from a second run without +dump.

  string  dump_file;
  bit     dumping       = 1'b0;
  bit     counting      = 1'b0;
  real    now;
  longint window_start  = -1;
  longint window_cycles = 0;
  longint pix_beats     = 0;
  longint vec_beats     = 0;
  longint res_beats     = 0;

  initial begin
    void'($value$plusargs("window_start=%d", window_start));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    dumping = $value$plusargs("dump=%s", dump_file);
    if (window_start >= 0 && window_cycles > 0) begin
      wait (bench.cycle >= window_start);
      @(negedge bench.clk);
      if (dumping) begin
        $dumpfile(dump_file);
        $dumpvars;
      end
      // $realtime truncates to whole ns inside an expression in Verilator, so it is copied to a real first.
      now = $realtime;
      $display("POWER WINDOW START %0d ps cycle %0d", $rtoi(now * 1000.0 + 0.5), bench.cycle);
      counting = 1'b1;
      repeat (window_cycles) @(negedge bench.clk);
      counting = 1'b0;
      now = $realtime;
      $display("POWER WINDOW END %0d ps cycle %0d pix %0d vec %0d res %0d", $rtoi(now * 1000.0 + 0.5),
               bench.cycle, pix_beats, vec_beats, res_beats);
      if (dumping) begin
        $dumpflush;
        $finish;
      end
    end
  end

  // stream beats inside the window
  always @(posedge bench.clk)
    if (counting) begin
      pix_beats <= pix_beats + longint'(bench.pix_tvalid && bench.pix_tready);
      vec_beats <= vec_beats + longint'(bench.vec_tvalid && bench.vec_tready);
      res_beats <= res_beats + longint'(bench.res_tvalid && bench.res_tready);
    end

endmodule
