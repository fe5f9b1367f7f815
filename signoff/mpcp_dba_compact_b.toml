# -----------------------------------------------------------------------------
# mpcp_dba_compact_b.toml : sign-off configuration of revision B
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.times16.toml", "signoff/mpcp_dba.modes.toml"]
name    = "mpcp_dba_compact_b"
design  = "eco/revb/design.json"

# -----------------------------------------------------------------------------
# Updated kit
# -----------------------------------------------------------------------------
# Revision B is built on the same updated kit as revision A.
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
# The outline of revision A, which the metal-only change keeps.
[[goal]]
figure = "die_area_um2"
max    = 2120000

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Workload power at most the SRAMs' 5.51 mW of run compact_b1 and 90% of its
# 21.43 mW of standard-cell power, the target of 10% less.
[[goal]]
figure = "power_mw"
max    = 24.80

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# files.synth is the patched RTL synthesized as revision A is, the reference
# of the equivalence check.
[files]
synth = "build/compact_b/synth/mpcp_dba.v"
def   = "build/compact_b/final/mpcp_dba.def"
gds   = "build/compact_b/final/mpcp_dba.gds"

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------
# Revision B starts from revision A's routed database. The base layers hold
# every cell in its place, fillers and spare cells included, and only Metal1
# to Metal3 with Via1 and Via2 may change.
[frozen]
start  = "build/compact/size/mpcp_dba.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = [
    "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"
]
reason = "revision B is a change of the five masks Metal1 to Metal3, Via1 and Via2, so the base masks and every mask from Via3 up stay as in revision A"
