# -----------------------------------------------------------------------------
# congestion.mk : congestion maps of the routed designs
# -----------------------------------------------------------------------------

congestion_default_goal := $(.DEFAULT_GOAL)

CONGESTION_SDC      ?= constraints/mpcp_dba.func.sdc
CONGESTION_THREADS  ?= 4
CONGESTION_OPENROAD ?= openroad -exit -no_splash
CONGESTION_MAGICK   ?= magick

.PHONY: congestion-map congestion-map-compact

# The global route is made again on the routed design, with the flow's layer
# adjustments, since the routed DEF holds no congestion data. The pictures are
# kept to 128 colors, so that the copies in doc/ stay small.
# $(call congestion_design,NAME,FOLDER,DEF,SETTINGS,KIT,PICTURE)
define congestion_design
$(2)/congestion_raw.png $(2)/congestion_sram_raw.png $(2)/sram_corners.txt &: $(3) $(CONGESTION_SDC) \
        scripts/congestion_map.tcl flow/setup.tcl $(4)
	@mkdir -p $(2)
	@env FLOW_RESULTS=$(2) FLOW_THREADS=$(CONGESTION_THREADS) FLOW_SDC=$(CONGESTION_SDC) \
	    FLOW_SETTINGS=$(4) FLOW_KIT=$(5) CONGESTION_DEF=$(3) CONGESTION_OUT=$(2) QT_QPA_PLATFORM=offscreen \
	    $(CONGESTION_OPENROAD) scripts/congestion_map.tcl > $(2)/congestion_map.log 2>&1 || { \
	    rm -f $(2)/congestion_raw.png $(2)/congestion_sram_raw.png $(2)/sram_corners.txt; \
	    tail -n 30 $(2)/congestion_map.log; echo "$(1): failed, see $(2)/congestion_map.log"; exit 1; }
	@grep '^congestion_map:' $(2)/congestion_map.log

$(2)/%.png: $(2)/%_raw.png
	$(CONGESTION_MAGICK) $$< +dither -colors 128 PNG8:$$@

doc/$(6).png: $(2)/congestion.png
	cp $$< $$@

doc/$(6)_sram.png: $(2)/congestion_sram.png
	cp $$< $$@

$(1): doc/$(6).png doc/$(6)_sram.png $(2)/sram_corners.txt
	@cat $(2)/sram_corners.txt
endef

$(eval $(call congestion_design,congestion-map,build/congestion,build/flow/repair/mpcp_dba.def,flow/settings.tcl,,congestion))
COMPACT_ROUTED := build/compact/size/mpcp_dba.def
$(eval $(call congestion_design,congestion-map-compact,build/congestion_compact,$(COMPACT_ROUTED),flow/settings_compact.tcl,$(KIT),congestion_compact))

.DEFAULT_GOAL := $(congestion_default_goal)
