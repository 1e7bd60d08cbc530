# ============================================================================
# cmd_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# CLK_PERIOD is 841.7 for the raised revision
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 877.0
}
set hclk_period 2000.0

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

# Scan shift is off in functional mode, so every scan mux selects D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# clk: pixel stream
# ----------------------------------------------------------------------------

set pix_delay [expr {0.398 * $clk_period}]
set pix_in    [get_ports {pix_tvalid pix_tdata[*] pix_tid[*] pix_tuser[*] pix_tlast}]
set pix_out   [get_ports pix_tready]

set_input_delay  {*}[at_mean_arrival clk] -max $pix_delay $pix_in
set_input_delay  {*}[at_mean_arrival clk] -min 0          $pix_in
set_output_delay {*}[at_mean_arrival clk] -max $pix_delay $pix_out
set_output_delay {*}[at_mean_arrival clk] -min 0          $pix_out

# ----------------------------------------------------------------------------
# clk: vector stream
# ----------------------------------------------------------------------------

set vec_delay [expr {0.499 * $clk_period}]
set vec_in    [get_ports {vec_tvalid vec_tdata[*] vec_tid[*] vec_tuser[*] vec_tlast}]
set vec_out   [get_ports vec_tready]

set_input_delay  {*}[at_mean_arrival clk] -max $vec_delay $vec_in
set_input_delay  {*}[at_mean_arrival clk] -min 0          $vec_in
set_output_delay {*}[at_mean_arrival clk] -max $vec_delay $vec_out
set_output_delay {*}[at_mean_arrival clk] -min 0          $vec_out

# ----------------------------------------------------------------------------
# clk: result stream
# ----------------------------------------------------------------------------

set res_delay [expr {0.452 * $clk_period}]
set res_in    [get_ports res_tready]
set res_out   [get_ports {res_tvalid res_tdata[*] res_tid[*] res_tuser res_tlast}]

set_input_delay  {*}[at_mean_arrival clk] -max $res_delay $res_in
set_input_delay  {*}[at_mean_arrival clk] -min 0          $res_in
set_output_delay {*}[at_mean_arrival clk] -max $res_delay $res_out
set_output_delay {*}[at_mean_arrival clk] -min 0          $res_out

# ----------------------------------------------------------------------------
# clk: reset and scan
# ----------------------------------------------------------------------------

set clk_half  [expr {0.5 * $clk_period}]
set clk_in    [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}[at_mean_arrival clk] -max $clk_half $clk_in
set_input_delay  {*}[at_mean_arrival clk] -min 0         $clk_in
set_output_delay {*}[at_mean_arrival clk] -max $clk_half $clk_out
set_output_delay {*}[at_mean_arrival clk] -min 0         $clk_out

# ----------------------------------------------------------------------------
# hclk: AHB-Lite slave and interrupt
# ----------------------------------------------------------------------------

set ahb_in  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}[at_mean_arrival hclk] -max 1000 $ahb_in
set_input_delay  {*}[at_mean_arrival hclk] -min 0    $ahb_in
set_output_delay {*}[at_mean_arrival hclk] -max 1000 $ahb_out
set_output_delay {*}[at_mean_arrival hclk] -min 0    $ahb_out

# ----------------------------------------------------------------------------
# hclk: reset and scan
# ----------------------------------------------------------------------------

set hclk_half [expr {0.5 * $hclk_period}]

set_input_delay  {*}[at_mean_arrival hclk] -max $hclk_half [get_ports {hresetn scan_in[7]}]
set_input_delay  {*}[at_mean_arrival hclk] -min 0          [get_ports {hresetn scan_in[7]}]
set_output_delay {*}[at_mean_arrival hclk] -max $hclk_half [get_ports scan_out[7]]
set_output_delay {*}[at_mean_arrival hclk] -min 0          [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Crossings between clk and hclk
# ----------------------------------------------------------------------------

# clk to hclk goes only through two-stage synchronizers and held handshake data, so it is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]

# hclk to clk goes only through two-stage synchronizers and held configuration data, so it is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The clocks are asynchronous, so a hold check from clk to hclk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The clocks are asynchronous, so a hold check from hclk to clk has no meaning.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
