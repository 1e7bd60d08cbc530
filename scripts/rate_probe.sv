// ============================================================================
// rate_probe.sv : latency from a field's completion to its cadence state
// ============================================================================
// Bound into cmd_top by scripts/rate_probe.sh only; not part of the bench or
// of design.json. It records the cycle of each push into a channel's queue of
// waiting fields (u_window.g_channel[c].push) and, at each cadence state with
// a scoring (cad_bits[15]), the cycles since that channel's oldest push.

module rate_probe (
  input logic        clk,
  input logic [7:0]  push,
  input logic        cad_valid,
  input logic [2:0]  cad_channel,
  input logic [79:0] cad_bits
);
  longint cycle = 0;
  longint times [8][$];
  longint worst = 0;
  longint total = 0;
  int     count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int c = 0; c < 8; c++) begin
      if (push[c]) times[c].push_back(cycle);
    end
    if (cad_valid && cad_bits[15]) begin
      if (times[cad_channel].size() == 0) begin
        $display("RATE PROBE state without a waiting field, channel %0d", cad_channel);
      end else begin
        longint latency;
        latency = cycle - times[cad_channel].pop_front();
        total += latency;
        count++;
        if (latency > worst) worst = latency;
      end
    end
  end

  final $display("RATE PROBE worst %0d mean %0d over %0d", worst, count ? total / count : 0, count);
endmodule

bind cmd_top rate_probe u_rate_probe (
  .clk        (clk),
  .push       ({u_window.g_channel[7].push, u_window.g_channel[6].push, u_window.g_channel[5].push,
                u_window.g_channel[4].push, u_window.g_channel[3].push, u_window.g_channel[2].push,
                u_window.g_channel[1].push, u_window.g_channel[0].push}),
  .cad_valid  (u_cadence.cad_valid),
  .cad_channel(u_cadence.cad_channel),
  .cad_bits   (u_cadence.cad_bits)
);
