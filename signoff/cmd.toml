# ------------------------------------------------------------------
# cmd.toml : sign-off configuration of the base revision
# ------------------------------------------------------------------

include = ["signoff/cmd.limits.toml", "signoff/cmd.shared.toml"]
design  = "design.json"

# stage: another database of the flow, for early runs of the logic checks (-D stage=4_cts)
[vars]
stage = "6_final"

[files]
synth = "build/cmd/1_synth.v"
odb   = "build/cmd/$stage.odb"
gds   = "build/cmd/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmd_shift.sdc"]
