# -----------------------------------------------------------------------------
# tools.mk : tool commands behind the flow's make targets
# -----------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr

# Synthesis: tools/synth.tcl OUT_DIR SDC RTL_FILES..
SYNTH          := $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one OpenROAD Tcl script of flow/ per call
LAYOUT         := $(LAYOUT_TOOL) -exit

# Versions, hashed into every stage stamp so that a new tool redoes the stage
TOOL_VERSIONS   = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)
