# -----------------------------------------------------------------------------
# mpcp_dba.toml : sign-off configuration of the frozen mpcp_dba block
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.times16.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba"
design  = "design.json"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/mpcp_dba.v"
def   = "build/flow/repair/mpcp_dba.def"
gds   = "build/flow/gds/mpcp_dba.gds"

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# A window booked ahead of every kept window must move each kept entry up by
# one place; with the head entry's form on entry 1 the old entry 0 is lost.
# The windows run books such windows and must fail. The project's own
# self-test (make faults-selftest) runs the same patch with the RTL's
# assertions off and requires the failure at the ports.
[[fault]]
patch = "tests/cases/fault_window_head_moved.patch"
fails = "bench:run/test=windows"
