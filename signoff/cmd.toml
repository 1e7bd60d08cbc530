# ------------------------------------------------------------------
# cmd.toml : sign-off configuration of the base revision
# ------------------------------------------------------------------

include = "signoff/cmd.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/cmd/1_synth.v"
odb   = "build/cmd/6_final.odb"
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

# ------------------------------------------------------------------
# Macros, with the project's own models
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by placement after global placement"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are decoded alike and BUSY acts as IDLE, so only htrans[1] is read"
