# -----------------------------------------------------------------------------
# mpcp_dba_compact.toml : sign-off configuration of the compact derivative
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.times16.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_compact"
design  = "design.json"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
# The derivative is built on the kit as eco/kit_update.py updates it: Liberty
# with the banned cells taken out of use, and extraction rules with Metal1 to
# Metal5 capacitance raised by 10%.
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
# Outline
# -----------------------------------------------------------------------------
# The derivative's own outline: a 1.3:1 die of at most 2,120,000 um2, about
# 65% starting utilization counting the SRAMs.
[[goal]]
figure = "die_area_um2"
max    = 2120000

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Workload power at most the SRAMs' 5.51 mW of run compact_a1 and 90% of its
# 21.43 mW of standard-cell power, the target of 10% less.
[[goal]]
figure = "power_mw"
max    = 24.80

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/compact/synth/mpcp_dba.v"
def   = "build/compact/size/mpcp_dba.def"
gds   = "build/compact/gds/mpcp_dba.gds"
