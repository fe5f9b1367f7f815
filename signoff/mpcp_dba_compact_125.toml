# -----------------------------------------------------------------------------
# mpcp_dba_compact_125.toml : sign-off configuration of the 125 MHz grade
# -----------------------------------------------------------------------------

include = ["signoff/mpcp_dba.limits.toml", "signoff/mpcp_dba.common.toml", "signoff/mpcp_dba.times16.toml"]
name    = "mpcp_dba_compact_125"
design  = "designs/mpcp_dba_compact_125.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# The functional constraints take the grade's core period from CORE_PERIOD_NS.
# The port budgets stay in ns, and the shift mode keeps its 40 ns clocks.
[[mode]]
name = "func"
sdc  = ["constraints/mpcp_dba.func.sdc"]
vars = { CORE_PERIOD_NS = "8.000" }

[[mode]]
name = "shift"
sdc  = ["constraints/mpcp_dba.shift.sdc"]
vars = { CORE_PERIOD_NS = "8.000" }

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
# The grade's core clock is 125 MHz, in the outline of the compact derivative.
[[goal]]
figure = "period_ns"
max    = 8.000

[[goal]]
figure = "die_area_um2"
max    = 2120000

# Workload power: run compact_a7's 24.37 mW at 125 MHz is 26.49 mW, and a
# register tree of release 1.2's latency (0.93 mW) and larger cells (0.5 mW)
# are allowed for.
[[goal]]
figure = "power_mw"
max    = 27.9

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
[files]
synth = "build/compact_125/synth/mpcp_dba.v"
def   = "build/compact_125/size/mpcp_dba.def"
gds   = "build/compact_125/gds/mpcp_dba.gds"
