# -----------------------------------------------------------------------------
# mpcp_dba_1024_b.toml : sign-off configuration of the derivative's revision B
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba_1024.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_1024_b"
design  = "designs/mpcp_dba_1024_b.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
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
# Goals
# -----------------------------------------------------------------------------
# The derivative's workload power goal, which the change keeps.
[[goal]]
figure = "power_mw"
max    = 28.5

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# files.synth is revision B's patched RTL synthesized as the derivative is,
# the reference of the equivalence check.
[files]
synth = "build/revb1024/flow/synth/mpcp_dba.v"
def   = "build/revb1024/flow/final/mpcp_dba.def"
gds   = "build/revb1024/flow/final/mpcp_dba.gds"
