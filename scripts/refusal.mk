# -----------------------------------------------------------------------------
# refusal.mk : refusal rate of the address table
# -----------------------------------------------------------------------------

refusal_default_goal := $(.DEFAULT_GOAL)

REFUSAL_BUILD   ?= build/checks/refusal
REFUSAL_SEED    := 1
REFUSAL_TRIALS  := 1000
REFUSAL_VECTORS := 512
REFUSAL_REPORT  := $(REFUSAL_BUILD)/refusal_rate.rst
REFUSAL_PATCH   := llid1024/rtl.patch
IVERILOG        ?= iverilog
VVP             ?= vvp

.PHONY: refusal-rate refusal-rate-selftest refusal-fill-check

# -----------------------------------------------------------------------------
# Hash vectors and fills
# -----------------------------------------------------------------------------
# The RTL gives the hash vectors that the model's hashes must match: the
# released mac_hash for 512 LLIDs, the derivative's patched copy for 1,024,
# which revision B keeps.
# $(call refusal_vectors,LLIDS,HASH_BITS,MAC_HASH)
refusal_vectors = $(IVERILOG) -g2012 -P mac_hash_vectors.HASH_BITS=$(2) -P mac_hash_vectors.COUNT=$(REFUSAL_VECTORS) \
    -o $(REFUSAL_BUILD)/hash_$(1).vvp scripts/mac_hash_vectors.sv $(3) && \
    $(VVP) -n $(REFUSAL_BUILD)/hash_$(1).vvp +macs=$(REFUSAL_BUILD)/macs.hex \
    +vectors=$(REFUSAL_BUILD)/vectors_$(1).txt > $(REFUSAL_BUILD)/hash_$(1).log

# Without the derivative's sources the 10-bit vectors are missing, and the
# model fails on them after writing its report.
refusal-rate:
	@mkdir -p $(REFUSAL_BUILD) && rm -f $(REFUSAL_BUILD)/vectors_*.txt $(REFUSAL_REPORT)
	$(PYTHON) scripts/refusal_rate.py macs --count $(REFUSAL_VECTORS) --seed $(REFUSAL_SEED) > $(REFUSAL_BUILD)/macs.hex
	$(call refusal_vectors,512,9,rtl/mac_hash.sv)
	@if [ ! -f $(REFUSAL_PATCH) ]; then \
	    echo "refusal-rate: no $(REFUSAL_PATCH), so no 10-bit hash of the RTL"; \
	elif ! $(MAKE) --no-print-directory llid1024-sources > $(REFUSAL_BUILD)/llid1024.log 2>&1; then \
	    tail -n 5 $(REFUSAL_BUILD)/llid1024.log; echo "refusal-rate: the derivative's sources were not built"; \
	else \
	    echo "refusal-rate: 10-bit vectors of $(LLID1024_SOURCES)/rtl/mac_hash.sv"; \
	    $(call refusal_vectors,1024,10,$(LLID1024_SOURCES)/rtl/mac_hash.sv); \
	fi
	$(PYTHON) scripts/refusal_rate.py run --vectors 512=$(REFUSAL_BUILD)/vectors_512.txt \
	    1024=$(REFUSAL_BUILD)/vectors_1024.txt --trials $(REFUSAL_TRIALS) --seed $(REFUSAL_SEED) --report $(REFUSAL_REPORT)
	@cat $(REFUSAL_REPORT)

# -----------------------------------------------------------------------------
# Model fill of revision B's bench
# -----------------------------------------------------------------------------
# The bench replays a fill that the model traced. Its file must hold the
# model's trace line for line, from the trace's own first line.
REFUSAL_FILL ?= tests/cases/revb1024_fill_seed1.txt

refusal-fill-check:
	@mkdir -p $(REFUSAL_BUILD)
	$(PYTHON) scripts/refusal_rate.py trace --seed $(REFUSAL_SEED) > $(REFUSAL_BUILD)/trace.txt
	@sed -n '/^# fill /,$$p' $(REFUSAL_FILL) > $(REFUSAL_BUILD)/fill.txt
	@cmp -s $(REFUSAL_BUILD)/trace.txt $(REFUSAL_BUILD)/fill.txt || { \
	    diff $(REFUSAL_BUILD)/trace.txt $(REFUSAL_BUILD)/fill.txt | head -n 5; \
	    echo "FAIL  fill           $(REFUSAL_FILL) is not the model's trace"; exit 1; }
	@echo "refusal-fill-check: $(REFUSAL_FILL) is the model's trace, $$(grep -c '^[0-9a-f]' $(REFUSAL_BUILD)/fill.txt) MACs"

# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------
# The hash check must fail on a wrong h1, the table check on an entry away
# from its places, a MAC held twice and a wrong entry count, and the fills on
# a rule that places a new MAC away from its places, and the fill check on a
# fill with one MAC changed.
# $(call refusal_expect_failure,CASE,COMMAND,PATTERNS)
define refusal_expect_failure
	@if $(2) > $(REFUSAL_BUILD)/$(1).log 2>&1; then \
	    cat $(REFUSAL_BUILD)/$(1).log; echo "$(1): the bad input passed"; exit 1; fi
	@for pattern in $(3); do \
	    grep -q -- "$$pattern" $(REFUSAL_BUILD)/$(1).log || { \
	        cat $(REFUSAL_BUILD)/$(1).log; echo "$(1): no failure at $$pattern"; exit 1; }; \
	done
	@grep -A3 '^FAIL' $(REFUSAL_BUILD)/$(1).log
	@echo "$(1): failed as it must"
endef

refusal-rate-selftest:
	@mkdir -p $(REFUSAL_BUILD)
	$(call refusal_expect_failure,refusal_vectors,$(PYTHON) scripts/refusal_rate.py vectors --llids 512 \
	    tests/cases/refusal_bad_vectors.txt,"FAIL  hash_512" "MAC 91b72265b1f5: vector h0 04f h1 03a")
	$(call refusal_expect_failure,refusal_table,$(PYTHON) scripts/refusal_rate.py table --llids 512 \
	    tests/cases/refusal_bad_table.txt,"FAIL  table_512" "index 300 not one of its places" \
	    "index 458 and at way 1" "5 entries for 4 accepted ONUs")
	@sed '0,/^[0-9a-f]/s/^\([0-9a-f]\{11\}\)./\1f/' $(REFUSAL_FILL) > $(REFUSAL_BUILD)/fill_bad.txt
	$(call refusal_expect_failure,refusal_fill,$(MAKE) --no-print-directory refusal-fill-check \
	    REFUSAL_FILL=$(REFUSAL_BUILD)/fill_bad.txt,"FAIL  fill" "fill_bad.txt is not the model's trace")
	$(call refusal_expect_failure,refusal_misplace,$(PYTHON) scripts/refusal_rate.py run --fills 1024:misplace \
	    --trials 3 --seed $(REFUSAL_SEED) --report $(REFUSAL_BUILD)/misplace.rst,"FAIL  fills_1024_misplace" \
	    "not one of its places")

.DEFAULT_GOAL := $(refusal_default_goal)
