# -----------------------------------------------------------------------------
# mpcp_dba_1024.toml : sign-off configuration of the 1,024-LLID derivative
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba_1024.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_1024"
design  = "designs/mpcp_dba_1024.json"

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
# Workload power: run compact_a7's standard cells (18.86 mW) plus 5% for the
# larger die, the 1,024-word SRAMs' 7.44 mW, and about 5% for the tree and
# the sizes that timing asks on the larger die.
[[goal]]
figure = "power_mw"
max    = 28.5

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/llid1024/flow/synth/mpcp_dba.v"
def   = "build/llid1024/flow/size/mpcp_dba.def"
gds   = "build/llid1024/flow/gds/mpcp_dba.gds"
