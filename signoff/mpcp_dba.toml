# -----------------------------------------------------------------------------
# mpcp_dba.toml : sign-off configuration of the mpcp_dba block
# -----------------------------------------------------------------------------

include = "signoff/mpcp_dba.limits.toml"
name    = "mpcp_dba"
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mpcp_dba.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mpcp_dba.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/mpcp_dba.v"
def   = "build/flow/route/mpcp_dba.def"
gds   = "build/flow/gds/mpcp_dba.gds"

# -----------------------------------------------------------------------------
# Port budgets in shift mode
# -----------------------------------------------------------------------------
# The functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name      = "rx_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "tx_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "mpcp_time"
modes     = ["shift"]
input_ns  = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Scan ports: the tester gets 20% of the period of the chain's clock.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sg13g2_buf_2"
load_ff    = 20

[[timing.port]]
name   = "*_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_2"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Activity of the steady part of the workload run, after registration and the
# start of the REPORT stream.
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"
