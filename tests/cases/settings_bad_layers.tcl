# -----------------------------------------------------------------------------
# settings_bad_layers.tcl : settings that route signals on a top metal
# -----------------------------------------------------------------------------
# The flow's settings with one change: signals may use TopMetal1, which the
# specification keeps for the power grid.

source flow/settings.tcl
set max_routing_layer   TopMetal1
