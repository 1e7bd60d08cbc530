// ============================================================================
// cmd_regs.sv : AHB-Lite register file and interrupt
// ============================================================================

module cmd_regs (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // Configuration registers
  output logic [7:0]  reg_chan_en,
  output logic [9:0]  reg_width4,
  output logic [9:0]  reg_height4,
  output logic [11:0] reg_th_sp,
  output logic [23:0] reg_th_comb,
  output logic [31:0] reg_cad_enter,
  output logic [31:0] reg_cad_exit,
  output logic [3:0]  reg_lock_enter,
  output logic [3:0]  reg_lock_exit,
  output logic [1:0]  reg_fit_passes,
  output logic [7:0]  reg_fit_scale,
  output logic [15:0] reg_fit_floor,
  output logic        config_write,

  // Status from the crossing
  input  logic        config_pending,
  input  logic [7:0]  status_lock,
  input  logic [7:0]  lock_change_event,
  input  logic [7:0]  overwritten_event
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0]  IndexId        = 6'd0;
  localparam logic [5:0]  IndexChanEn    = 6'd1;
  localparam logic [5:0]  IndexRaster    = 6'd2;
  localparam logic [5:0]  IndexThSp      = 6'd3;
  localparam logic [5:0]  IndexThComb    = 6'd4;
  localparam logic [5:0]  IndexCadEnter  = 6'd5;
  localparam logic [5:0]  IndexCadExit   = 6'd6;
  localparam logic [5:0]  IndexLockCtrl  = 6'd7;
  localparam logic [5:0]  IndexFitCtrl   = 6'd8;
  localparam logic [5:0]  IndexFitFloor  = 6'd9;
  localparam logic [5:0]  IndexStatus    = 6'd10;
  localparam logic [5:0]  IndexIrqStatus = 6'd11;
  localparam logic [5:0]  IndexIrqEnable = 6'd12;

  localparam logic [31:0] BlockId        = 32'h434D_4401;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  logic       error_first_q;
  logic       write_q;
  logic [5:0] write_index_q;

  logic       transfer;
  logic       illegal;
  logic       read_ok;
  logic       write_ok;

  assign transfer = hsel && htrans[1] && hready && !error_first_q;
  assign illegal  = (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign read_ok  = transfer && !illegal && !hwrite;
  assign write_ok = transfer && !illegal && hwrite;

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // ERROR takes two cycles, the first with hreadyout low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      error_first_q <= 1'b0;
    end else if (error_first_q) begin
      hreadyout     <= 1'b1;
      hresp         <= 1'b1;
      error_first_q <= 1'b0;
    end else if (transfer && illegal) begin
      hreadyout     <= 1'b0;
      hresp         <= 1'b1;
      error_first_q <= 1'b1;
    end else begin
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
    end
  end

  // data phase of a write
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q       <= 1'b0;
      write_index_q <= '0;
    end else begin
      write_q       <= write_ok;
      write_index_q <= haddr[7:2];
    end
  end

  // --------------------------------------------------------------------------
  // Register state
  // --------------------------------------------------------------------------

  logic [15:0] irq_status_q;
  logic [15:0] irq_enable_q;

  logic [7:0]  chan_en_d;
  logic [9:0]  width4_d;
  logic [9:0]  height4_d;
  logic [11:0] th_sp_d;
  logic [23:0] th_comb_d;
  logic [31:0] cad_enter_d;
  logic [31:0] cad_exit_d;
  logic [3:0]  lock_enter_d;
  logic [3:0]  lock_exit_d;
  logic [1:0]  fit_passes_d;
  logic [7:0]  fit_scale_d;
  logic [15:0] fit_floor_d;
  logic [15:0] irq_status_d;
  logic [15:0] irq_enable_d;
  logic [15:0] irq_clear;

  // write at the end of the data phase
  always_comb begin
    chan_en_d    = reg_chan_en;
    width4_d     = reg_width4;
    height4_d    = reg_height4;
    th_sp_d      = reg_th_sp;
    th_comb_d    = reg_th_comb;
    cad_enter_d  = reg_cad_enter;
    cad_exit_d   = reg_cad_exit;
    lock_enter_d = reg_lock_enter;
    lock_exit_d  = reg_lock_exit;
    fit_passes_d = reg_fit_passes;
    fit_scale_d  = reg_fit_scale;
    fit_floor_d  = reg_fit_floor;
    irq_enable_d = irq_enable_q;
    irq_clear    = '0;

    if (write_q) begin
      case (write_index_q)
        IndexChanEn: begin
          chan_en_d = hwdata[7:0];
        end
        IndexRaster: begin
          width4_d  = hwdata[11:2];
          height4_d = hwdata[27:18];
        end
        IndexThSp: begin
          th_sp_d = hwdata[11:0];
        end
        IndexThComb: begin
          th_comb_d = hwdata[23:0];
        end
        IndexCadEnter: begin
          cad_enter_d = hwdata;
        end
        IndexCadExit: begin
          cad_exit_d = hwdata;
        end
        IndexLockCtrl: begin
          lock_enter_d = hwdata[3:0];
          lock_exit_d  = hwdata[7:4];
        end
        IndexFitCtrl: begin
          fit_passes_d = hwdata[1:0];
          fit_scale_d  = hwdata[15:8];
        end
        IndexFitFloor: begin
          fit_floor_d = hwdata[15:0];
        end
        IndexIrqStatus: begin
          irq_clear = hwdata[15:0];
        end
        IndexIrqEnable: begin
          irq_enable_d = hwdata[15:0];
        end
        default: begin
        end
      endcase
    end

    // an event in the cycle of a clear wins
    irq_status_d = (irq_status_q & ~irq_clear) | {overwritten_event, lock_change_event};
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      reg_chan_en    <= 8'h00;
      reg_width4     <= 10'd480;
      reg_height4    <= 10'd135;
      reg_th_sp      <= 12'h010;
      reg_th_comb    <= 24'h00_0100;
      reg_cad_enter  <= 32'h0000_1000;
      reg_cad_exit   <= 32'h0000_0400;
      reg_lock_enter <= 4'd5;
      reg_lock_exit  <= 4'd2;
      reg_fit_passes <= 2'd3;
      reg_fit_scale  <= 8'h30;
      reg_fit_floor  <= 16'h0004;
      irq_status_q   <= '0;
      irq_enable_q   <= '0;
    end else begin
      reg_chan_en    <= chan_en_d;
      reg_width4     <= width4_d;
      reg_height4    <= height4_d;
      reg_th_sp      <= th_sp_d;
      reg_th_comb    <= th_comb_d;
      reg_cad_enter  <= cad_enter_d;
      reg_cad_exit   <= cad_exit_d;
      reg_lock_enter <= lock_enter_d;
      reg_lock_exit  <= lock_exit_d;
      reg_fit_passes <= fit_passes_d;
      reg_fit_scale  <= fit_scale_d;
      reg_fit_floor  <= fit_floor_d;
      irq_status_q   <= irq_status_d;
      irq_enable_q   <= irq_enable_d;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration write strobe
  // --------------------------------------------------------------------------

  logic config_index;

  assign config_index = (write_index_q >= IndexChanEn) && (write_index_q <= IndexFitFloor);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_write <= 1'b0;
    end else begin
      config_write <= write_q && config_index;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        status_pending;
  logic [31:0] read_now;
  logic [31:0] read_written;
  logic        forward;

  // pending from the write on, so a read right after a write sees it
  assign status_pending = config_pending || config_write || (write_q && config_index);

  function automatic logic [31:0] read_word(
    input logic [5:0]  index,
    input logic [7:0]  chan_en,
    input logic [9:0]  width4,
    input logic [9:0]  height4,
    input logic [11:0] th_sp,
    input logic [23:0] th_comb,
    input logic [31:0] cad_enter,
    input logic [31:0] cad_exit,
    input logic [3:0]  lock_enter,
    input logic [3:0]  lock_exit,
    input logic [1:0]  fit_passes,
    input logic [7:0]  fit_scale,
    input logic [15:0] fit_floor,
    input logic [8:0]  status,
    input logic [15:0] irq_status,
    input logic [15:0] irq_enable
  );
    logic [31:0] word;
    word = '0;
    case (index)
      IndexId:        word = BlockId;
      IndexChanEn:    word[7:0] = chan_en;
      IndexRaster:    word = {4'b0, height4, 6'b0, width4, 2'b0};
      IndexThSp:      word[11:0] = th_sp;
      IndexThComb:    word[23:0] = th_comb;
      IndexCadEnter:  word = cad_enter;
      IndexCadExit:   word = cad_exit;
      IndexLockCtrl:  word[7:0] = {lock_exit, lock_enter};
      IndexFitCtrl:   word[15:0] = {fit_scale, 6'b0, fit_passes};
      IndexFitFloor:  word[15:0] = fit_floor;
      IndexStatus:    word[8:0] = status;
      IndexIrqStatus: word[15:0] = irq_status;
      IndexIrqEnable: word[15:0] = irq_enable;
      default:        word = '0;
    endcase
    return word;
  endfunction

  assign read_now = read_word(haddr[7:2], reg_chan_en, reg_width4, reg_height4, reg_th_sp, reg_th_comb,
                              reg_cad_enter, reg_cad_exit, reg_lock_enter, reg_lock_exit, reg_fit_passes,
                              reg_fit_scale, reg_fit_floor, {status_pending, status_lock}, irq_status_q,
                              irq_enable_q);

  assign read_written = read_word(haddr[7:2], chan_en_d, width4_d, height4_d, th_sp_d, th_comb_d,
                                  cad_enter_d, cad_exit_d, lock_enter_d, lock_exit_d, fit_passes_d,
                                  fit_scale_d, fit_floor_d, {status_pending, status_lock}, irq_status_d,
                                  irq_enable_d);

  // write in its data phase to the register being read
  assign forward = write_q && (write_index_q == haddr[7:2]);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (read_ok) begin
      hrdata <= forward ? read_written : read_now;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

endmodule
