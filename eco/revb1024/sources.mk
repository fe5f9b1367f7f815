# -----------------------------------------------------------------------------
# sources.mk : patched sources of the derivative's revision B
# -----------------------------------------------------------------------------

revb1024_sources_default_goal := $(.DEFAULT_GOAL)

REVB1024          ?= build/revb1024
REVB1024_SOURCES  := $(REVB1024)/src
REVB1024_PATCHES  := eco/revb1024/rtl.patch eco/revb1024/window.patch eco/revb1024/tb.patch
REVB1024_INPUTS   := $(LLID1024_INPUTS) $(REVB1024_PATCHES)
REVB1024_STAMP    := $(REVB1024)/stamps/sources.sha
REVB1024_LOG      := $(REVB1024)/patch.log
REVB1024_SIGNOFF  := signoff/$(DESIGN)_1024_b.toml
REVB1024_DESIGN   := designs/$(DESIGN)_1024_b.json

REVB1024_RTL      := $(patsubst $(LLID1024_SOURCES)/%,$(REVB1024_SOURCES)/%,$(LLID1024_RTL))
REVB1024_BENCH    := $(patsubst $(LLID1024_SOURCES)/%,$(REVB1024_SOURCES)/%,$(LLID1024_BENCH))
REVB1024_PROBES   := $(REVB1024_SOURCES)/tb/mpcp_dba_probes.sv

.PHONY: revb1024-sources

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------
# The released rtl/ and tb/ take the derivative's patches and wrappers, as in
# its own copy, and then revision B's patches.
REVB1024_COPY := cp -r rtl tb $(REVB1024_SOURCES)/ && \
                 for patch in $(LLID1024_PATCHES) $(REVB1024_PATCHES); do \
                     patch -d $(REVB1024_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
                           < $$patch || exit 1; \
                 done && \
                 cp $(LLID1024_WRAPPERS) $(REVB1024_SOURCES)/rtl/

$(REVB1024_STAMP): $(REVB1024_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ cat $(REVB1024_INPUTS); echo '$(REVB1024_INPUTS)'; echo '$(REVB1024_COPY)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb1024-sources: inputs changed"; fi

$(REVB1024_LOG): $(REVB1024_STAMP)
	@rm -f $@ && rm -rf $(REVB1024_SOURCES) && mkdir -p $(REVB1024_SOURCES)
	@( $(REVB1024_COPY) ) > $@.new 2>&1 || { cat $@.new; rm -rf $(REVB1024_SOURCES); echo "revb1024-sources: a patch failed"; exit 1; }
	@mv $@.new $@
	@cat $@

revb1024-sources: $(REVB1024_LOG)

.DEFAULT_GOAL := $(revb1024_sources_default_goal)
