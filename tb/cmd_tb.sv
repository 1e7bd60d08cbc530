// ============================================================================
// cmd_tb.sv : Droitwich-CMD self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module cmd_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int PIX_MAX   = 1 << 20;
  localparam int VEC_MAX   = 1 << 18;
  localparam int FIT_MAX   = 1 << 13;
  localparam int CAD_MAX   = 1 << 13;
  localparam int CFG_MAX   = 256;
  localparam int GROUP_MAX = 1024;
  localparam int OWN_MAX   = 4096;
  localparam int OP_MAX    = 64;

  // hclk cycles from a lone write to STATUS[8] clear
  localparam int CONFIG_LATENCY = 7;

  localparam logic [79:0] CAD_EMPTY = 80'h7777777777777777_0700;

  // clk cycles from a disabled field start to the fresh one in the first
  // window restart try, longer than the CHAN_EN write and its transfer,
  // which take at most 36
  localparam int RESTART_DELAY = 37;

  // clk cycles from a field's completing beat to its cadence state, for
  // fields of any legal length at any rate
  localparam int SCORE_BOUND = 400;

  localparam logic [7:0] A_ID         = 8'h00;
  localparam logic [7:0] A_CHAN_EN    = 8'h04;
  localparam logic [7:0] A_RASTER     = 8'h08;
  localparam logic [7:0] A_TH_SP      = 8'h0C;
  localparam logic [7:0] A_TH_COMB    = 8'h10;
  localparam logic [7:0] A_CAD_ENTER  = 8'h14;
  localparam logic [7:0] A_CAD_EXIT   = 8'h18;
  localparam logic [7:0] A_LOCK_CTRL  = 8'h1C;
  localparam logic [7:0] A_FIT_CTRL   = 8'h20;
  localparam logic [7:0] A_FIT_FLOOR  = 8'h24;
  localparam logic [7:0] A_STATUS     = 8'h28;
  localparam logic [7:0] A_IRQ_STATUS = 8'h2C;
  localparam logic [7:0] A_IRQ_ENABLE = 8'h30;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // hclk starts 0.313 ns late so that its edges walk across the clk edges.

  real  clk_period;
  real  clk_high;
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.877;
    clk_high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      #(clk_period - clk_high) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin
    #0.313;
    forever #1.0 hclk = ~hclk;
  end

  longint cycle  = 0;
  longint hcycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_n = 1'b0;
  logic         pix_tvalid = 1'b0;
  logic         pix_tready;
  logic [47:0]  pix_tdata = '0;
  logic [2:0]   pix_tid = '0;
  logic [8:0]   pix_tuser = '0;
  logic         pix_tlast = 1'b0;
  logic         vec_tvalid = 1'b0;
  logic         vec_tready;
  logic [31:0]  vec_tdata = '0;
  logic [2:0]   vec_tid = '0;
  logic [8:0]   vec_tuser = '0;
  logic         vec_tlast = 1'b0;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic [127:0] res_tdata;
  logic [2:0]   res_tid;
  logic         res_tuser;
  logic         res_tlast;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [7:0]   haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  cmd_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tid    (pix_tid),
    .pix_tuser  (pix_tuser),
    .pix_tlast  (pix_tlast),
    .vec_tvalid (vec_tvalid),
    .vec_tready (vec_tready),
    .vec_tdata  (vec_tdata),
    .vec_tid    (vec_tid),
    .vec_tuser  (vec_tuser),
    .vec_tlast  (vec_tlast),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tid    (res_tid),
    .res_tuser  (res_tuser),
    .res_tlast  (res_tlast),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int protocol_errors;
  int errors = 0;

  cmd_tb_protocol protocol (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_payload ({3'b000, pix_tlast, pix_tuser, pix_tid, pix_tdata}),
    .vec_tvalid  (vec_tvalid),
    .vec_tready  (vec_tready),
    .vec_payload ({vec_tlast, vec_tuser, vec_tid, vec_tdata}),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_payload ({res_tid, res_tuser, res_tlast, res_tdata}),
    .hsel        (hsel),
    .htrans      (htrans),
    .haddr       (haddr),
    .hsize       (hsize),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .errors      (protocol_errors)
  );

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("%t BENCH FAIL %s", $realtime, text);
    if (errors == 30) begin
      finish_run();
    end
  endtask

  task automatic note(input string text);
    $display("%t %s", $realtime, text);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is driven from a register on its own clock. A test sets the
  // hold count between edges, and the reset falls on the next rising edge.

  int rst_hold  = 16;
  int hrst_hold = 4;

  always @(posedge clk) begin
    if (rst_hold > 0) begin
      rst_n    <= 1'b0;
      rst_hold <= rst_hold - 1;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // A run may start every flop and memory from random content, the reset
  // flops that guard the design's assertions included, so the assertions
  // are held off until rst_n has been low for the 8 cycles that it needs.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (8) @(posedge clk);
    $asserton;
  end

  // reset edges as sampled by the block
  longint rst_fall_cycle = -1;
  longint rst_rise_cycle = -1;
  bit     rst_active     = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && !rst_active) begin
      rst_active     = 1'b1;
      rst_fall_cycle = cycle;
    end else if (rst_n === 1'b1 && rst_active) begin
      rst_active     = 1'b0;
      rst_rise_cycle = cycle;
    end

    if (rst_active && cycle >= rst_fall_cycle + 3 && rst_fall_cycle >= 0) begin
      if (pix_tready !== 1'b0 || vec_tready !== 1'b0)
        fail($sformatf("ready high %0d cycles after rst_n was sampled low", cycle - rst_fall_cycle));
    end
    if (rst_active && cycle >= rst_fall_cycle + 8 && rst_fall_cycle >= 0) begin
      if (res_tvalid !== 1'b0)
        fail("res_tvalid high in reset");
    end
    if (!rst_active && rst_rise_cycle >= 0 && cycle >= rst_rise_cycle + 9) begin
      if (pix_tready !== 1'b1)
        fail($sformatf("pix_tready low %0d cycles after rst_n was released", cycle - rst_rise_cycle));
    end
    if (!rst_active && rst_rise_cycle >= 0 && cycle == rst_rise_cycle + 9) begin
      if (vec_tready !== 1'b1)
        fail("vec_tready still low 9 cycles after rst_n was released");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // A list of transfers runs back to back. The master starts the first
  // address phase on the edge that releases hresetn when both are requested
  // together, so that a transfer lands in the first cycle after the reset.

  bit          op_write [OP_MAX];
  logic [7:0]  op_addr  [OP_MAX];
  logic [2:0]  op_size  [OP_MAX];
  logic [1:0]  op_trans [OP_MAX];
  bit          op_sel   [OP_MAX];
  logic [31:0] op_wdata [OP_MAX];
  logic [31:0] op_rdata [OP_MAX];
  logic        op_resp  [OP_MAX];
  int          op_count = 0;

  bit   ahb_go      = 1'b0;
  bit   ahb_busy    = 1'b0;
  bit   ahb_done    = 1'b0;
  int   ahb_address = -1;
  int   ahb_data    = -1;
  logic data_select = 1'b0;
  bit   hready_low  = 1'b0;

  assign hready = hready_low ? 1'b0 : (data_select ? hreadyout : 1'b1);

  task automatic drive_address(input int index);
    if (index >= 0) begin
      hsel   <= op_sel[index];
      haddr  <= op_addr[index];
      htrans <= op_trans[index];
      hwrite <= op_write[index];
      hsize  <= op_size[index];
    end else begin
      hsel   <= 1'b0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
    end
  endtask

  always @(posedge hclk) begin
    if (hrst_hold > 0) begin
      hresetn   <= 1'b0;
      hrst_hold <= hrst_hold - 1;
    end else begin
      hresetn <= 1'b1;
    end

    if (hresetn !== 1'b1) begin
      data_select <= 1'b0;
    end else if (hready) begin
      data_select <= hsel;
    end

    if (ahb_go && !ahb_busy && hrst_hold == 0) begin
      ahb_busy    = 1'b1;
      ahb_address = 0;
      ahb_data    = -1;
      drive_address(0);
    end else if (ahb_busy && hready) begin
      if (ahb_data >= 0) begin
        op_rdata[ahb_data] = hrdata;
        op_resp[ahb_data]  = hresp;
      end
      ahb_data    = ahb_address;
      ahb_address = (ahb_address >= 0 && ahb_address + 1 < op_count) ? ahb_address + 1 : -1;
      drive_address(ahb_address);
      if (ahb_data >= 0)
        hwdata <= op_write[ahb_data] ? op_wdata[ahb_data] : $urandom;
      if (ahb_data < 0) begin
        ahb_busy = 1'b0;
        ahb_go   = 1'b0;
        ahb_done = 1'b1;
      end
    end
  end

  task automatic op_clear();
    op_count = 0;
  endtask

  task automatic op_add(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    op_write[op_count] = write;
    op_addr[op_count]  = addr;
    op_wdata[op_count] = data;
    op_size[op_count]  = size;
    op_trans[op_count] = trans;
    op_sel[op_count]   = 1'b1;
    op_rdata[op_count] = 'x;
    op_resp[op_count]  = 1'bx;
    op_count++;
  endtask

  task automatic op_run();
    @(negedge hclk);
    ahb_done = 1'b0;
    ahb_go   = 1'b1;
    do
      @(negedge hclk);
    while (!ahb_done);
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    op_clear();
    op_add(1'b1, addr, data);
    op_run();
    if (op_resp[0] !== 1'b0)
      fail($sformatf("write of %h to 0x%h got ERROR", data, addr));
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    op_clear();
    op_add(1'b0, addr, 32'h0);
    op_run();
    data = op_rdata[0];
    if (op_resp[0] !== 1'b0)
      fail($sformatf("read of 0x%h got ERROR", addr));
  endtask

  task automatic ahb_expect(input logic [7:0] addr, input logic [31:0] expected,
                            input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [31:0] reg_reset [0:12] = '{32'h434D4401, 32'h0, 32'h021C0780, 32'h10, 32'h100, 32'h1000,
                                    32'h400, 32'h25, 32'h3003, 32'h4, 32'h0, 32'h0, 32'h0};
  logic [31:0] reg_mask  [0:12] = '{32'hFFFF_FFFF, 32'hFF, 32'h0FFC_0FFC, 32'hFFF, 32'hFF_FFFF, 32'hFFFF_FFFF,
                                    32'hFFFF_FFFF, 32'hFF, 32'hFF03, 32'hFFFF, 32'h1FF, 32'hFFFF, 32'hFFFF};
  logic [31:0] reg_shadow [0:12];

  task automatic shadow_reset();
    for (int r = 0; r < 13; r++)
      reg_shadow[r] = reg_reset[r];
  endtask

  // STATUS and IRQ_STATUS are left out because the block sets them.
  task automatic check_registers(input string what);
    for (int r = 0; r < 13; r++) begin
      if (r == 10 || r == 11)
        continue;
      ahb_expect(8'(r * 4), reg_shadow[r], what);
    end
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    ahb_write(addr, data);
    if (addr <= A_IRQ_ENABLE && addr != A_ID && addr != A_STATUS && addr != A_IRQ_STATUS)
      reg_shadow[addr / 4] = data & reg_mask[addr / 4];
  endtask

  // wait for STATUS[8] to clear
  task automatic wait_config(input string what, input int limit = 2000);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ahb_read(A_STATUS, value);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS[8] still set after %0d reads", what, polls));
        return;
      end
    end while (value[8] !== 1'b0);
  endtask

  // ==========================================================================
  // Test case data
  // ==========================================================================

  logic [63:0]  pix_mem [PIX_MAX];
  logic [47:0]  vec_mem [VEC_MAX];
  logic [179:0] fit_mem [FIT_MAX];
  logic [83:0]  cad_mem [CAD_MAX];
  logic [39:0]  cfg_mem [CFG_MAX];
  logic [31:0]  meta_mem [4];

  int pix_count;
  int vec_count;
  int fit_count;
  int cad_count;
  int cfg_count;

  int pix_groups;
  int vec_groups;
  int pix_group_end [GROUP_MAX];
  int vec_group_end [GROUP_MAX];
  int fit_group_end [GROUP_MAX];

  logic [7:0] case_chan_en;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int    seen;
    int    ends;
    dir = {"tests/cases/", name, "/"};
    foreach (meta_mem[i])
      meta_mem[i] = '1;
    if (!file_exists({dir, "meta.mem"})) begin
      fail($sformatf("case %s: %smeta.mem not found", name, dir));
      finish_run();
    end
    $readmemh({dir, "meta.mem"}, meta_mem);
    pix_count = meta_mem[0];
    vec_count = meta_mem[1];
    fit_count = meta_mem[2];
    cad_count = meta_mem[3];
    if (pix_count > PIX_MAX || vec_count > VEC_MAX || fit_count > FIT_MAX || cad_count > CAD_MAX
        || pix_count < 0 || vec_count < 0 || fit_count < 0 || cad_count < 0) begin
      fail($sformatf("case %s: counts %0d %0d %0d %0d outside the bench's arrays", name,
                     pix_count, vec_count, fit_count, cad_count));
      finish_run();
    end

    load_pix(dir);
    load_vec(dir);
    load_fit(dir);
    load_cad(dir);
    load_cfg(dir);
    load_writes(dir);
    load_vec_writes(dir);

    // field groups
    pix_groups = 0;
    seen       = 0;
    for (int i = 0; i < pix_count; i++) begin
      if (pix_mem[i][51]) begin
        if (seen[pix_mem[i][50:48]]) begin
          pix_group_end[pix_groups++] = i;
          seen = 0;
        end
        seen[pix_mem[i][50:48]] = 1'b1;
      end
    end
    if (pix_count > 0)
      pix_group_end[pix_groups++] = pix_count;

    vec_groups = 0;
    seen       = 0;
    ends       = 0;
    // an abandoned field does not start a new group
    for (int i = 0; i < vec_count; i++) begin
      if (vec_mem[i][35] && seen[vec_mem[i][34:32]]) begin
        fit_group_end[vec_groups]   = ends;
        vec_group_end[vec_groups++] = i;
        seen = 0;
      end
      if (vec_mem[i][44]) begin
        ends++;
        seen[vec_mem[i][34:32]] = 1'b1;
      end
    end
    if (vec_count > 0) begin
      fit_group_end[vec_groups]   = ends;
      vec_group_end[vec_groups++] = vec_count;
    end

    case_chan_en = 8'h00;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_mem[i][39:32] == A_CHAN_EN)
        case_chan_en = cfg_mem[i][7:0];

    note($sformatf("case %s: %0d pixel beats in %0d groups, %0d vectors in %0d groups, %0d fits, %0d cadence states, %0d writes",
                   name, pix_count, pix_groups, vec_count, vec_groups, fit_count, cad_count, cfg_count));
  endtask

  // Each file is checked to hold exactly the count of meta.mem: the entry
  // after the last is preset to a value that no line can hold.
  task automatic load_pix(input string dir);
    if (pix_count == 0)
      return;
    pix_mem[pix_count - 1] = '1;
    if (pix_count < PIX_MAX)
      pix_mem[pix_count] = '1;
    $readmemh({dir, "pix.mem"}, pix_mem);
    if (pix_mem[pix_count - 1][63:61] !== 3'b000 || (pix_count < PIX_MAX && pix_mem[pix_count] !== '1))
      fail("pix.mem does not hold the count of meta.mem");
  endtask

  task automatic load_vec(input string dir);
    if (vec_count == 0)
      return;
    vec_mem[vec_count - 1] = '1;
    if (vec_count < VEC_MAX)
      vec_mem[vec_count] = '1;
    $readmemh({dir, "vec.mem"}, vec_mem);
    if (vec_mem[vec_count - 1][47:45] !== 3'b000 || (vec_count < VEC_MAX && vec_mem[vec_count] !== '1))
      fail("vec.mem does not hold the count of meta.mem");
  endtask

  task automatic load_fit(input string dir);
    if (fit_count == 0)
      return;
    fit_mem[fit_count - 1] = '1;
    if (fit_count < FIT_MAX)
      fit_mem[fit_count] = '1;
    $readmemh({dir, "fit.mem"}, fit_mem);
    if (fit_mem[fit_count - 1][179] !== 1'b0 || (fit_count < FIT_MAX && fit_mem[fit_count] !== '1))
      fail("fit.mem does not hold the count of meta.mem");
  endtask

  task automatic load_cad(input string dir);
    if (cad_count == 0)
      return;
    cad_mem[cad_count - 1] = '1;
    if (cad_count < CAD_MAX)
      cad_mem[cad_count] = '1;
    $readmemh({dir, "cad.mem"}, cad_mem);
    if (cad_mem[cad_count - 1][83] !== 1'b0 || (cad_count < CAD_MAX && cad_mem[cad_count] !== '1))
      fail("cad.mem does not hold the count of meta.mem");
  endtask

  task automatic load_cfg(input string dir);
    foreach (cfg_mem[i])
      cfg_mem[i] = '1;
    if (!file_exists({dir, "config.mem"})) begin
      fail({dir, "config.mem not found"});
      cfg_count = 0;
      return;
    end
    $readmemh({dir, "config.mem"}, cfg_mem);
    cfg_count = 0;
    while (cfg_count < CFG_MAX && cfg_mem[cfg_count] !== '1)
      cfg_count++;
  endtask

  // Register writes inside the streams, each {pixel index, address, data}
  logic [71:0] wr_mem [CFG_MAX];
  int          wr_count;
  logic [71:0] vwr_mem [CFG_MAX];
  int          vwr_count;

  task automatic load_writes(input string dir);
    foreach (wr_mem[i])
      wr_mem[i] = '1;
    wr_count = 0;
    if (!file_exists({dir, "writes.mem"}))
      return;
    $readmemh({dir, "writes.mem"}, wr_mem);
    while (wr_count < CFG_MAX && wr_mem[wr_count] !== '1)
      wr_count++;
  endtask

  // the same before vector beats
  task automatic load_vec_writes(input string dir);
    foreach (vwr_mem[i])
      vwr_mem[i] = '1;
    vwr_count = 0;
    if (!file_exists({dir, "vec_writes.mem"}))
      return;
    $readmemh({dir, "vec_writes.mem"}, vwr_mem);
    while (vwr_count < CFG_MAX && vwr_mem[vwr_count] !== '1)
      vwr_count++;
  endtask

  // ==========================================================================
  // Expected packets
  // ==========================================================================
  // Modes per channel:
  //   EXACT    next fit.mem entry of the channel, overwritten bit 0
  //   SKIP     a later fit.mem entry, overwritten bit set exactly when one was skipped
  //   SENT     field number and count of a field that the bench sent while enabled
  //   NONE     no packet expected

  typedef enum int {EXACT, SKIP, SENT, NONE} mode_t;

  mode_t mode [8];
  int    fit_list [8][$];
  int    cad_list [8][$];
  int    fit_pointer [8];
  int    cad_pointer [8];
  bit    skipped [8];
  int    packets [8];
  int    packets_total = 0;
  int    packets_since_reset = 0;
  int    cad_loose [8];
  int    fresh_base [8];
  int    exact_limit [8];
  logic  last_lock [8];
  logic [79:0] last_cadence [8];
  int    valid_from [8];
  int    lock_from [8];
  int    lock_done [8];
  logic  lock_flag [8];

  typedef struct packed {
    logic [7:0] number;
    logic [9:0] count;
    logic       overrun;
    logic       enabled;
  } field_t;

  field_t sent_fields [8][$];
  bit     sent_skip   [8];

  task automatic expect_case();
    for (int c = 0; c < 8; c++) begin
      fit_list[c].delete();
      cad_list[c].delete();
      fit_pointer[c] = 0;
      cad_pointer[c] = -1;
      skipped[c]     = 1'b0;
      packets[c]     = 0;
      mode[c]        = EXACT;
      cad_loose[c]   = 0;
      exact_limit[c] = 1 << 30;
      last_lock[c]   = 1'b0;
      valid_from[c]  = -1;
      lock_from[c]   = -1;
      lock_done[c]   = 0;
      lock_flag[c]   = 1'b0;
      sent_fields[c].delete();
      sent_skip[c]   = 1'b0;
    end
    for (int i = 0; i < fit_count; i++) begin
      if (fit_mem[i][179:176] > 7)
        fail($sformatf("fit.mem entry %0d names channel %0d", i, fit_mem[i][179:176]));
      else
        fit_list[fit_mem[i][178:176]].push_back(i);
      if (fit_mem[i][175] !== 1'b0)
        fail($sformatf("fit.mem entry %0d has the overwritten bit set", i));
    end
    for (int i = 0; i < cad_count; i++) begin
      if (cad_mem[i][83:80] > 7)
        fail($sformatf("cad.mem entry %0d names channel %0d", i, cad_mem[i][83:80]));
      else
        cad_list[cad_mem[i][82:80]].push_back(i);
    end
  endtask

  // packets of the bench's own vector fields
  task automatic expect_own();
    for (int c = 0; c < 8; c++) begin
      fit_pointer[c] = 0;
      cad_pointer[c] = -1;
      cad_loose[c]   = 1;
      skipped[c]     = 1'b0;
      sent_fields[c].delete();
    end
  endtask

  // restart the expectation after rst_n
  task automatic expect_restart();
    for (int c = 0; c < 8; c++) begin
      fit_pointer[c] = 0;
      cad_pointer[c] = -1;
      skipped[c]     = 1'b0;
      packets[c]     = 0;
      last_lock[c]   = 1'b0;
      sent_fields[c].delete();
    end
  endtask

  function automatic bit motion_equal(input int index, input logic [127:0] beat0, input logic [127:0] beat1);
    return beat0 === fit_mem[index][127:0] && beat1[46:0] === fit_mem[index][174:128];
  endfunction

  function automatic bit empty_cadence(input logic [79:0] cadence);
    return cadence[79:16] === 64'h7777777777777777 && cadence[15:8] === 8'h07;
  endfunction

  // cadence fields kept from one pass and repeated by the next
  typedef enum int {CAD_CASE, CAD_KEEP, CAD_REPEAT} cad_source_t;

  cad_source_t cad_source = CAD_CASE;
  logic [79:0] cad_kept [8][$];
  int          cad_repeated [8];

  task automatic check_cadence(input int c, input logic [79:0] cadence, input string where);
    int found;
    if (cad_source == CAD_KEEP) begin
      cad_kept[c].push_back(cadence);
      return;
    end
    if (cad_source == CAD_REPEAT) begin
      if (cad_repeated[c] >= cad_kept[c].size())
        fail($sformatf("%s: cadence %h, but the first pass gave only %0d packets", where, cadence, cad_kept[c].size()));
      else if (cadence !== cad_kept[c][cad_repeated[c]])
        fail($sformatf("%s: cadence %h, the first pass gave %h", where, cadence, cad_kept[c][cad_repeated[c]]));
      cad_repeated[c]++;
      return;
    end
    if (cad_loose[c] == 2 && pix_starts[c] - fresh_base[c] >= 9)
      return;
    if (cad_loose[c] != 0 && empty_cadence(cadence))
      return;
    if (cad_pointer[c] < 0 && cadence === CAD_EMPTY)
      return;
    found = -1;
    for (int j = (cad_pointer[c] < 0 ? 0 : cad_pointer[c]); j < cad_list[c].size(); j++) begin
      if (cad_mem[cad_list[c][j]][79:0] === cadence) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: cadence %h matches no cadence state of channel %0d from entry %0d on (next expected %h)",
                     where, cadence, c, cad_pointer[c] < 0 ? 0 : cad_pointer[c],
                     cad_list[c].size() > (cad_pointer[c] < 0 ? 0 : cad_pointer[c])
                       ? cad_mem[cad_list[c][cad_pointer[c] < 0 ? 0 : cad_pointer[c]]][79:0] : 80'h0));
      return;
    end
    cad_pointer[c] = found;
  endtask

  task automatic check_packet(input int c, input logic [127:0] beat0, input logic [127:0] beat1);
    string       where;
    int          found;
    logic [15:0] region_locks;
    where = $sformatf("packet %0d of channel %0d", packets[c], c);
    packets[c]++;
    packets_total++;
    last_lock[c]    = beat1[62];
    last_cadence[c] = beat1[127:48];

    // cadence valid and locks no sooner than the window and LOCK_CTRL allow
    for (int r = 0; r < 16; r++)
      region_locks[r] = beat1[67 + 4 * r];
    if (valid_from[c] >= 0 && beat1[63] && int'(beat1[55:48]) < valid_from[c])
      fail($sformatf("%s: cadence valid at field %0d, before the window of the channel refilled at field %0d",
                     where, beat1[55:48], valid_from[c]));
    if (lock_from[c] >= 0 && (beat1[62] || region_locks != 16'h0) && int'(beat1[55:48]) < lock_from[c])
      fail($sformatf("%s: global lock %b, region locks %h at field %0d, before LOCK_CTRL.enter scorings allow a lock at field %0d",
                     where, beat1[62], region_locks, beat1[55:48], lock_from[c]));

    // hand over to the field check, dropping the fields already matched
    if ((mode[c] == EXACT || mode[c] == SKIP) && fit_pointer[c] >= exact_limit[c]) begin
      int matched;
      matched = 0;
      while (sent_fields[c].size() > 0 && matched < exact_limit[c]) begin
        if (sent_fields[c][0].enabled)
          matched++;
        void'(sent_fields[c].pop_front());
      end
      mode[c] = SENT;
    end

    case (mode[c])
      NONE: begin
        fail($sformatf("%s: no packet expected (beat0 %h beat1 %h)", where, beat0, beat1));
      end

      EXACT, SKIP: begin
        found = -1;
        for (int j = fit_pointer[c]; j < fit_list[c].size(); j++) begin
          if (motion_equal(fit_list[c][j], beat0, beat1)) begin
            found = j;
            break;
          end
          if (mode[c] == EXACT)
            break;
        end
        if (found < 0) begin
          if (fit_pointer[c] < fit_list[c].size())
            fail($sformatf("%s: motion mismatch\n    got      beat0 %h beat1[47:0] %h\n    expected beat0 %h beat1[47:0] %h (fit.mem entry %0d)",
                           where, beat0, beat1[47:0], fit_mem[fit_list[c][fit_pointer[c]]][127:0],
                           fit_mem[fit_list[c][fit_pointer[c]]][175:128], fit_list[c][fit_pointer[c]]));
          else
            fail($sformatf("%s: more packets than fit.mem holds (beat0 %h beat1 %h)", where, beat0, beat1));
          return;
        end
        if (beat1[47] !== (found > fit_pointer[c]))
          fail($sformatf("%s: overwritten bit %b, but %0d earlier packets were lost", where, beat1[47], found - fit_pointer[c]));
        if (found > fit_pointer[c])
          skipped[c] = 1'b1;
        fit_pointer[c] = found + 1;
        check_cadence(c, beat1[127:48], where);
      end

      SENT: begin
        field_t field;
        int     lost;
        lost = 0;
        forever begin
          if (sent_fields[c].size() == 0) begin
            fail($sformatf("%s: no field of the channel is waiting for a result (beat0 %h beat1 %h)", where, beat0, beat1));
            return;
          end
          field = sent_fields[c].pop_front();
          if (!field.enabled)
            continue;
          if (beat0[127:120] === field.number && beat1[43:34] === field.count && beat1[46] === field.overrun)
            break;
          if (!sent_skip[c]) begin
            fail($sformatf("%s: field %0d, count %0d, overrun %b; expected field %0d, count %0d, overrun %b",
                           where, beat0[127:120], beat1[43:34], beat1[46], field.number, field.count, field.overrun));
            return;
          end
          lost++;
        end
        if (beat1[33:24] > beat1[43:34])
          fail($sformatf("%s: accepted count %0d above vector count %0d", where, beat1[33:24], beat1[43:34]));
        if (beat1[47] !== (lost > 0))
          fail($sformatf("%s: overwritten bit %b, but %0d earlier packets were lost", where, beat1[47], lost));
        if (lost > 0)
          skipped[c] = 1'b1;
        check_cadence(c, beat1[127:48], where);
      end
    endcase
  endtask

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  bit           packet_open = 1'b0;
  bit           verbose = 1'b0;
  logic [127:0] packet_beat0;
  logic [2:0]   packet_channel;
  bit           result_ready_on = 1'b1;
  int           result_ready_pct = 100;
  bit           presented = 1'b0;
  realtime      last_present_time;

  always @(posedge clk) begin
    res_tready <= result_ready_on && ($urandom_range(99) < result_ready_pct);
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      packet_open         = 1'b0;
      presented           = 1'b0;
      packets_since_reset = 0;
    end else begin
      if (res_tvalid === 1'b1 && res_tuser === 1'b1 && !packet_open && !presented) begin
        presented         = 1'b1;
        last_present_time = $realtime;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        if (!packet_open) begin
          if (res_tuser !== 1'b1 || res_tlast !== 1'b0)
            fail($sformatf("result beat 0 with tuser %b tlast %b", res_tuser, res_tlast));
          packet_open    = 1'b1;
          packet_beat0   = res_tdata;
          packet_channel = res_tid;
          presented      = 1'b0;
        end else begin
          packet_open = 1'b0;
          if (res_tuser !== 1'b0 || res_tlast !== 1'b1 || res_tid !== packet_channel)
            fail($sformatf("result beat 1 with tuser %b tlast %b tid %0d after beat 0 of channel %0d",
                           res_tuser, res_tlast, res_tid, packet_channel));
          else begin
            if (verbose)
              note($sformatf("packet channel %0d beat0 %h beat1 %h", packet_channel, packet_beat0, res_tdata));
            check_packet(packet_channel, packet_beat0, res_tdata);
          end
          packets_since_reset++;
          record_packet_time();
        end
      end
    end
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================
  // Beats leave in file order, with random field numbers on the beats that
  // do not start a field, because the block must not read them there, and
  // tail_on clears every start flag. With gating on, vector group k waits
  // for the whole of pixel group k, and pixel group k + 2 waits for vector
  // group k, so that the vectors of a field overlap the pixels of the next one.

  int  pix_next     = 0;
  int  pix_taken    = 0;
  int  pix_limit    = 0;
  int  pix_gap      = 0;
  int  pix_group    = 0;
  int  pix_done     = 0;
  int  vec_next     = 0;
  int  vec_taken    = 0;
  int  vec_limit    = 0;
  int  vec_gap      = 0;
  int  vec_group    = 0;
  int  vec_done     = 0;
  bit  drive_hold   = 1'b0;
  bit  junk_on      = 1'b0;
  bit  tail_on      = 1'b0;
  int  junk_pix     = 0;
  int  junk_vec     = 0;
  bit  vec_own      = 1'b0;
  int  own_count    = 0;
  logic [47:0] own_mem [OWN_MAX];
  logic [47:0] vec_beat;

  longint pix_first_cycle = -1;
  longint pix_last_cycle  = -1;
  int     pix_stream_beats = 0;
  realtime vec_group_time [GROUP_MAX];
  int     pix_starts [8];

  bit   chan_on [8];
  bit   vf_open [8];
  logic [7:0] vf_number [8];
  int   vf_count [8];
  bit   vf_overrun [8];
  bit   vf_enabled [8];

  function automatic bit pix_gate();
    return pix_group <= vec_done + 1 || vec_done >= vec_groups;
  endfunction

  function automatic bit vec_gate();
    if (vec_own)
      return 1'b1;
    return vec_group < pix_done || vec_group >= pix_groups;
  endfunction

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready === 1'b1) begin
      if (junk_on) begin
        junk_pix++;
      end else begin
        pix_taken++;
        if (pix_first_cycle < 0)
          pix_first_cycle = cycle;
        pix_last_cycle = cycle;
        pix_stream_beats++;
        if (pix_tuser[0])
          pix_starts[pix_tid]++;
        while (pix_done < pix_groups && pix_taken >= pix_group_end[pix_done])
          pix_done++;
      end
    end

    if (drive_hold) begin
      pix_tvalid <= 1'b0;
    end else if (junk_on) begin
      pix_tvalid <= 1'b1;
      pix_tdata  <= {$urandom, $urandom};
      pix_tid    <= 3'($urandom);
      pix_tuser  <= {8'($urandom), 1'b0};
      pix_tlast  <= 1'($urandom);
    end else if (!(pix_tvalid && pix_tready !== 1'b1)) begin
      while (pix_group < pix_groups && pix_next >= pix_group_end[pix_group])
        pix_group++;
      if (pix_next < pix_limit && pix_gate() && $urandom_range(99) >= pix_gap) begin
        pix_tvalid <= 1'b1;
        pix_tdata  <= pix_mem[pix_next][47:0];
        pix_tid    <= pix_mem[pix_next][50:48];
        pix_tuser  <= (pix_mem[pix_next][51] && !tail_on) ? pix_mem[pix_next][59:51] : {8'($urandom), 1'b0};
        pix_tlast  <= pix_mem[pix_next][60];
        pix_next++;
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (vec_tvalid && vec_tready === 1'b1) begin
      if (junk_on) begin
        junk_vec++;
      end else begin
        vec_taken++;
        track_vector(vec_beat);
        if (!vec_own) begin
          while (vec_done < vec_groups && vec_taken >= vec_group_end[vec_done]) begin
            vec_group_time[vec_done] = $realtime;
            vec_done++;
          end
        end
      end
    end

    if (drive_hold) begin
      vec_tvalid <= 1'b0;
    end else if (junk_on) begin
      vec_tvalid <= 1'b1;
      vec_tdata  <= $urandom;
      vec_tid    <= 3'($urandom);
      vec_tuser  <= {8'($urandom), 1'b0};
      vec_tlast  <= 1'($urandom);
    end else if (!(vec_tvalid && vec_tready !== 1'b1)) begin
      while (vec_group < vec_groups && vec_next >= vec_group_end[vec_group])
        vec_group++;
      if (vec_next < vec_limit && vec_gate() && $urandom_range(99) >= vec_gap) begin
        vec_beat = vec_own ? own_mem[vec_next] : vec_mem[vec_next];
        vec_tvalid <= 1'b1;
        vec_tdata  <= vec_beat[31:0];
        vec_tid    <= vec_beat[34:32];
        vec_tuser  <= vec_beat[35] ? vec_beat[43:35] : {8'($urandom), 1'b0};
        vec_tlast  <= vec_beat[44];
        vec_next++;
      end else begin
        vec_tvalid <= 1'b0;
      end
    end
  end

  // vec_tready may only fall for a hold-off, which needs a fit in flight
  int  fields_ended = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1 || rst_active) begin
      fields_ended = 0;
    end else if (rst_rise_cycle >= 0 && cycle >= rst_rise_cycle + 9
                 && vec_tready !== 1'b1 && fields_ended <= packets_since_reset) begin
      fail("vec_tready low with no fit in flight");
    end
  end

  // fields as the block must see them
  task automatic track_vector(input logic [47:0] beat);
    int c;
    c = beat[34:32];
    if (beat[35]) begin
      vf_open[c]    = 1'b1;
      vf_number[c]  = beat[43:36];
      vf_count[c]   = 0;
      vf_overrun[c] = 1'b0;
      vf_enabled[c] = chan_on[c];
    end
    if (!vf_open[c])
      return;
    if (vf_count[c] < 1020)
      vf_count[c]++;
    else
      vf_overrun[c] = 1'b1;
    if (beat[44]) begin
      field_t field;
      fields_ended++;
      field.number  = vf_number[c];
      field.count   = 10'(vf_count[c]);
      field.overrun = vf_overrun[c];
      field.enabled = vf_enabled[c];
      sent_fields[c].push_back(field);
      vf_open[c] = 1'b0;
    end
  endtask

  task automatic streams_restart();
    pix_next  = 0;
    pix_taken = 0;
    pix_group = 0;
    pix_done  = 0;
    vec_next  = 0;
    vec_taken = 0;
    vec_group = 0;
    vec_done  = 0;
    for (int c = 0; c < 8; c++) begin
      vf_open[c]    = 1'b0;
      pix_starts[c] = 0;
    end
  endtask

  task automatic streams_start(input int pgap, input int vgap);
    @(negedge clk);
    streams_restart();
    pix_gap   = pgap;
    vec_gap   = vgap;
    pix_limit = pix_count;
    vec_limit = vec_count;
  endtask

  task automatic wait_streams(input string what, input longint limit);
    longint start;
    start = cycle;
    while (pix_taken < pix_count || vec_taken < (vec_own ? own_count : vec_count)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: streams stuck at pixel %0d of %0d, vector %0d of %0d (vec_tready %b)",
                       what, pix_taken, pix_count, vec_taken, vec_own ? own_count : vec_count, vec_tready));
        return;
      end
    end
  endtask

  function automatic bit packets_complete();
    for (int c = 0; c < 8; c++)
      if ((mode[c] == EXACT || mode[c] == SKIP) && fit_pointer[c] < fit_list[c].size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_packets(input string what, input longint limit);
    longint start;
    start = cycle;
    while (!packets_complete()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int c = 0; c < 8; c++)
          if ((mode[c] == EXACT || mode[c] == SKIP) && fit_pointer[c] < fit_list[c].size())
            fail($sformatf("%s: channel %0d delivered %0d of %0d packets (next expected fit.mem entry %0d)",
                           what, c, fit_pointer[c], fit_list[c].size(), fit_list[c][fit_pointer[c]]));
        return;
      end
    end
  endtask

  // configuration from the case, then wait until clk holds it
  task automatic apply_case_config();
    for (int i = 0; i < cfg_count; i++)
      write_register(cfg_mem[i][39:32], cfg_mem[i][31:0]);
    wait_config("case configuration");
    for (int c = 0; c < 8; c++)
      chan_on[c] = reg_shadow[1][c];
  endtask

  // quiet spell after the last packet
  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ==========================================================================
  // Fit time of the workload
  // ==========================================================================

  bit      fit_timing_on = 1'b0;
  int      fit_timing_group = 0;
  real     fit_ns_max = 0.0;

  task automatic record_packet_time();
    if (!fit_timing_on)
      return;
    while (fit_timing_group < vec_groups && packets_total >= fit_group_end[fit_timing_group]) begin
      real delay;
      delay = last_present_time - vec_group_time[fit_timing_group];
      if (delay > fit_ns_max)
        fit_ns_max = delay;
      fit_timing_group++;
    end
  endtask

  // ==========================================================================
  // Watchdog and end of run
  // ==========================================================================

  longint watchdog_cycles = 400000;

  initial begin
    @(posedge clk);
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    finish_run();
  end

  task automatic watchdog_arm(input longint cycles);
    watchdog_cycles = cycle + cycles;
  endtask

  task automatic finish_run();
    int total;
    total = errors + protocol_errors;
    if (total == 0) begin
      $display("%t run %s done after %0d clk cycles", $realtime, test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%t run %s: %0d errors (%0d from protocol checks)", $realtime, test_name, total, protocol_errors);
      $display("BENCH FAIL");
    end
    $finish;
    #1;
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  string test_name;

  task automatic bring_up();
    shadow_reset();
    for (int c = 0; c < 8; c++)
      chan_on[c] = 1'b0;
    wait (rst_n === 1'b1 && hresetn === 1'b1);
    repeat (12) @(negedge clk);
  endtask

  // a case sent once, every packet compared
  task automatic run_case_once(input string what, input int pgap, input int vgap, input int ready_pct);
    result_ready_pct = ready_pct;
    streams_start(pgap, vgap);
    wait_streams(what, 64 * (pix_count + vec_count) + 100000);
    wait_packets(what, 60000);
    settle(2000);
    check_cadence_progress(what);
  endtask

  // The packets of the last field are formed a whole pixel field after the
  // field before it completed, so their cadence can be at most one state old.
  task automatic check_cadence_progress(input string what);
    for (int c = 0; c < 8; c++)
      if (mode[c] == EXACT && cad_list[c].size() >= 2 && fit_list[c].size() > 0
          && cad_pointer[c] < cad_list[c].size() - 2)
        fail($sformatf("%s: channel %0d reported cadence state %0d of %0d at most", what, c,
                       cad_pointer[c] + 1, cad_list[c].size()));
  endtask

  task automatic check_irq_overwritten(input string what);
    logic [31:0] value;
    logic [7:0]  expected;
    expected = 0;
    for (int c = 0; c < 8; c++)
      expected[c] = skipped[c];
    repeat (40) @(negedge hclk);
    ahb_read(A_IRQ_STATUS, value);
    if (value[15:8] !== expected)
      fail($sformatf("%s: IRQ_STATUS.overwritten %h, but packets were lost on channels %h", what, value[15:8], expected));
  endtask

  // Changes of the global lock flag over cad.mem entries first to last - 1
  // of channel c, starting from flag, which returns the last one
  function automatic bit lock_changes(input int c, input int first, input int last, inout logic flag);
    bit changed;
    changed = 1'b0;
    for (int j = first; j < last; j++) begin
      if (cad_mem[cad_list[c][j]][14] !== flag)
        changed = 1'b1;
      flag = cad_mem[cad_list[c][j]][14];
    end
    return changed;
  endfunction

  // Global lock flags and lock-change events against the packets. Entries
  // before lock_done were checked against an IRQ_STATUS that was cleared.
  task automatic check_lock_status(input string what);
    logic [31:0] value;
    logic [7:0]  locks;
    logic [7:0]  changes;
    changes = 0;
    for (int c = 0; c < 8; c++) begin
      logic previous;
      previous   = lock_flag[c];
      locks[c]   = last_lock[c];
      changes[c] = lock_changes(c, lock_done[c], cad_list[c].size(), previous);
      if (cad_list[c].size() > 0 && cad_mem[cad_list[c][cad_list[c].size() - 1]][14] !== last_lock[c])
        note($sformatf("%s: channel %0d last packet shows lock %b, the newest cadence state %b",
                       what, c, last_lock[c], cad_mem[cad_list[c][cad_list[c].size() - 1]][14]));
      if (cad_list[c].size() > 0)
        locks[c] = cad_mem[cad_list[c][cad_list[c].size() - 1]][14];
    end
    repeat (40) @(negedge hclk);
    ahb_read(A_STATUS, value);
    if (value[7:0] !== locks)
      fail($sformatf("%s: STATUS lock flags %h, the newest cadence states give %h", what, value[7:0], locks));
    ahb_read(A_IRQ_STATUS, value);
    if (value[7:0] !== changes)
      fail($sformatf("%s: IRQ_STATUS.lock %h, the cadence states change lock on channels %h", what, value[7:0], changes));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  initial begin
    string case_override;
    int    seed;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case_override = "";
    void'($value$plusargs("case=%s", case_override));
    verbose = $test$plusargs("verbose");
    note($sformatf("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed));

    bring_up();

    case (test_name)
      "smoke":       run_smoke(case_override == "" ? "smoke" : case_override);
      "workload":    run_workload(case_override == "" ? "workload" : case_override);
      "idle":        run_idle(case_override == "" ? "workload" : case_override);
      "stall":       run_stall(case_override == "" ? "cadence" : case_override);
      "rst_clk":     run_rst_clk(case_override == "" ? "cadence" : case_override);
      "rst_h":       run_rst_h(case_override == "" ? "cadence" : case_override);
      "rst_cdc":     run_rst_cdc();
      "enable":      run_enable_all(case_override);
      "cadence":     run_cadence(case_override);
      "fit":         run_fit(case_override);
      "fit_holdoff": run_fit_midfield(case_override == "" ? "fit" : case_override, 1'b0);
      "ahb":         run_ahb();
      "lock_zero":   run_lock_zero(case_override == "" ? "cadence" : case_override);
      "region_final":  run_paced(case_override == "" ? "region_final" : case_override);
      "first_segment": run_first_segment(case_override);
      "final_spacing": run_back_to_back(case_override == "" ? "final_spacing" : case_override);
      "score_rate":    run_score_rate_all(case_override);
      "fit_order":     run_fit_order(case_override);
      default:       fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

  // --------------------------------------------------------------------------
  // Own vector fields
  // --------------------------------------------------------------------------

  int own_number = 0;

  task automatic own_clear();
    own_count = 0;
  endtask

  task automatic own_field(input int c, input int count);
    own_number = (own_number + 1) % 256;
    for (int i = 0; i < count; i++) begin
      own_mem[own_count] = {3'b000, i == count - 1, 8'(own_number), i == 0, 3'(c),
                            8'($urandom_range(1, 255)), 12'($urandom_range(0, 63)), 12'($urandom_range(0, 63))};
      own_count++;
    end
  endtask

  task automatic own_send(input string what);
    longint start;
    @(negedge clk);
    vec_own   = 1'b1;
    vec_next  = 0;
    vec_taken = 0;
    vec_gap   = 0;
    vec_limit = own_count;
    start     = cycle;
    while (vec_taken < own_count) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: vector %0d of %0d not taken (vec_tready %b)", what, vec_taken, own_count, vec_tready));
        break;
      end
    end
    vec_limit = 0;
  endtask

  // every enabled field sent has given its packet
  task automatic check_fields_done(input string what);
    for (int c = 0; c < 8; c++)
      foreach (sent_fields[c][i])
        if (sent_fields[c][i].enabled && mode[c] == SENT)
          fail($sformatf("%s: no packet for field %0d of channel %0d", what, sent_fields[c][i].number, c));
  endtask

  function automatic int find_vector(input int group, input int c, input bit last);
    int from;
    int result;
    from   = group == 0 ? 0 : vec_group_end[group - 1];
    result = -1;
    for (int i = from; i < vec_group_end[group]; i++)
      if (vec_mem[i][34:32] == c && (last ? vec_mem[i][44] : vec_mem[i][35])) begin
        result = i;
        if (!last)
          break;
      end
    return result;
  endfunction

  task automatic wait_vectors(input int index, input string what);
    longint start;
    start = cycle;
    while (vec_taken < index) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%s: vector stream stuck at %0d", what, vec_taken));
        return;
      end
    end
  endtask

  task automatic wait_pixels(input int index, input string what);
    longint start;
    start = cycle;
    while (pix_taken < index) begin
      @(negedge clk);
      if (cycle - start > 400000) begin
        fail($sformatf("%s: pixel stream stuck at %0d", what, pix_taken));
        return;
      end
    end
  endtask

  // ==========================================================================
  // smoke, cadence, fit
  // ==========================================================================

  task automatic run_smoke(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    run_case_once(name, 8, 8, 85);
    check_irq_overwritten(name);
    check_lock_status(name);
    ahb_expect(A_STATUS, 32'h0, "STATUS[8] after the case", 32'h100);
  endtask

  // both resets, so that every register holds its reset value again
  task automatic reset_both();
    @(negedge clk);
    rst_hold = 8;
    @(negedge hclk);
    hrst_hold = 2;
    repeat (100) @(negedge clk);
    shadow_reset();
    for (int c = 0; c < 8; c++)
      chan_on[c] = 1'b0;
  endtask

  // Each case after the first starts from both resets.
  task automatic run_fit(input string name);
    string names [$];
    if (name != "") begin
      run_smoke(name);
      return;
    end
    names = '{"fit", "fit_one_pass", "fit_two_pass", "fit_spread", "fit_saturate"};
    foreach (names[i]) begin
      if (i > 0)
        reset_both();
      case (names[i])
        "fit":          run_fit_midfield(names[i], 1'b1);
        "fit_one_pass": run_reset_in_pass(names[i], 1);
        "fit_spread":   run_reset_in_pass(names[i], 4);
        default:        run_smoke(names[i]);
      endcase
    end
    fit_time_check();
    vec_own = 1'b0;
    reset_both();
    run_fit_order("");
  endtask

  // One pass, another scale and a high floor while the fields of two groups
  // end. With after_fits clear the writes follow the group's first vectors at
  // once, while those may still wait in hold-off behind the fits before them.
  task automatic run_fit_midfield(input string name, input bit after_fits);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    result_ready_pct = 85;
    streams_start(8, 8);
    for (int group = 1; group <= 2 && group < vec_groups; group++)
      midfield_fit_writes(group, 32'h0000_2400, 32'h0000_0100, after_fits);
    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    check_cadence_progress(name);
    check_irq_overwritten(name);
    ahb_expect(A_STATUS, 32'h0, "STATUS[8] after the case", 32'h100);
  endtask

  // The vector stream waits after the last field start of the group while
  // FIT_CTRL and FIT_FLOOR change, and again at the group's end while they
  // return. Every field of the group latched the settings at its first
  // vector, so no packet may show the change.
  task automatic midfield_fit_writes(input int group, input logic [31:0] fit_ctrl, input logic [31:0] fit_floor,
                                     input bit after_fits);
    string       what;
    int          from;
    int          last;
    int          presented;
    longint      start;
    logic [31:0] saved_ctrl;
    logic [31:0] saved_floor;
    what = $sformatf("mid-field FIT writes in vector group %0d", group);
    from = group == 0 ? 0 : vec_group_end[group - 1];
    last = -1;
    for (int i = from; i < vec_group_end[group]; i++)
      if (vec_mem[i][35])
        last = i;
    if (last < 0 || last + 1 >= vec_group_end[group]) begin
      fail({what, ": no vector after the last field start of the group"});
      return;
    end

    @(negedge clk);
    vec_limit = last + 1;
    wait_vectors(last + 1, what);

    // packets of the groups before
    start = cycle;
    while (after_fits && group > 0) begin
      presented = 0;
      for (int c = 0; c < 8; c++)
        presented += fit_pointer[c];
      if (presented >= fit_group_end[group - 1])
        break;
      if (cycle - start > 200000) begin
        fail($sformatf("%s: %0d of %0d packets of the groups before", what, presented, fit_group_end[group - 1]));
        break;
      end
      @(negedge clk);
    end
    saved_ctrl  = reg_shadow[8];
    saved_floor = reg_shadow[9];
    write_register(A_FIT_CTRL, fit_ctrl);
    write_register(A_FIT_FLOOR, fit_floor);
    wait_config(what);

    @(negedge clk);
    vec_limit = vec_group_end[group];
    wait_vectors(vec_group_end[group], what);
    write_register(A_FIT_CTRL, saved_ctrl);
    write_register(A_FIT_FLOOR, saved_floor);
    wait_config(what);
    @(negedge clk);
    vec_limit = vec_count;
  endtask

  // rst_n of the minimum length lands in the passes of the first fits, at
  // offsets from the last vector of the first group, and after each the
  // case must give every packet exactly. With one pass the first fit after
  // the reset is solved from its first pass, so a row sum that kept a part
  // of the row cut by the reset shows in its packet.
  task automatic run_reset_in_pass(input string name, input int resets);
    int offsets [4] = '{140, 370, 590, 1460};
    load_case(name);
    watchdog_arm(40 * longint'(pix_count + vec_count) + 400000);
    expect_case();
    apply_case_config();
    for (int k = 0; k < resets && k < 4; k++) begin
      string what;
      int    offset;
      offset = offsets[k] + $urandom_range(0, 15);
      what   = $sformatf("reset in a pass, offset %0d", offset);
      expect_restart();
      result_ready_pct = 90;
      streams_start(5, 5);
      wait_vectors(vec_group_end[0], what);
      repeat (offset) @(negedge clk);
      if (fields_ended <= packets_since_reset)
        fail($sformatf("%s: no fit in flight at the reset (%0d fields ended, %0d packets)",
                       what, fields_ended, packets_since_reset));
      note($sformatf("%s: rst_n asserted with %0d fields ended and %0d packets", what, fields_ended, packets_since_reset));
      rst_hold = 8;
      repeat (4) @(negedge clk);
      drive_hold = 1'b1;
      for (int c = 0; c < 8; c++)
        mode[c] = NONE;
      repeat (100) @(negedge clk);
      wait_config({what, ": configuration request"});
      expect_restart();
      for (int c = 0; c < 8; c++)
        mode[c] = EXACT;
      @(negedge clk);
      drive_hold = 1'b0;
      run_case_once({name, " after ", what}, 5, 5, 90);
    end
    check_irq_overwritten(name);
    ahb_expect(A_STATUS, 32'h0, "STATUS[8] after the case", 32'h100);
  endtask

  // cadence, cadence_all with threshold and raster writes in mid-field, then
  // global_sums on a large raster with lines of one sample
  task automatic run_cadence(input string name);
    if (name != "") begin
      run_smoke(name);
      return;
    end
    run_smoke("cadence");
    reset_both();
    run_midfield("cadence_all");
    reset_both();
    run_lock_zero("cadence");
    reset_both();
    run_smoke("global_sums");
    reset_both();
    run_paced("region_final");
    reset_both();
    run_first_segment("");
    reset_both();
    run_back_to_back("final_spacing");
    reset_both();
    run_score_rate_all("");
  endtask

  task automatic run_midfield(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    result_ready_pct = 85;
    streams_start(8, 8);

    // four passes with a low scale and no floor while two vector groups end
    for (int group = 3; group <= 5 && group < vec_groups; group += 2)
      midfield_fit_writes(group, 32'h0000_0103, 32'h0000_0000, 1'b1);

    // two fields that the last scorings of the case still hold
    for (int group = 8; group <= 10 && group < pix_groups; group += 2)
      midfield_writes(group);

    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    check_cadence_progress(name);
    check_irq_overwritten(name);
    check_lock_status(name);
    ahb_expect(A_STATUS, 32'h0, "STATUS[8] after the case", 32'h100);
  endtask

  // The pixel stream waits after the last field start of the group while
  // RASTER, TH_SP and TH_COMB change, and again before the next field start
  // while they return, so no channel may see the change.
  task automatic midfield_writes(input int group);
    string       what;
    int          from;
    int          last;
    int          next;
    logic [31:0] saved [2:4];
    what = $sformatf("mid-field writes in pixel group %0d", group);
    from = group == 0 ? 0 : pix_group_end[group - 1];
    last = -1;
    next = pix_count;
    for (int i = from; i < pix_count; i++) begin
      if (pix_mem[i][51] && i < pix_group_end[group]) begin
        last = i;
      end else if (pix_mem[i][51]) begin
        next = i;
        break;
      end
    end
    if (last < 0) begin
      fail({what, ": no field start in the group"});
      return;
    end

    @(negedge clk);
    pix_limit = last + 1;
    wait_pixels(last + 1, what);
    for (int r = 2; r <= 4; r++)
      saved[r] = reg_shadow[r];
    write_register(A_RASTER, 32'h0020_0020);
    write_register(A_TH_SP, 32'h0000_0FFF);
    write_register(A_TH_COMB, 32'h00FF_FFFF);
    wait_config(what);

    @(negedge clk);
    pix_limit = next;
    wait_pixels(next, what);
    for (int r = 2; r <= 4; r++)
      write_register(8'(r * 4), saved[r]);
    wait_config(what);
    @(negedge clk);
    pix_limit = pix_count;
  endtask

  // A lone full field must be presented within the bound of the fit time at
  // two lanes, the smallest count that the specification allows.
  task automatic fit_time_check();
    longint start;
    longint bound;
    int     c;
    c = $urandom_range(0, 7);
    expect_own();
    write_register(A_CHAN_EN, 32'h1 << c);
    write_register(A_FIT_CTRL, 32'h0000_3003);
    wait_config("fit time");
    for (int k = 0; k < 8; k++) begin
      chan_on[k]   = k == c;
      mode[k]      = k == c ? SENT : NONE;
      sent_skip[k] = 1'b0;
      sent_fields[k].delete();
    end
    result_ready_on  = 1'b1;
    result_ready_pct = 100;
    own_clear();
    own_field(c, 1020);
    own_send("fit time");
    start = cycle;
    bound = 8 + 4 * (510 + 8 + 160);
    while (!(res_tvalid === 1'b1 && res_tuser === 1'b1) && cycle - start < 3 * bound)
      @(negedge clk);
    note($sformatf("fit time: lone 1020-vector field of channel %0d presented after %0d cycles", c, cycle - start));
    if (cycle - start > bound)
      fail($sformatf("fit time: %0d cycles, above the bound of %0d", cycle - start, bound));
    repeat (100) @(negedge clk);
    check_fields_done("fit time");
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic run_workload(input string name);
    real samples;
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    fit_timing_on = 1'b1;
    run_case_once(name, 0, 0, 100);

    if (pix_last_cycle <= pix_first_cycle) begin
      fail("workload: no pixel stream measured");
    end else begin
      samples = 1000.0 * pix_stream_beats / real'(pix_last_cycle - pix_first_cycle + 1);
      $display("FIGURE samples_per_kcycle %0d", $rtoi($floor(samples)));
    end
    if (fit_group_end[vec_groups - 1] != fit_count || fit_timing_group != vec_groups) begin
      fail($sformatf("workload: fit time not measured (%0d field ends for %0d fits, %0d of %0d groups timed)",
                     fit_group_end[vec_groups - 1], fit_count, fit_timing_group, vec_groups));
    end else begin
      $display("FIGURE fit_ns %0d", $rtoi($ceil(fit_ns_max)));
      if (fit_ns_max > 20000.0)
        fail($sformatf("workload: last fit of a field presented %0.1f ns after its last vector", fit_ns_max));
    end
    $display("FIGURE cycles %0d", cycle);
    check_irq_overwritten(name);
  endtask

  // ==========================================================================
  // idle
  // ==========================================================================

  task automatic run_idle(input string name);
    logic [135:0] outputs;
    logic [31:0]  data;
    load_case(name);
    expect_case();
    apply_case_config();
    repeat (200) @(negedge clk);
    outputs = {res_tvalid, res_tdata, res_tid, res_tuser, res_tlast, pix_tready, vec_tready};
    data    = hrdata;
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
    repeat (8000) begin
      @(negedge clk);
      if ({res_tvalid, res_tdata, res_tid, res_tuser, res_tlast, pix_tready, vec_tready} !== outputs
          || hrdata !== data || irq !== 1'b0 || hreadyout !== 1'b1 || hresp !== 1'b0) begin
        fail("idle: output activity with no traffic");
        break;
      end
    end
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    if (res_tvalid !== 1'b0 || pix_tready !== 1'b1 || vec_tready !== 1'b1)
      fail("idle: res_tvalid high or a ready low");
    ahb_expect(A_IRQ_STATUS, 32'h0, "idle");
  endtask

  // ==========================================================================
  // stall
  // ==========================================================================

  task automatic run_stall(input string name);
    int     target;
    logic [31:0] value;
    bit     any;
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    for (int c = 0; c < 8; c++)
      mode[c] = SKIP;
    apply_case_config();
    write_register(A_IRQ_ENABLE, 32'hFF00);
    result_ready_pct = 50;
    streams_start(25, 25);

    // hold res_tready low over two vector groups and the fits after them
    wait (vec_done >= 1 || vec_groups <= 1);
    @(negedge clk);
    result_ready_on = 1'b0;
    target = vec_done + 2 < vec_groups ? vec_done + 2 : vec_groups;
    note($sformatf("stall: res_tready low from vector group %0d to %0d", vec_done, target));
    while (vec_done < target)
      @(negedge clk);
    repeat (25000) @(negedge clk);
    if (res_tvalid !== 1'b1)
      fail("stall: no result presented during the stall");
    if (irq !== 1'b1)
      fail("stall: irq low after results were overwritten");
    result_ready_on = 1'b1;

    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    any = 1'b0;
    for (int c = 0; c < 8; c++)
      any |= skipped[c];
    if (!any)
      fail("stall: no packet was lost, so the overwrite was not exercised");
    check_irq_overwritten(name);

    // W1C
    ahb_write(A_IRQ_STATUS, 32'h0000_0000);
    ahb_read(A_IRQ_STATUS, value);
    if (value[15:8] === 8'h00 && any)
      fail("stall: a write of 0 cleared IRQ_STATUS");
    ahb_write(A_IRQ_STATUS, 32'h0000_FF00);
    ahb_expect(A_IRQ_STATUS, 32'h0, "stall: after W1C", 32'hFF00);
    repeat (3) @(negedge hclk);
    if (irq !== 1'b0)
      fail("stall: irq high after IRQ_STATUS was cleared");
  endtask

  // ==========================================================================
  // rst_clk
  // ==========================================================================

  task automatic run_rst_clk(input string name);
    int          target;
    bit          seen_set;
    load_case(name);
    watchdog_arm(16 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    result_ready_pct = 80;
    streams_start(10, 10);

    target = fit_count / 3 > 0 ? fit_count / 3 : 1;
    while (packets_total < target && !(pix_taken >= pix_count && vec_taken >= vec_count))
      @(negedge clk);
    repeat ($urandom_range(0, 60)) @(negedge clk);
    note($sformatf("rst_clk: rst_n asserted after %0d packets, pixel %0d, vector %0d", packets_total, pix_taken, vec_taken));

    // beats stay offered through the assertion
    rst_hold = 8;
    repeat (4) @(negedge clk);
    drive_hold = 1'b1;
    for (int c = 0; c < 8; c++)
      mode[c] = NONE;

    // junk beats from the first cycle after release
    repeat (4) @(negedge clk);
    drive_hold = 1'b0;
    junk_on    = 1'b1;
    junk_pix   = 0;
    junk_vec   = 0;

    // back-to-back STATUS reads catch the request of the clk domain
    op_clear();
    for (int i = 0; i < 48; i++)
      op_add(1'b0, A_STATUS, 32'h0);
    op_run();
    seen_set = 1'b0;
    for (int i = 0; i < 48; i++)
      seen_set |= op_rdata[i][8];
    if (!seen_set)
      fail("rst_clk: STATUS[8] never read 1 after rst_n");
    junk_on    = 1'b0;
    drive_hold = 1'b1;
    if (junk_pix == 0 || junk_vec == 0)
      fail($sformatf("rst_clk: %0d pixel and %0d vector beats taken after the reset", junk_pix, junk_vec));
    wait_config("rst_clk: configuration request");
    check_registers("rst_clk: registers after rst_n");
    ahb_expect(A_IRQ_STATUS, 32'h0, "rst_clk", 32'hFF00);

    // field tails without a start flag, which every channel must discard
    @(negedge clk);
    streams_restart();
    tail_on    = 1'b1;
    pix_gap    = 0;
    pix_limit  = pix_group_end[0];
    vec_limit  = 0;
    drive_hold = 1'b0;
    wait_pixels(pix_group_end[0], "rst_clk: field tails");
    @(negedge clk);
    drive_hold = 1'b1;
    tail_on    = 1'b0;

    // fresh run
    note("rst_clk: case sent again");
    expect_restart();
    for (int c = 0; c < 8; c++)
      mode[c] = EXACT;
    @(negedge clk);
    drive_hold = 1'b0;
    run_case_once(name, 10, 10, 80);
    check_irq_overwritten(name);
  endtask

  // ==========================================================================
  // rst_h
  // ==========================================================================

  task automatic run_rst_h(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    result_ready_pct = 80;
    streams_start(10, 10);
    wait (pix_taken >= pix_count / 3);

    // write and read in the first cycle after release
    @(negedge hclk);
    op_clear();
    op_add(1'b1, A_IRQ_ENABLE, 32'h0000_A5C3);
    op_add(1'b0, A_IRQ_ENABLE, 32'h0);
    op_add(1'b0, A_CHAN_EN, 32'h0);
    op_add(1'b0, A_RASTER, 32'h0);
    hrst_hold = 2;
    ahb_done  = 1'b0;
    ahb_go    = 1'b1;
    do
      @(negedge hclk);
    while (!ahb_done);
    if (op_resp[0] !== 1'b0 || op_resp[1] !== 1'b0)
      fail("rst_h: transfer after hresetn got ERROR");
    if (op_rdata[1] !== 32'h0000_A5C3)
      fail($sformatf("rst_h: IRQ_ENABLE written in the first cycle after hresetn reads %h", op_rdata[1]));
    if (op_rdata[2] !== reg_reset[1] || op_rdata[3] !== reg_reset[2])
      fail($sformatf("rst_h: CHAN_EN %h and RASTER %h after hresetn", op_rdata[2], op_rdata[3]));
    shadow_reset();
    reg_shadow[12] = 32'h0000_A5C3;
    check_registers("rst_h: registers after hresetn");

    // read in the first cycle after release
    wait (vec_taken >= vec_count / 2);
    @(negedge hclk);
    op_clear();
    op_add(1'b0, A_ID, 32'h0);
    op_add(1'b0, A_IRQ_ENABLE, 32'h0);
    hrst_hold = 2;
    ahb_done  = 1'b0;
    ahb_go    = 1'b1;
    do
      @(negedge hclk);
    while (!ahb_done);
    if (op_rdata[0] !== reg_reset[0] || op_resp[0] !== 1'b0)
      fail($sformatf("rst_h: ID read in the first cycle after hresetn gives %h, response %b", op_rdata[0], op_resp[0]));
    if (op_rdata[1] !== 32'h0)
      fail($sformatf("rst_h: IRQ_ENABLE %h after the second hresetn", op_rdata[1]));
    shadow_reset();

    // the clk domain keeps its copy
    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    check_registers("rst_h: registers at the end");
  endtask

  // ==========================================================================
  // enable
  // ==========================================================================

  task automatic run_enable(input string name);
    int          ch;
    int          index;
    logic [31:0] enables;
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    ch = -1;
    for (int c = 0; c < 8; c++)
      if (case_chan_en[c] && (ch != 5))
        ch = c;
    if (ch < 0 || vec_groups < 6 || pix_groups < 6) begin
      fail($sformatf("enable: case %s needs an enabled channel and six fields (%0d, %0d)", name, vec_groups, pix_groups));
      return;
    end
    enables = reg_shadow[1];
    note($sformatf("enable: channel %0d", ch));

    // exact until the field that is open when the channel is disabled
    exact_limit[ch] = 0;
    for (int i = 0; i < vec_group_end[1]; i++)
      if (vec_mem[i][34:32] == ch && vec_mem[i][44])
        exact_limit[ch]++;
    result_ready_pct = 90;
    streams_start(5, 5);

    // disable in the middle of the channel's vectors of group 1
    index = (find_vector(1, ch, 0) + find_vector(1, ch, 1)) / 2;
    @(negedge clk);
    vec_limit = index;
    wait_vectors(index, "enable");
    write_register(A_CHAN_EN, enables & ~(32'h1 << ch));
    wait_config("enable: disable in a vector field");
    chan_on[ch]   = 1'b0;
    cad_loose[ch] = 1;
    vec_limit     = vec_count;

    // enable in the middle of the pixels of group 2
    index = (pix_group_end[1] + pix_group_end[2]) / 2;
    @(negedge clk);
    pix_limit = index;
    wait_pixels(index, "enable");
    write_register(A_CHAN_EN, enables);
    wait_config("enable: enable in a pixel field");
    chan_on[ch]    = 1'b1;
    cad_loose[ch]  = 2;
    fresh_base[ch] = pix_starts[ch];
    pix_limit   = pix_count;

    // disable while the fit of group 3 is queued
    index = find_vector(3, ch, 1) + 1;
    @(negedge clk);
    vec_limit = index;
    wait_vectors(index, "enable");
    write_register(A_CHAN_EN, enables & ~(32'h1 << ch));
    wait_config("enable: disable with a fit queued");
    chan_on[ch] = 1'b0;
    vec_limit   = vec_count;

    // enable between fields
    index = vec_group_end[4];
    @(negedge clk);
    vec_limit = index;
    wait_vectors(index, "enable");
    write_register(A_CHAN_EN, enables);
    wait_config("enable: enable between fields");
    chan_on[ch]    = 1'b1;
    fresh_base[ch] = pix_starts[ch];
    vec_limit   = vec_count;

    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(20000);
    if (mode[ch] != SENT)
      fail($sformatf("enable: channel %0d never passed its last expected packet", ch));
    check_fields_done("enable");
  endtask

  task automatic run_enable_all(input string name);
    if (name == "window_restart" || name == "window_restart8") begin
      run_window_restart(name);
      return;
    end
    if (name != "") begin
      run_enable(name);
      return;
    end
    run_enable("cadence");
    reset_both();
    run_relock("cadence_all");
    reset_both();
    run_window_restart("window_restart");
    reset_both();
    run_window_restart("window_restart8");
  endtask

  // --------------------------------------------------------------------------
  // Lock events between pauses of the pixel stream
  // --------------------------------------------------------------------------
  // The pixel stream is walked from the last pause, with the CHAN_EN writes
  // of writes.mem. A field gives its cad.mem entry when the next start of
  // its channel is sent or the stream ends, so a pause must fall inside
  // fields that are not yet complete. A start afresh clears the lock flag
  // after the entries of the fields before it.

  int         walk_beat;
  int         walk_write;
  logic [7:0] walk_enables;
  bit         walk_open [8];
  bit         walk_enabled [8];
  logic [7:0] walk_number [8];

  task automatic walk_restart();
    walk_beat    = 0;
    walk_write   = 0;
    walk_enables = case_chan_en;
    for (int k = 0; k < 8; k++) begin
      walk_open[k]    = 1'b0;
      walk_enabled[k] = 1'b0;
    end
  endtask

  // the entry of the open field of channel k, if it completed
  function automatic bit walk_close(input int k);
    bit changed;
    changed = 1'b0;
    if (walk_open[k] && lock_done[k] < cad_list[k].size()
        && cad_mem[cad_list[k][lock_done[k]]][7:0] == walk_number[k]) begin
      changed = lock_changes(k, lock_done[k], lock_done[k] + 1, lock_flag[k]);
      lock_done[k]++;
    end
    walk_open[k] = 1'b0;
    return changed;
  endfunction

  // The stream must be held at beat pause. Once every field before it has
  // been scored and its events sent, IRQ_STATUS.lock must hold exactly the
  // channels whose lock flag changed since the last check, and is cleared.
  task automatic check_lock_events(input string what, input int pause);
    logic [31:0] value;
    logic [7:0]  changes;
    changes = 8'h00;
    for (int i = walk_beat; i < pause; i++) begin
      int k;
      while (walk_write < wr_count && int'(wr_mem[walk_write][71:40]) <= i) begin
        if (wr_mem[walk_write][39:32] == A_CHAN_EN)
          walk_enables = wr_mem[walk_write][7:0];
        walk_write++;
      end
      if (!pix_mem[i][51])
        continue;
      k = int'(pix_mem[i][50:48]);
      if (walk_close(k))
        changes[k] = 1'b1;
      if (walk_enables[k] && !walk_enabled[k]) begin
        if (lock_flag[k] === 1'b1)
          changes[k] = 1'b1;
        lock_flag[k] = 1'b0;
      end
      walk_enabled[k] = walk_enables[k];
      walk_open[k]    = walk_enables[k];
      walk_number[k]  = pix_mem[i][59:52];
    end
    if (pause >= pix_count)
      for (int k = 0; k < 8; k++)
        if (walk_close(k))
          changes[k] = 1'b1;
    walk_beat = pause;

    while (cycle - pix_last_cycle < SCORE_BOUND)
      @(negedge clk);
    repeat (40) @(negedge hclk);
    ahb_read(A_IRQ_STATUS, value);
    for (int k = 0; k < 8; k++)
      if (value[k] !== changes[k])
        fail($sformatf("%s: IRQ_STATUS.lock of channel %0d reads %b, the cadence states and starts afresh give %b",
                       what, k, value[k], changes[k]));
    ahb_write(A_IRQ_STATUS, 32'h0000_00FF);
  endtask

  // The case gives one channel tries of ten complete fields and one disabled
  // field start, alone or among other enabled channels. CHAN_EN falls before
  // the tenth field ends and rises after the disabled start, so the next
  // field starts afresh while the tenth is scored, or still queued behind
  // the scorings of the other channels, and rewrites the slots that the
  // scoring still reads. The fresh start follows the disabled one by
  // RESTART_DELAY cycles, one more in each try, so that in some try a final
  // lands on the address that the scoring waits to read. IRQ_STATUS.lock is
  // checked and cleared before each disable and after the stream, because a
  // tenth scoring that read a rewritten slot can leave the final state and
  // the events of the whole case as they should be.
  task automatic run_window_restart(input string name);
    int         c;
    int         tries;
    longint     taken;
    logic [7:0] toggled;
    load_case(name);
    watchdog_arm(8 * longint'(pix_count) + 200000);
    expect_case();
    apply_case_config();
    walk_restart();

    // the restarting channel is the one whose enable the writes toggle
    toggled = 8'h00;
    for (int i = 0; i < wr_count; i++)
      if (wr_mem[i][39:32] == A_CHAN_EN)
        toggled |= wr_mem[i][7:0] ^ case_chan_en;
    c = -1;
    for (int k = 0; k < 8; k++)
      if (toggled == 8'(1 << k) && case_chan_en[k])
        c = k;
    if (c < 0 || vec_count != 0 || wr_count == 0) begin
      fail($sformatf("window restart: case %s needs no vectors and writes that toggle one enabled channel (toggled %h)",
                     name, toggled));
      return;
    end
    result_ready_pct = 100;
    streams_start(0, 0);

    // each write before its pixel beat, once clk holds it
    tries = 0;
    for (int i = 0; i < wr_count; i++) begin
      string       what;
      int          index;
      logic [7:0]  addr;
      logic [31:0] data;
      index = int'(wr_mem[i][71:40]);
      addr  = wr_mem[i][39:32];
      data  = wr_mem[i][31:0];
      what  = $sformatf("window restart: write %0d of 0x%h to 0x%h before pixel %0d", i, data, addr, index);
      @(negedge clk);
      pix_limit = index;
      wait_pixels(index, what);

      // lock events of the try before this one
      if (addr == A_CHAN_EN && !data[c]) begin
        if (tries == 0)
          check_lock_events({name, ": fields before the first try"}, index);
        else
          check_lock_events($sformatf("%s: try %0d", name, tries - 1), index);
      end

      taken = cycle;
      write_register(addr, data);
      wait_config(what);
      for (int k = 0; k < 8; k++)
        chan_on[k] = reg_shadow[1][k];
      if (addr == A_CHAN_EN && data[c]) begin
        if (cycle - taken > RESTART_DELAY + tries)
          note($sformatf("%s: enable took %0d cycles, past the fresh start of the try", what, cycle - taken));
        while (cycle - taken < RESTART_DELAY + tries)
          @(negedge clk);
        tries++;
      end
    end
    @(negedge clk);
    pix_limit = pix_count;
    wait_streams(name, 64 * pix_count + 100000);
    settle(2000);
    check_lock_events($sformatf("%s: try %0d and the fields after it", name, tries - 1), pix_count);

    // a packet of each enabled channel carries its last window's scoring
    own_clear();
    for (int k = 0; k < 8; k++) begin
      if (!case_chan_en[k])
        continue;
      mode[k]        = SENT;
      cad_loose[k]   = 0;
      cad_pointer[k] = cad_list[k].size() - 1;
      sent_skip[k]   = 1'b0;
      sent_fields[k].delete();
      own_field(k, 60);
    end
    own_send({name, ": vector fields after the case"});
    vec_own = 1'b0;
    repeat (20000) begin
      int waiting;
      waiting = 0;
      for (int k = 0; k < 8; k++)
        if (case_chan_en[k] && packets[k] == 0)
          waiting++;
      if (waiting == 0)
        break;
      @(negedge clk);
    end
    settle(2000);
    check_fields_done(name);
    for (int k = 0; k < 8; k++)
      if (case_chan_en[k] && packets[k] != 1)
        fail($sformatf("window restart: %0d packets of channel %0d, expected one", packets[k], k));
    check_lock_status(name);
  endtask

  // first field numbers at which a channel may report a valid cadence and a
  // lock, global or of a region, counted from its first field in the case
  task automatic set_lock_limits();
    int fields [8];
    int enter;
    int c;
    enter = reg_shadow[7][3:0] == 4'd0 ? 1 : int'(reg_shadow[7][3:0]);
    for (int k = 0; k < 8; k++) begin
      fields[k]     = 0;
      valid_from[k] = 256;
      lock_from[k]  = 256;
    end
    for (int i = 0; i < pix_count; i++) begin
      if (pix_mem[i][51]) begin
        c = pix_mem[i][50:48];
        fields[c]++;
        if (fields[c] == 10)
          valid_from[c] = pix_mem[i][59:52];
        if (fields[c] == 9 + enter)
          lock_from[c] = pix_mem[i][59:52];
      end
    end
  endtask

  // The case is sent twice. Its last pixel fields start while every channel
  // is disabled, and the vectors of those fields find the channels enabled
  // again, so their packets carry the cadence of the field before. Before
  // the second pass every channel, locked by then, sees one disabled vector
  // field, so both paths start afresh and must repeat every expected result.
  task automatic run_relock(input string name);
    int last;
    int starts;
    load_case(name);
    watchdog_arm(20 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    if (pix_groups < 11 || vec_groups != pix_groups) begin
      fail($sformatf("relock: case %s needs eleven fields of each stream (%0d, %0d)", name, pix_groups, vec_groups));
      return;
    end
    set_lock_limits();
    result_ready_pct = 90;
    streams_start(5, 5);

    // last pixel field starts with the channels disabled
    last = pix_groups - 1;
    @(negedge clk);
    pix_limit = pix_group_end[last - 1];
    wait_pixels(pix_group_end[last - 1], "relock");
    wait_vectors(vec_group_end[last - 1], "relock");
    write_register(A_CHAN_EN, 32'h0);
    wait_config("relock: disable before the last field");
    for (int c = 0; c < 8; c++)
      chan_on[c] = 1'b0;
    starts = -1;
    for (int i = pix_group_end[last - 1]; i < pix_count; i++)
      if (pix_mem[i][51])
        starts = i;
    @(negedge clk);
    pix_limit = starts + 1;
    wait_pixels(starts + 1, "relock");
    write_register(A_CHAN_EN, 32'(case_chan_en));
    wait_config("relock: enable after the last field starts");
    for (int c = 0; c < 8; c++)
      chan_on[c] = case_chan_en[c];
    @(negedge clk);
    pix_limit = pix_count;
    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    check_cadence_progress(name);
    check_lock_status(name);

    // one disabled vector field per channel
    ahb_write(A_IRQ_STATUS, 32'h0000_FFFF);
    write_register(A_CHAN_EN, 32'h0);
    wait_config("relock: disable between the passes");
    for (int c = 0; c < 8; c++)
      chan_on[c] = 1'b0;
    own_clear();
    for (int c = 0; c < 8; c++)
      own_field(c, 1 + 7 * c);
    own_send("relock: disabled vector fields");
    vec_own = 1'b0;
    settle(2000);
    apply_case_config();

    // second pass
    note("relock: case sent again");
    expect_restart();
    run_case_once(name, 5, 5, 90);
    check_lock_status(name);
  endtask

  // ==========================================================================
  // lock_zero
  // ==========================================================================

  // The case runs with both LOCK_CTRL counts at 1, then after both resets
  // with both at 0, which must act as 1. The streams have no gaps and
  // res_tready stays high, so both passes present the same beats in the same
  // clk cycles and every packet must repeat its cadence fields.
  task automatic run_lock_zero(input string name);
    logic [31:0] status [2];
    logic [31:0] irq_status [2];
    int          changed;
    int          locks;
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 300000);
    for (int pass = 0; pass < 2; pass++) begin
      string what;
      what = $sformatf("%s with LOCK_CTRL %s", name, pass == 0 ? "0x11" : "0x00");
      if (pass > 0)
        reset_both();
      expect_case();
      apply_case_config();
      write_register(A_LOCK_CTRL, pass == 0 ? 32'h11 : 32'h00);
      wait_config(what);
      set_lock_limits();
      for (int c = 0; c < 8; c++)
        cad_repeated[c] = 0;
      cad_source       = pass == 0 ? CAD_KEEP : CAD_REPEAT;
      result_ready_pct = 100;
      streams_start(0, 0);
      wait_streams(what, 64 * (pix_count + vec_count) + 100000);
      wait_packets(what, 60000);
      settle(2000);
      repeat (40) @(negedge hclk);
      ahb_read(A_STATUS, status[pass]);
      ahb_read(A_IRQ_STATUS, irq_status[pass]);
    end
    cad_source = CAD_CASE;

    // same packets, flags and events in both passes
    for (int c = 0; c < 8; c++)
      if (cad_repeated[c] != cad_kept[c].size())
        fail($sformatf("lock_zero: channel %0d gave %0d packets with LOCK_CTRL 0x00, %0d with 0x11",
                       c, cad_repeated[c], cad_kept[c].size()));
    if (status[1][7:0] !== status[0][7:0])
      fail($sformatf("lock_zero: STATUS lock flags %h with LOCK_CTRL 0x00, %h with 0x11", status[1][7:0], status[0][7:0]));
    if (irq_status[1][7:0] !== irq_status[0][7:0])
      fail($sformatf("lock_zero: IRQ_STATUS.lock %h with LOCK_CTRL 0x00, %h with 0x11",
                     irq_status[1][7:0], irq_status[0][7:0]));

    // The counts of 1 must lock, and must give states that the case's own
    // counts do not, or the comparison could not tell the counts apart.
    changed = 0;
    locks   = 0;
    for (int c = 0; c < 8; c++) begin
      foreach (cad_kept[c][i]) begin
        bit known;
        known = 1'b0;
        foreach (cad_list[c][j])
          if (cad_mem[cad_list[c][j]][79:0] === cad_kept[c][i])
            known = 1'b1;
        changed += !known;
        locks   += cad_kept[c][i][14];
      end
    end
    note($sformatf("lock_zero: %0d packets with global lock, %0d cadence states not in the case", locks, changed));
    if (locks == 0 || changed == 0)
      fail("lock_zero: LOCK_CTRL 0x11 gave no lock or no cadence state apart from the case's counts");
  endtask

  // ==========================================================================
  // Region finals and first segments
  // ==========================================================================

  localparam int FILL_SIZE   = 64;
  localparam int FILL_ROUNDS = 1;

  // Left without an initial value, so that it tells whether the run started
  // every variable, the design's memories included, from random content.
  logic [63:0] power_up_word;

  // every beat offered in the cycle after the one before, every packet exact
  task automatic run_back_to_back(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    run_case_once(name, 0, 0, 100);
    check_irq_overwritten(name);
    check_lock_status(name);
  endtask

  // index in cad_list of the channel's newest state once pixel group `group`
  // has been sent, found by the field numbers; -1 before its first state
  function automatic int newest_state(input int c, input int group);
    int newest;
    newest = -1;
    for (int j = 0; j < cad_list[c].size(); j++)
      for (int i = 0; i < pix_group_end[group]; i++)
        if (pix_mem[i][51] && pix_mem[i][50:48] == c && pix_mem[i][59:52] == cad_mem[cad_list[c][j]][7:0])
          newest = j;
    return newest;
  endfunction

  // Each pixel group goes alone, and its vector group SCORE_BOUND cycles
  // after its last beat, so every packet must carry exactly the newest
  // cadence state of its channel. The case's field numbers must not repeat
  // within a channel.
  task automatic run_paced(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + longint'(pix_groups) * (SCORE_BOUND + 20000) + 200000);
    expect_case();
    apply_case_config();
    if (vec_groups != pix_groups) begin
      fail($sformatf("%s: %0d pixel groups and %0d vector groups, paced runs need one of each per step",
                     name, pix_groups, vec_groups));
      return;
    end
    result_ready_pct = 100;
    streams_start(0, 0);
    pix_limit = 0;
    vec_limit = 0;

    for (int group = 0; group < pix_groups; group++) begin
      string  what;
      longint start;
      int     delivered;
      what = $sformatf("%s: pixel group %0d", name, group);
      pix_limit = pix_group_end[group];
      wait_pixels(pix_group_end[group], what);
      repeat (SCORE_BOUND) @(negedge clk);
      vec_limit = vec_group_end[group];
      wait_vectors(vec_group_end[group], what);

      start = cycle;
      do begin
        @(negedge clk);
        delivered = 0;
        for (int c = 0; c < 8; c++)
          delivered += fit_pointer[c];
      end while (delivered < fit_group_end[group] && cycle - start < 20000);
      if (delivered < fit_group_end[group]) begin
        fail($sformatf("%s: %0d of %0d packets", what, delivered, fit_group_end[group]));
        return;
      end

      for (int i = (group == 0 ? 0 : vec_group_end[group - 1]); i < vec_group_end[group]; i++) begin
        int          c;
        int          newest;
        logic [79:0] expected;
        if (!vec_mem[i][44])
          continue;
        c        = vec_mem[i][34:32];
        newest   = newest_state(c, group);
        expected = newest < 0 ? CAD_EMPTY : cad_mem[cad_list[c][newest]][79:0];
        if (last_cadence[c] !== expected)
          fail($sformatf("%s: packet of channel %0d has cadence %h, newest state %h", what, c, last_cadence[c], expected));
      end
    end
    settle(2000);
    check_irq_overwritten(name);
    check_lock_status(name);
  endtask

  // Random fields of FILL_SIZE square on every channel leave sums of random
  // content in every region entry and window word, and rst_n then restarts
  // the block with those memories as they are.
  task automatic fill_and_reset(input string what);
    int index;
    write_register(A_RASTER, FILL_SIZE << 16 | FILL_SIZE);
    write_register(A_CHAN_EN, 32'hFF);
    wait_config(what);
    for (int c = 0; c < 8; c++)
      chan_on[c] = 1'b1;
    index = 0;
    for (int c = 0; c < 8; c++)
      for (int i = 0; i < FILL_SIZE * FILL_SIZE; i++)
        pix_mem[index++] = {3'b000, i % FILL_SIZE == FILL_SIZE - 1, 8'($urandom), i == 0, 3'(c), $urandom, 16'($urandom)};
    pix_count  = index;
    vec_count  = 0;
    pix_groups = 0;
    vec_groups = 0;
    streams_start(0, 0);
    wait_pixels(pix_count, what);
    settle(2000);

    rst_hold = 8;
    repeat (100) @(negedge clk);
    wait_config({what, ": configuration request"});
    ahb_write(A_IRQ_STATUS, 32'h0000_FFFF);
    expect_restart();
  endtask

  // The case runs from power-up, whose memory content is random only when
  // the simulator starts it so, and again after each fill.
  task automatic run_first_segment(input string name);
    if (name != "") begin
      run_paced(name);
      return;
    end
    if (power_up_word === 64'h0)
      note("first_segment: variables start at zero, so the first pass finds empty memories");
    else
      note("first_segment: variables start from random content");
    run_paced("first_segment");
    for (int round = 0; round < FILL_ROUNDS; round++) begin
      fill_and_reset($sformatf("first_segment: fill %0d", round));
      run_paced("first_segment");
    end
    reset_both();
    run_paced("first_segment_later");
  endtask

  // ==========================================================================
  // score_rate
  // ==========================================================================

  function automatic bit group_has_channel(input int group, input int c);
    for (int i = (group == 0 ? 0 : pix_group_end[group - 1]); i < pix_group_end[group]; i++)
      if (pix_mem[i][50:48] == c)
        return 1'b1;
    return 1'b0;
  endfunction

  // The case holds pixel fields alone, sent at full rate. After every
  // stride-th pixel group from first_group on, each channel with beats in the
  // group sends a one-vector field. bound cycles after the last pixel a last
  // one-vector field per channel must carry the channel's newest cadence state.
  task automatic run_score_rate(input string name, input int first_group, input int stride, input int bound);
    bit     active [8];
    int     group;
    longint start;
    longint delay;
    load_case(name);
    watchdog_arm(4 * longint'(pix_count) + 400000);
    expect_case();
    apply_case_config();
    if (vec_count != 0) begin
      fail($sformatf("%s: the case holds %0d vectors, the run sends its own", name, vec_count));
      return;
    end
    for (int c = 0; c < 8; c++) begin
      active[c]    = cad_list[c].size() > 0;
      mode[c]      = active[c] ? SENT : NONE;
      sent_skip[c] = 1'b0;
      sent_fields[c].delete();
    end
    result_ready_pct = 100;
    streams_start(0, 0);

    group = first_group;
    while (group < pix_groups) begin
      string what;
      int    next;
      what = $sformatf("%s: vector fields after pixel group %0d", name, group);
      wait_pixels(pix_group_end[group], what);
      own_clear();
      for (int c = 0; c < 8; c++)
        if (active[c] && group_has_channel(group, c))
          own_field(c, 1);
      own_send(what);

      // Fields shorter than a fit outrun the vector path. The next vector
      // fields then follow the newest complete group, and none follow the
      // last pixel, so that the last ones can leave at the bound.
      next = group + stride;
      if (pix_done - 1 > next) begin
        if (pix_done == pix_groups)
          break;
        next = pix_done - 1;
      end
      group = next;
    end
    wait_streams(name, 8 * longint'(pix_count) + 100000);

    while (cycle - pix_last_cycle < bound)
      @(negedge clk);
    delay = cycle - pix_last_cycle;
    if (delay > bound)
      fail($sformatf("%s: the last vector fields leave %0d cycles after the last pixel, past the bound of %0d",
                     name, delay, bound));
    own_clear();
    for (int c = 0; c < 8; c++)
      if (active[c])
        own_field(c, 1);
    own_send({name, ": vector fields after the last pixel"});
    vec_own = 1'b0;
    start = cycle;
    while (cycle - start < 20000) begin
      bit waiting;
      waiting = 1'b0;
      for (int c = 0; c < 8; c++)
        waiting |= sent_fields[c].size() > 0;
      if (!waiting)
        break;
      @(negedge clk);
    end
    settle(200);
    check_fields_done(name);

    for (int c = 0; c < 8; c++) begin
      logic [79:0] newest;
      if (!active[c])
        continue;
      newest = cad_mem[cad_list[c][cad_list[c].size() - 1]][79:0];
      if (packets[c] == 0)
        fail($sformatf("%s: no packet of channel %0d", name, c));
      else if (last_cadence[c] !== newest)
        fail($sformatf("%s: last packet of channel %0d has cadence %h, %0d cycles after the last pixel; newest state %h",
                       name, c, last_cadence[c], delay, newest));
    end
    check_lock_status(name);
  endtask

  task automatic run_score_rate_one(input string name);
    case (name)
      "score_rate_full":                   run_score_rate(name, 9, 2, SCORE_BOUND);
      "score_rate_min", "score_rate_min8": run_score_rate(name, 0, 1, SCORE_BOUND);
      default:                             run_score_rate(name, 9, 10, SCORE_BOUND);
    endcase
  endtask

  task automatic run_score_rate_all(input string name);
    string names [$];
    if (name != "") begin
      run_score_rate_one(name);
      return;
    end
    names = '{"score_rate_full", "score_rate_short", "score_rate_short8", "score_rate_min", "score_rate_min8"};
    foreach (names[i]) begin
      if (i > 0)
        reset_both();
      run_score_rate_one(names[i]);
    end
  endtask

  // ==========================================================================
  // fit_order
  // ==========================================================================

  // Field B follows the last vector of field A on the next cycle and waits in
  // hold-off; its packet shows which parameters its first pass used.
  task automatic run_fit_order(input string name);
    if (name != "") begin
      run_fit_writes(name);
      return;
    end
    run_fit_writes("fit_order");
    reset_both();
    run_fit_writes("fit_fresh");
  endtask

  // vec_writes.mem puts CHAN_EN writes between vector fields
  task automatic run_fit_writes(input string name);
    load_case(name);
    watchdog_arm(8 * longint'(pix_count + vec_count) + 200000);
    expect_case();
    apply_case_config();
    result_ready_pct = 100;
    streams_start(0, 0);
    for (int i = 0; i < vwr_count; i++) begin
      string       what;
      int          index;
      logic [7:0]  addr;
      logic [31:0] data;
      index = int'(vwr_mem[i][71:40]);
      addr  = vwr_mem[i][39:32];
      data  = vwr_mem[i][31:0];
      what  = $sformatf("%s: write %0d of 0x%h to 0x%h before vector %0d", name, i, data, addr, index);
      vec_limit = index;
      wait_vectors(index, what);
      write_register(addr, data);
      wait_config(what);
      for (int c = 0; c < 8; c++)
        chan_on[c] = reg_shadow[1][c];
      @(negedge clk);
    end
    vec_limit = vec_count;
    wait_streams(name, 64 * (pix_count + vec_count) + 100000);
    wait_packets(name, 60000);
    settle(2000);
    check_irq_overwritten(name);
  endtask

  // ==========================================================================
  // ahb
  // ==========================================================================

  task automatic run_ahb();
    logic [31:0] expected [OP_MAX];
    logic [31:0] model [0:12];
    int          count;

    // reset values
    wait_config("ahb: request after reset");
    for (int r = 0; r < 13; r++)
      ahb_expect(8'(r * 4), reg_reset[r], "ahb: reset value");
    for (int a = 8'h34; a <= 8'hFC; a += 4)
      ahb_expect(8'(a), 32'h0, "ahb: unused address");

    // writable bits
    for (int r = 1; r < 13; r++) begin
      if (r == 10 || r == 11)
        continue;
      write_register(8'(r * 4), 32'hFFFF_FFFF);
      ahb_expect(8'(r * 4), reg_mask[r], "ahb: all ones");
      write_register(8'(r * 4), 32'h0);
      ahb_expect(8'(r * 4), 32'h0, "ahb: all zeros");
    end
    ahb_write(A_ID, 32'h0);
    ahb_write(A_STATUS, 32'hFFFF_FFFF);
    for (int a = 8'h34; a <= 8'hFC; a += 4)
      ahb_write(8'(a), 32'hFFFF_FFFF);
    ahb_expect(A_ID, reg_reset[0], "ahb: ID after a write");
    for (int a = 8'h34; a <= 8'hFC; a += 4)
      ahb_expect(8'(a), 32'h0, "ahb: unused address after a write");
    wait_config("ahb: after the mask writes");
    ahb_expect(A_STATUS, 32'h0, "ahb: STATUS after a write");
    for (int r = 1; r < 13; r++)
      if (r != 10 && r != 11)
        ahb_expect(8'(r * 4), 32'h0, "ahb: unchanged after writes elsewhere");

    // back-to-back transfers, with SEQ, IDLE and BUSY
    for (int round = 0; round < 20; round++) begin
      for (int r = 0; r < 13; r++)
        model[r] = reg_shadow[r];
      op_clear();
      count = $urandom_range(4, 24);
      for (int i = 0; i < count; i++) begin
        int          r;
        bit          write;
        logic [1:0]  trans;
        logic [31:0] data;
        r     = $urandom_range(2, 12);
        r     = (r == 10 || r == 11) ? 9 : r;
        write = $urandom_range(0, 1);
        trans = $urandom_range(0, 9) == 0 ? 2'b00 : ($urandom_range(0, 9) == 0 ? 2'b01 :
                ($urandom_range(0, 1) ? 2'b11 : 2'b10));
        data  = $urandom;
        if (i > 0 && $urandom_range(0, 2) == 0) begin
          r     = op_addr[i - 1] / 4;
          write = !op_write[i - 1];
        end
        op_add(write, 8'(r * 4), data, 3'd2, trans);
        op_sel[i]   = $urandom_range(0, 11) != 0;
        expected[i] = model[r];
        if (write && trans[1] && op_sel[i])
          model[r] = data & reg_mask[r];
      end
      op_run();
      for (int i = 0; i < count; i++) begin
        if (op_resp[i] !== 1'b0)
          fail($sformatf("ahb: transfer %0d of round %0d (htrans %b) got ERROR", i, round, op_trans[i]));
        if (op_trans[i][1] && op_sel[i] && !op_write[i] && op_rdata[i] !== expected[i])
          fail($sformatf("ahb: round %0d read %0d of 0x%h gives %h, expected %h", round, i, op_addr[i], op_rdata[i], expected[i]));
      end
      for (int r = 0; r < 13; r++)
        reg_shadow[r] = model[r];
      check_registers("ahb: after back-to-back transfers");
    end
    wait_config("ahb: after back-to-back transfers");

    // error responses
    op_clear();
    op_add(1'b1, A_TH_SP, 32'h0000_0ABC, 3'd0);
    op_add(1'b1, A_TH_SP, 32'h0000_0ABC, 3'd1);
    op_add(1'b1, A_TH_SP, 32'h0000_0ABC, 3'd3);
    op_add(1'b1, A_TH_SP | 8'h1, 32'h0000_0ABC);
    op_add(1'b1, A_TH_SP | 8'h2, 32'h0000_0ABC);
    op_add(1'b0, A_TH_SP, 32'h0, 3'd0);
    op_add(1'b0, A_TH_SP | 8'h3, 32'h0);
    op_add(1'b0, A_TH_SP, 32'h0);
    op_run();
    for (int i = 0; i < 7; i++)
      if (op_resp[i] !== 1'b1)
        fail($sformatf("ahb: bad transfer %0d (size %0d, address 0x%h) got OKAY", i, op_size[i], op_addr[i]));
    if (op_resp[7] !== 1'b0 || op_rdata[7] !== reg_shadow[3])
      fail($sformatf("ahb: TH_SP after bad transfers reads %h, response %b", op_rdata[7], op_resp[7]));

    // no transfer is taken while hready is low
    op_clear();
    op_add(1'b0, A_FIT_FLOOR, 32'h0);
    op_add(1'b1, A_TH_SP, 32'h0000_0321);
    @(negedge hclk);
    ahb_done   = 1'b0;
    ahb_go     = 1'b1;
    repeat (2) @(negedge hclk);
    hready_low = 1'b1;
    repeat (3) @(negedge hclk);
    hready_low = 1'b0;
    while (!ahb_done)
      @(negedge hclk);
    reg_shadow[3] = 32'h321;
    if (op_rdata[0] !== reg_shadow[9] || op_resp[0] !== 1'b0 || op_resp[1] !== 1'b0)
      fail($sformatf("ahb: FIT_FLOOR read across hready low gives %h", op_rdata[0]));
    op_clear();
    op_add(1'b0, A_FIT_FLOOR, 32'h0);
    op_add(1'b1, A_TH_SP, 32'h0000_0777, 3'd1);
    @(negedge hclk);
    ahb_done   = 1'b0;
    ahb_go     = 1'b1;
    repeat (2) @(negedge hclk);
    hready_low = 1'b1;
    repeat (3) @(negedge hclk);
    hready_low = 1'b0;
    while (!ahb_done)
      @(negedge hclk);
    if (op_resp[0] !== 1'b0 || op_resp[1] !== 1'b1)
      fail($sformatf("ahb: responses %b %b to a read and a bad write across hready low", op_resp[0], op_resp[1]));
    ahb_expect(A_TH_SP, 32'h321, "ahb: write held by hready low");

    // STATUS[8] from a write until the copy is taken
    op_clear();
    op_add(1'b1, A_TH_COMB, 32'h0000_0123);
    op_add(1'b0, A_STATUS, 32'h0);
    op_add(1'b0, A_STATUS, 32'h0);
    op_run();
    reg_shadow[4] = 32'h123;
    if (op_rdata[2][8] !== 1'b1)
      fail($sformatf("ahb: STATUS reads %h one cycle after a configuration write", op_rdata[2]));
    wait_config("ahb: TH_COMB write");
    config_latency_check();
    config_ratio_check();

    // overwrite events on two channels
    expect_own();
    write_register(A_IRQ_ENABLE, 32'h0);
    write_register(A_CHAN_EN, 32'h44);
    write_register(A_FIT_CTRL, 32'h3000);
    wait_config("ahb: event setup");
    chan_on[2] = 1'b1;
    chan_on[6] = 1'b1;
    for (int c = 0; c < 8; c++) begin
      mode[c]      = (c == 2 || c == 6) ? SENT : NONE;
      sent_skip[c] = 1'b1;
    end
    @(negedge clk);
    result_ready_on = 1'b0;
    own_clear();
    for (int k = 0; k < 3; k++) begin
      own_field(2, 1);
      own_field(6, $urandom_range(1, 3));
    end
    own_send("ahb: events");
    repeat (3000) @(negedge clk);
    if (irq !== 1'b0)
      fail("ahb: irq high with IRQ_ENABLE clear");
    ahb_expect(A_IRQ_STATUS, 32'h0000_4400, "ahb: overwrite events");
    write_register(A_IRQ_ENABLE, 32'h0000_0400);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1)
      fail("ahb: irq low with an enabled event set");
    ahb_write(A_IRQ_STATUS, 32'h0000_0000);
    ahb_expect(A_IRQ_STATUS, 32'h0000_4400, "ahb: W1C write of 0");
    ahb_write(A_IRQ_STATUS, 32'hFFFF_00FF);
    ahb_expect(A_IRQ_STATUS, 32'h0000_4400, "ahb: W1C write to other bits");
    ahb_write(A_IRQ_STATUS, 32'h0000_0400);
    ahb_expect(A_IRQ_STATUS, 32'h0000_4000, "ahb: W1C of one bit");
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0)
      fail("ahb: irq high after its event was cleared");
    write_register(A_IRQ_ENABLE, 32'h0000_4000);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b1)
      fail("ahb: irq low after enabling a set event");
    ahb_write(A_IRQ_STATUS, 32'h0000_4000);
    repeat (2) @(negedge hclk);
    if (irq !== 1'b0)
      fail("ahb: irq high after W1C");
    ahb_expect(A_IRQ_STATUS, 32'h0, "ahb: all events cleared");

    // drain and check the lost-packet flags
    @(negedge clk);
    result_ready_on = 1'b1;
    repeat (500) @(negedge clk);
    check_fields_done("ahb");
    ahb_expect(A_IRQ_STATUS, 32'h0, "ahb: no event from the drain");
  endtask

  // Latency of a lone write's configuration transfer: hclk cycles from the
  // end of its data phase to the end of the address phase of the first
  // STATUS read that shows bit 8 clear. Random waits in clk cycles move the
  // write across the phases of the two clocks.
  task automatic config_latency_check();
    int latency;
    int lowest;
    int highest;
    lowest  = 1 << 30;
    highest = -1;
    for (int i = 0; i < 200; i++) begin
      repeat ($urandom_range(0, 12)) @(negedge clk);
      repeat ($urandom_range(12, 20)) @(negedge hclk);
      op_clear();
      op_add(1'b1, A_FIT_FLOOR, reg_shadow[9]);
      for (int k = 0; k < 32; k++)
        op_add(1'b0, A_STATUS, 32'h0);
      op_run();
      latency = -1;
      for (int k = 2; k <= 32; k++) begin
        if (op_rdata[k][8] === 1'b0) begin
          latency = k - 1;
          break;
        end
      end
      if (op_rdata[2][8] !== 1'b1 || latency < 0) begin
        fail($sformatf("ahb: STATUS[8] after a lone write reads %b one cycle later, clear after %0d cycles",
                       op_rdata[2][8], latency));
        continue;
      end
      if (latency < lowest)
        lowest = latency;
      if (latency > highest)
        highest = latency;
      if (latency > CONFIG_LATENCY)
        fail($sformatf("ahb: configuration transfer of a lone write took %0d hclk cycles, bound %0d",
                       latency, CONFIG_LATENCY));
    end
    note($sformatf("ahb: configuration latency %0d to %0d hclk cycles over 200 lone writes", lowest, highest));
  endtask

  // The four-phase transfer at an exact clock ratio: clk runs at 1.000 ns, so
  // that hclk's period is exactly two clk cycles and the hclk synchronizer
  // samples a clk-domain signal at one fixed phase. An acknowledge held from
  // the request's arrival until its fall is seen at any phase; one that is
  // not held (for instance one that toggles every clk cycle while the
  // request is high) can be missed at every sample, and the transfer never
  // completes. Interface 5.3 bounds the latency only at the func period, so
  // the bound here is that each transfer completes within 24 hclk cycles.
  // clk returns to its period afterwards.
  task automatic config_ratio_check();
    real saved_period;
    real saved_high;
    int  latency;
    int  highest;
    saved_period = clk_period;
    saved_high   = clk_high;
    @(negedge clk);
    clk_period = 1.000;
    clk_high   = 0.500;
    repeat (8) @(negedge clk);
    highest = -1;
    for (int i = 0; i < 16; i++) begin
      repeat ($urandom_range(0, 3)) @(negedge clk);
      repeat ($urandom_range(10, 14)) @(negedge hclk);
      op_clear();
      op_add(1'b1, A_FIT_FLOOR, reg_shadow[9]);
      for (int k = 0; k < 24; k++)
        op_add(1'b0, A_STATUS, 32'h0);
      op_run();
      latency = -1;
      for (int k = 1; k <= 24; k++) begin
        if (op_rdata[k][8] === 1'b0) begin
          latency = k - 1;
          break;
        end
      end
      if (latency < 0) begin
        fail($sformatf("ahb: with clk at 1.000 ns, the transfer of lone write %0d had not completed after 24 hclk cycles", i));
        wait_config("ahb: transfer at 1.000 ns", 64);
        break;
      end
      if (latency > highest)
        highest = latency;
    end
    note($sformatf("ahb: with clk at 1.000 ns, configuration latency up to %0d hclk cycles over 16 lone writes", highest));
    @(negedge clk);
    clk_period = saved_period;
    clk_high   = saved_high;
    repeat (8) @(negedge clk);
  endtask

  // ==========================================================================
  // rst_cdc
  // ==========================================================================
  // Resets of each domain alone and of both are swept over every cycle of a
  // configuration transfer and of a status transfer. The clk copy is probed
  // with one-vector fields on two channels, which give packets exactly when
  // the channels are enabled in the copy.

  logic [31:0] cdc_config [0:12];

  task automatic cdc_write_all();
    for (int r = 1; r <= 9; r++)
      write_register(8'(r * 4), cdc_config[r]);
  endtask

  task automatic cdc_probe(input string what, input bit enabled);
    for (int c = 0; c < 8; c++) begin
      chan_on[c]   = enabled;
      mode[c]      = SENT;
      sent_skip[c] = 1'b0;
      sent_fields[c].delete();
    end
    own_clear();
    own_field($urandom_range(0, 3), 1);
    own_field($urandom_range(4, 7), 1);
    own_send(what);
    repeat (600) @(negedge clk);
    check_fields_done(what);
  endtask

  // reset at an offset after the last write of a configuration transfer
  task automatic cdc_config_case(input int domain, input int writes, input int offset);
    string what;
    what = $sformatf("rst_cdc: config, domain %0d, %0d writes, offset %0d", domain, writes, offset);
    for (int i = 0; i < writes - 1; i++)
      write_register(A_FIT_FLOOR, cdc_config[9]);
    if (writes > 1)
      wait_config(what);
    write_register(A_FIT_FLOOR, cdc_config[9]);
    if (domain == 1) begin
      repeat (offset) @(negedge clk);
      rst_hold = 8;
    end else begin
      repeat (offset) @(negedge hclk);
      if (domain == 2)
        rst_hold = 8;
      hrst_hold = 2;
    end
    repeat (100) @(negedge clk);
    if (domain != 1)
      shadow_reset();
    if (domain != 0)
      expect_restart();
    wait_config(what);
    check_registers(what);
    ahb_expect(A_IRQ_STATUS, 32'h0, what);
    cdc_probe(what, domain != 2);
    if (domain != 1) begin
      cdc_write_all();
      wait_config(what);
    end
  endtask

  // reset at an offset after the vector that leads to an overwrite event
  task automatic cdc_status_case(input int domain, input int offset, input int delivery);
    string       what;
    logic [31:0] value;
    int          c;
    longint      start;
    bit          seen;
    what = $sformatf("rst_cdc: status, domain %0d, offset %0d of %0d", domain, offset, delivery);
    c    = $urandom_range(0, 7);
    for (int k = 0; k < 8; k++) begin
      mode[k]      = SENT;
      sent_skip[k] = 1'b1;
      chan_on[k]   = 1'b1;
      sent_fields[k].delete();
    end
    ahb_expect(A_IRQ_STATUS, 32'h0, {what, ": before the events"});
    @(negedge clk);
    result_ready_on = 1'b0;
    own_clear();
    for (int k = 0; k < 3; k++)
      own_field(c, 1);
    own_send(what);

    // IRQ_STATUS is watched up to the reset, so that the check knows whether
    // the event had arrived; the transfer time is not fixed by the interface
    start = cycle;
    seen  = 1'b0;
    fork
      while (cycle - start + 12 < offset) begin
        ahb_read(A_IRQ_STATUS, value);
        seen |= value[8 + c];
      end
      while (cycle - start < offset)
        @(negedge clk);
    join
    if (domain != 0)
      rst_hold = 8;
    if (domain != 1) begin
      @(negedge hclk);
      hrst_hold = 2;
    end
    repeat (100) @(negedge clk);
    if (domain != 0)
      expect_restart();
    if (domain != 1)
      shadow_reset();
    @(negedge clk);
    result_ready_on = 1'b1;
    repeat (1500) @(negedge clk);
    wait_config(what);
    ahb_read(A_IRQ_STATUS, value);
    if ((value & ~(32'h100 << c)) !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS %h, only bit %0d may be set", what, value, 8 + c));
    if (domain == 1 && seen && value[8 + c] !== 1'b1)
      fail($sformatf("%s: event delivered before rst_n was lost", what));
    if (domain != 1 && seen && value[8 + c] !== 1'b0)
      fail($sformatf("%s: event delivered before hresetn survived it", what));
    if (domain == 0 && !seen && offset + 60 < delivery && value[8 + c] !== 1'b1)
      fail($sformatf("%s: event pending at hresetn was lost", what));
    ahb_expect(A_STATUS, 32'h0, what, 32'h1FF);
    ahb_write(A_IRQ_STATUS, 32'hFFFF);
    check_fields_done(what);
    if (domain != 1) begin
      cdc_write_all();
      wait_config(what);
    end
  endtask

  task automatic run_rst_cdc();
    logic [31:0] value;
    int          span;
    int          delivery;
    longint      start;
    watchdog_arm(3000000);

    // random start state
    expect_own();
    for (int r = 1; r <= 9; r++)
      write_register(8'(r * 4), $urandom);
    write_register(A_IRQ_ENABLE, $urandom);
    wait_config("rst_cdc: random start");
    cdc_config[1] = 32'hFF;
    cdc_config[2] = reg_reset[2];
    cdc_config[3] = $urandom & reg_mask[3];
    cdc_config[4] = $urandom & reg_mask[4];
    cdc_config[5] = $urandom;
    cdc_config[6] = $urandom;
    cdc_config[7] = $urandom & reg_mask[7];
    cdc_config[8] = 32'h3000;
    cdc_config[9] = $urandom_range(0, 65535);
    cdc_write_all();
    wait_config("rst_cdc: configuration");

    // length of a configuration transfer in hclk cycles
    op_clear();
    op_add(1'b1, A_FIT_FLOOR, cdc_config[9]);
    for (int i = 0; i < 40; i++)
      op_add(1'b0, A_STATUS, 32'h0);
    op_run();
    span = 0;
    for (int i = 1; i < 41; i++)
      if (op_rdata[i][8])
        span = i;
    note($sformatf("rst_cdc: configuration transfer seen for %0d hclk cycles", span));
    if (span == 0 || span >= 40)
      fail("rst_cdc: configuration transfer length not measured");
    if (span >= 40)
      span = 39;

    for (int domain = 0; domain < 3; domain++)
      for (int writes = 1; writes <= 2; writes++) begin
        int limit;
        limit = domain == 1 ? (span * 5) / 2 + 6 : span + 4;
        for (int offset = 0; offset <= limit; offset++)
          cdc_config_case(domain, writes, offset);
      end

    // delivery time of an overwrite event in clk cycles after the last vector
    for (int k = 0; k < 8; k++) begin
      mode[k]      = SENT;
      sent_skip[k] = 1'b1;
      chan_on[k]   = 1'b1;
    end
    @(negedge clk);
    result_ready_on = 1'b0;
    own_clear();
    for (int k = 0; k < 3; k++)
      own_field(3, 1);
    own_send("rst_cdc: event timing");
    start    = cycle;
    delivery = -1;
    while (cycle - start < 20000) begin
      ahb_read(A_IRQ_STATUS, value);
      if (value[11]) begin
        delivery = int'(cycle - start);
        break;
      end
    end
    result_ready_on = 1'b1;
    if (delivery < 0) begin
      fail("rst_cdc: overwrite event never delivered");
      return;
    end
    note($sformatf("rst_cdc: overwrite event seen %0d clk cycles after the last vector", delivery));
    ahb_write(A_IRQ_STATUS, 32'hFFFF);
    repeat (500) @(negedge clk);

    for (int domain = 0; domain < 3; domain++)
      for (int offset = (delivery > 100 ? delivery - 100 : 0); offset <= delivery + 30; offset++)
        cdc_status_case(domain, offset, delivery);
  endtask

endmodule
