# -----------------------------------------------------------------------------
# equiv.mk : equivalence of the layout netlist with the RTL
# -----------------------------------------------------------------------------

EQUIV_TOOL     := eqcheck

# Equivalence: tools/equiv.sh --folder DIR --netlist FILE --hints DIR RTL_FILES..
# with the synthesis stages of tools/synth.tcl as hints
EQUIV          := tools/equiv.sh
EQUIV_HINTS     = $(BUILD)/synth/stages
