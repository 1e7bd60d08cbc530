# ============================================================================
# cmd_shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period  10000.0
set hclk_period 10000.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is on, so every scan mux selects the chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------

set clk_in [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                      pix_tvalid pix_tdata[*] pix_tid[*] pix_tuser[*] pix_tlast
                      vec_tvalid vec_tdata[*] vec_tid[*] vec_tuser[*] vec_tlast res_tready}]
set clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                       pix_tready vec_tready res_tvalid res_tdata[*] res_tid[*] res_tuser res_tlast}]

set_input_delay  {*}[at_mean_arrival clk] -max 4000 $clk_in
set_input_delay  {*}[at_mean_arrival clk] -min 0    $clk_in
set_output_delay {*}[at_mean_arrival clk] -max 4000 $clk_out
set_output_delay {*}[at_mean_arrival clk] -min 0    $clk_out

# ----------------------------------------------------------------------------
# hclk ports
# ----------------------------------------------------------------------------

set hclk_in  [get_ports {hresetn scan_in[7] hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set hclk_out [get_ports {scan_out[7] hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}[at_mean_arrival hclk] -max 4000 $hclk_in
set_input_delay  {*}[at_mean_arrival hclk] -min 0    $hclk_in
set_output_delay {*}[at_mean_arrival hclk] -max 4000 $hclk_out
set_output_delay {*}[at_mean_arrival hclk] -min 0    $hclk_out

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# clk to hclk goes only through two-stage synchronizers and held handshake data, so it is bounded to one clk period.
set_max_delay 877 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk goes only through two-stage synchronizers and held configuration data, so it is bounded to one clk period.
set_max_delay 877 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check from clk to hclk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous, so a hold check from hclk to clk has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
