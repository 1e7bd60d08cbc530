// ============================================================================
// cmd_vec_store.sv : per-channel vector store macros
// ============================================================================

module cmd_vec_store (
  input  logic                 clk,

  // Write from vector ingest
  input  logic                 write_valid,
  input  logic [2:0]           write_channel,
  input  logic [7:0]           write_address,
  input  logic [127:0]         write_data,

  // Read from the fitter
  input  logic                 read_valid,
  input  logic [2:0]           read_channel,
  input  logic [7:0]           read_address,
  output logic [7:0][127:0]    read_data
);

  generate
    for (genvar c = 0; c < 8; c++) begin : g_channel
      logic       write_here;
      logic       read_here;
      logic [7:0] address;

      assign write_here = write_valid && (write_channel == 3'(c));
      assign read_here  = read_valid && (read_channel == 3'(c));
      assign address    = write_here ? write_address : read_address;

      cmd_sram_256x128 u_sram (
        .clk   (clk),
        .ce    (write_here | read_here),
        .we    (write_here),
        .addr  (address),
        .wdata (write_data),
        .rdata (read_data[c])
      );

      // Hold-off keeps a channel's writes and reads apart
      always_ff @(posedge clk) begin
        assert (!(write_here && read_here));
      end
    end
  endgenerate

endmodule
