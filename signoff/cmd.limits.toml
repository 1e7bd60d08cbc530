# ------------------------------------------------------------------
# cmd.limits.toml : Droitwich-CMD specification limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the 48,000-instance estimate

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"

# ------------------------------------------------------------------
# Macro power at full rate
# ------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128    = 3.5
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeregfile_128x64 = 2.0

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
max_delay_ns = 0.877               # crossings: one clk period

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.877             # 1.14 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0               # 500 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ------------------------------------------------------------------
# Port budgets, external delay as a share of the period
# 335, 420 and 380 ps at 1.188 GHz, scaled with the period
# ------------------------------------------------------------------

[[timing.port]]
name       = "pix_*"
modes      = ["func"]
input_pct  = [0.0, 39.8]
output_pct = [0.0, 39.8]

[[timing.port]]
name       = "vec_*"
modes      = ["func"]
input_pct  = [0.0, 49.9]
output_pct = [0.0, 49.9]

[[timing.port]]
name       = "res_*"
modes      = ["func"]
input_pct  = [0.0, 45.2]
output_pct = [0.0, 45.2]

[[timing.port]]
name      = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "irq"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ------------------------------------------------------------------
# Throughput and fit time from the sustained workload
# ------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_fit_ns"
max    = 20000

# ------------------------------------------------------------------
# Outline fixed at RTL freeze: 53% starting utilization at 1.6:1
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 66947
