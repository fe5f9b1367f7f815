# -----------------------------------------------------------------------------
# congestion.mk : congestion map of the routed design
# -----------------------------------------------------------------------------

congestion_default_goal := $(.DEFAULT_GOAL)

CONGESTION_BUILD    := build/congestion
CONGESTION_DEF      ?= build/flow/repair/mpcp_dba.def
CONGESTION_SDC      ?= constraints/mpcp_dba.func.sdc
CONGESTION_THREADS  ?= 4
CONGESTION_OPENROAD ?= openroad -exit -no_splash
CONGESTION_MAGICK   ?= magick

CONGESTION_OUTPUTS  := $(CONGESTION_BUILD)/congestion_raw.png $(CONGESTION_BUILD)/congestion_sram_raw.png \
                       $(CONGESTION_BUILD)/sram_corners.txt

.PHONY: congestion-map

# The global route is made again on the routed design, with the flow's layer
# adjustments, since the routed DEF holds no congestion data.
$(CONGESTION_OUTPUTS) &: $(CONGESTION_DEF) $(CONGESTION_SDC) scripts/congestion_map.tcl flow/setup.tcl flow/settings.tcl
	@mkdir -p $(CONGESTION_BUILD)
	@env FLOW_RESULTS=$(CONGESTION_BUILD) FLOW_THREADS=$(CONGESTION_THREADS) FLOW_SDC=$(CONGESTION_SDC) \
	    CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_OUT=$(CONGESTION_BUILD) QT_QPA_PLATFORM=offscreen \
	    $(CONGESTION_OPENROAD) scripts/congestion_map.tcl > $(CONGESTION_BUILD)/congestion_map.log 2>&1 || { \
	    rm -f $(CONGESTION_OUTPUTS); tail -n 30 $(CONGESTION_BUILD)/congestion_map.log; \
	    echo "congestion-map: failed, see $(CONGESTION_BUILD)/congestion_map.log"; exit 1; }
	@grep '^congestion_map:' $(CONGESTION_BUILD)/congestion_map.log

# The pictures are kept to 128 colors, so that the copies in doc/ stay small.
$(CONGESTION_BUILD)/%.png: $(CONGESTION_BUILD)/%_raw.png
	$(CONGESTION_MAGICK) $< +dither -colors 128 PNG8:$@

doc/congestion.png doc/congestion_sram.png: doc/%: $(CONGESTION_BUILD)/%
	cp $< $@

congestion-map: doc/congestion.png doc/congestion_sram.png $(CONGESTION_BUILD)/sram_corners.txt
	@cat $(CONGESTION_BUILD)/sram_corners.txt

.DEFAULT_GOAL := $(congestion_default_goal)
