# ------------------------------------------------------------------
# cmd_eco.toml : sign-off configuration of the ECO revision
# ------------------------------------------------------------------

include = ["signoff/cmd.limits.toml", "signoff/cmd.shared.toml"]
design  = "designs/cmd_eco.json"

# stage: a round's database, for runs between rounds (-D stage=eco_2)
# revision: cmd times the base's layout against these targets (-D revision=cmd)
[vars]
stage    = "6_final"
revision = "cmd_eco"

# RTL is frozen, so the ECO revision is compared with the base's synthesis.
[files]
synth = "build/cmd/1_synth.v"
odb   = "build/$revision/$stage.odb"
gds   = "build/$revision/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmd_func.sdc"]
vars = { CLK_PERIOD = "841.7" }

[[mode]]
name = "shift"
sdc  = ["constraints/cmd_shift.sdc"]

# ------------------------------------------------------------------
# Raised clock
# ------------------------------------------------------------------

# The locked 877 ps entry for clk binds ahead of this one, wherever this one
# stands, so the raised period is held by the clk target_ns of 0.8417 in the
# design file named above.
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8417            # 1.188 GHz
uncertainty_ns = [0.008, 0.025]

# ------------------------------------------------------------------
# Frozen since the routed base
# ------------------------------------------------------------------

[frozen]
start = "build/cmd/6_final.odb"
keep  = ["logic", "clock_tree", "pins", "pin_order", "ports", "outline"]

# Added and moved cells as a share of the base's cells, which are the final
# layout's placed_cells (no fill, decap or tap) less those added, plus those removed
[[goal]]
figure = "eco_disturbance_pct"
value  = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3
