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
