# -----------------------------------------------------------------------------
# mpcp_dba_eco.toml : sign-off configuration of the post-ECO mpcp_dba block
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.times16.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_eco"
design  = "design.json"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
# The kit update is applied by eco/kit_update.py: Liberty with the banned cells
# taken out of use, and extraction rules with Metal1 to Metal5 capacitance
# raised by 10%.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"
lib  = "build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"
lib  = "build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"
lib  = "build/eco/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx  = "build/eco/kit/IHP_rcx_patterns.rules"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/flow/synth/mpcp_dba.v"
def   = "build/eco/flow/repair/mpcp_dba.def"
gds   = "build/eco/gds/mpcp_dba.gds"

# The ECO may resize cells and add buffers only. The macros' places are held
# to the frozen design by scripts/check_eco.py.
[frozen]
start  = "build/flow/repair/mpcp_dba.def"
keep   = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the late kit update is closed by ECO on the frozen routed database"
