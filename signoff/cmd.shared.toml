# ------------------------------------------------------------------
# cmd.shared.toml : sign-off settings common to both revisions
# ------------------------------------------------------------------

patience = 4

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

# ------------------------------------------------------------------
# Crossings between clk and hclk
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_ack_q", "u_cdc.config_request_q", "u_cdc.config_want_q", "u_cdc.status_ack_q", "u_cdc.status_request_q"]
reason = "four-phase request and acknowledge of the configuration and status transfers, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold_q"]
reason = "configuration bundle held in hclk from the request until the acknowledge, taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold_q"]
to     = ["u_cdc.lock_change_event", "u_cdc.overwritten_event", "u_cdc.status_lock"]
reason = "status held in clk from the request until the acknowledge, taken in hclk on the synchronized request"
