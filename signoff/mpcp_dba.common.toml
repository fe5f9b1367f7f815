# -----------------------------------------------------------------------------
# mpcp_dba.common.toml : sign-off settings shared by every mpcp_dba design
# -----------------------------------------------------------------------------
# The design description and the modes are named by each configuration,
# since revision B of the compact derivative has its own description and the
# 125 MHz grade its own core period.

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
name   = "core_rst_n"
driver = "sg13g2_buf_2"

# The AHB reset is released synchronously to fabric_clk, so its release has
# the AHB input budget in both modes.
[[timing.port]]
name     = "fabric_rst_n"
input_ns = [0.0, 11.0]
driver   = "sg13g2_buf_2"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Activity of the steady part of the workload run, after registration and the
# start of the REPORT stream.
[power]
workload = "test=workload"
from_ns  = "sustained_start_ns"
to_ns    = "sustained_end_ns"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# Bits of the receive descriptor that the block does not need: the flags other
# than the acknowledge flag. BUSY is taken as IDLE and SEQ as NONSEQ, so
# htrans[0] is not read. The 512-LLID designs leave more bits unread
# (signoff/mpcp_dba.times16.toml).
[[allow]]
what   = "unread_input"
names  = [
    "cfg_htrans[0]", "rx_data[145]", "rx_data[146]", "rx_data[147]", "rx_data[148]",
    "rx_data[149]", "rx_data[150]", "rx_data[151]", "rx_data[152]", "rx_data[153]",
    "rx_data[154]", "rx_data[155]"
]
reason = "descriptor flags and AHB transfer type bits that the interface specification leaves unused"

# Transmit descriptor bits that are zero for every descriptor type: the top bit
# of the type (GATE 2, REGISTER 5), bit 15 of the LLID (at most 7FFE) and the
# flag bits above deregister.
[[allow]]
what   = "constant_output"
names  = [
    "tx_data[111]", "tx_data[118]", "tx_data[119]", "tx_data[120]", "tx_data[121]",
    "tx_data[122]", "tx_data[123]", "tx_data[127]"
]
reason = "transmit descriptor fields that the interface specification defines as zero"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.ack_q", "u_cfg_cdc.idle_q", "u_cfg_cdc.ready_q", "u_cfg_cdc.req_q", "u_cfg_regs.irq"]
reason = "request and acknowledge of the four-phase bridge, core status and interrupt level, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.req_write_q", "u_cfg_cdc.req_wdata_q", "u_cfg_cdc.req_addr_q"]
reason = "held stable while the request is raised; the core half loads them when it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.resp_err_q", "u_cfg_cdc.resp_rdata_q"]
reason = "held by the core half until the fabric half has seen the synchronized acknowledge, which enables their load"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "asserted asynchronously and released through the two-flop reset_sync of the core"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["fabric_rst_n"]
reason = "the AHB reset is released synchronously to fabric_clk by the fabric, as AHB requires, and its release is timed like the other AHB inputs, with the 11 ns input budget and a minimum delay of zero"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The kit's extra rules take about an hour at this size, and a release of over
# 10,000 cells leaves them out too. make drc-extra-frozen and drc-extra-eco ran
# them once on each GDS with no marker (runs/extra-drc.rst).
[decks]
extra_rules = false
