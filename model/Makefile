# -----------------------------------------------------------------------------
# Makefile : protocol model checks with rumur
# -----------------------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -std=c11 -O2 -mcx16 -pthread
THREADS := 4
LIMIT   := 300
BUILD   ?= $(abspath $(CURDIR)/../build/model)

# -----------------------------------------------------------------------------
# Runs that must pass
# -----------------------------------------------------------------------------

RUNS := registration pipeline-llids pipeline-windows

registration.model      := registration.m
registration.set        :=
pipeline-llids.model    := pipeline.m
pipeline-llids.set      := SIZE=1
pipeline-windows.model  := pipeline.m
pipeline-windows.set    := SIZE=2

# -----------------------------------------------------------------------------
# Planted faults, each with the error that must stop its run
# -----------------------------------------------------------------------------

FAULTS := reg-forward-relocation reg-no-quarantine reg-no-queue reg-no-clear \
          reg-refusal-frees reg-short-quarantine \
          pipe-end-before-guard pipe-room-every-entry pipe-booking-next-free \
          pipe-lead-below-guard pipe-poll-after-write pipe-poll-beside-report \
          pipe-no-horizon pipe-sweep-over-ingest pipe-poll-after-retire

reg-forward-relocation.model   := registration.m
reg-forward-relocation.set     := BUG=1
reg-forward-relocation.expect  := table place and LLID point at each other
reg-no-quarantine.model        := registration.m
reg-no-quarantine.set          := BUG=2
reg-no-quarantine.expect       := a registered ONU holds its own LLID at the OLT
reg-no-queue.model             := registration.m
reg-no-queue.set               := BUG=3
reg-no-queue.expect            := registration descriptor accepted while reg_ctrl is busy
reg-no-clear.model             := registration.m
reg-no-clear.set               := BUG=4
reg-no-clear.expect            := residual belongs to the LLID's owner
reg-refusal-frees.model        := registration.m
reg-refusal-frees.set          := BUG=5
reg-refusal-frees.expect       := a registered ONU holds its own LLID at the OLT
reg-short-quarantine.model     := registration.m
reg-short-quarantine.set       := QUARANTINE=1
reg-short-quarantine.expect    := a registered ONU holds its own LLID at the OLT

pipe-end-before-guard.model    := pipeline.m
pipe-end-before-guard.set      := SIZE=2 BUG=1
pipe-end-before-guard.expect   := interval overlaps a reserved window plus guard
pipe-room-every-entry.model    := pipeline.m
pipe-room-every-entry.set      := SIZE=2 BUG=5
pipe-room-every-entry.expect   := interval overlaps a reserved window plus guard
pipe-booking-next-free.model   := pipeline.m
pipe-booking-next-free.set     := SIZE=2 BUG=7
pipe-booking-next-free.expect  := interval starts in the past
pipe-lead-below-guard.model    := pipeline.m
pipe-lead-below-guard.set      := SIZE=2 GUARD=2
pipe-lead-below-guard.expect   := window expired while a burst could still reach its guard
pipe-poll-after-write.model    := pipeline.m
pipe-poll-after-write.set      := SIZE=1 BUG=2
pipe-poll-after-write.expect   := poll committed on a superseded residual
pipe-poll-beside-report.model  := pipeline.m
pipe-poll-beside-report.set    := SIZE=1 BUG=8
pipe-poll-beside-report.expect := poll committed on a superseded residual
pipe-no-horizon.model          := pipeline.m
pipe-no-horizon.set            := SIZE=1 BUG=3
pipe-no-horizon.expect         := next-free stays within the horizon
pipe-sweep-over-ingest.model   := pipeline.m
pipe-sweep-over-ingest.set     := SIZE=1 BUG=4
pipe-sweep-over-ingest.expect  := sweep overwrote a newer ingest write
pipe-poll-after-retire.model   := pipeline.m
pipe-poll-after-retire.set     := SIZE=1 BUG=6
pipe-poll-after-retire.expect  := poll grant for an LLID that is not registered

# -----------------------------------------------------------------------------
# Revision B of the 1,024-LLID derivative: the second search
# -----------------------------------------------------------------------------

RUNS   += registration-b
FAULTS += regb-restart-queue-head regb-move-during-walk

registration-b.model            := registration_b.m
registration-b.set              :=

regb-restart-queue-head.model   := registration_b.m
regb-restart-queue-head.set     := BUG=1
regb-restart-queue-head.expect  := a MAC's next REGISTER_REQ finds it with its LLID
regb-move-during-walk.model     := registration_b.m
regb-move-during-walk.set       := BUG=4
regb-move-during-walk.expect    := table place and LLID point at each other

# These two faults break no property: the ONU is refused and later registers.
# Each must instead lose the first cover point named here.
MISSES := regb-restart-same-order regb-no-second-search

regb-restart-same-order.model   := registration_b.m
regb-restart-same-order.set     := BUG=2
regb-restart-same-order.expect  := first search ends at the move bound, second places the ONU
regb-no-second-search.model     := registration_b.m
regb-no-second-search.set       := BUG=3
regb-no-second-search.expect    := second search after a dead end

# -----------------------------------------------------------------------------
# Recipes
# -----------------------------------------------------------------------------

constant_name  = $(firstword $(subst =, ,$(1)))
constant_value = $(lastword $(subst =, ,$(1)))

# Copy the model with its constants set, then build the verifier.  A constant
# that is not found stops the run, so a variant never checks the base model.
define build
	@mkdir -p $(BUILD)
	@cp $($(1).model) $(BUILD)/$(1).m
	@$(foreach s,$($(1).set),sed -i 's/^\(  $(call constant_name,$(s)) *: *\)[^;]*;/\1$(call constant_value,$(s));/' $(BUILD)/$(1).m && grep -q '^  $(call constant_name,$(s)) *: *$(call constant_value,$(s));' $(BUILD)/$(1).m || { echo "$(1): constant $(call constant_name,$(s)) not found"; exit 1; };)
	@cd $(BUILD) && $(RUMUR) --quiet --threads $(THREADS) --pack-state off --output $(1).c $(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
endef

define run
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(1).log | tail -n 1); \
	error=$$(sed -n '/error trace for/{n;n;s/^[[:space:]]*//;p;q}' $(BUILD)/$(1).log); \
	missed=$$(grep -c 'not hit' $(BUILD)/$(1).log); \
	echo "$$status|$$seconds|$$states|$$error|$$missed" > $(BUILD)/$(1).result
endef

define check
	$(call build,$(1))
	$(call run,$(1))
	@IFS='|' read status seconds states error missed < $(BUILD)/$(1).result; \
	if [ "$$status" = 0 ]; then \
	  printf '%-26s pass  %9s states  %4s s\n' $(1) "$$states" "$$seconds"; \
	elif [ "$$status" = 124 ]; then \
	  printf '%-26s FAIL  over the limit of $(LIMIT) s\n' $(1); exit 1; \
	elif [ -n "$$error" ]; then \
	  printf '%-26s FAIL  %s (trace in %s)\n' $(1) "$$error" $(BUILD)/$(1).log; exit 1; \
	else \
	  printf '%-26s FAIL  %s cover points not hit, exit %s\n' $(1) "$$missed" "$$status"; exit 1; \
	fi
endef

define expect_failure
	$(call build,$(1))
	$(call run,$(1))
	@IFS='|' read status seconds states error missed < $(BUILD)/$(1).result; \
	case "$$error" in \
	  *"$($(1).expect)"*) printf '%-26s fails as planted: %s\n' $(1) "$$error" ;; \
	  *) printf '%-26s SELFTEST FAIL: expected "%s", got exit %s "%s"\n' $(1) "$($(1).expect)" "$$status" "$$error"; exit 1 ;; \
	esac
endef

define expect_missed
	$(call build,$(1))
	$(call run,$(1))
	@IFS='|' read status seconds states error missed < $(BUILD)/$(1).result; \
	cover=$$(sed -n 's/^[[:space:]]*cover "\(.*\)" not hit$$/\1/p' $(BUILD)/$(1).log | head -n 1); \
	if [ -z "$$error" ] && [ "$$cover" = "$($(1).expect)" ]; then \
	  printf '%-26s fails as planted: %s, not hit\n' $(1) "$$cover"; \
	else \
	  printf '%-26s SELFTEST FAIL: expected "%s" not hit, got exit %s "%s" "%s"\n' $(1) "$($(1).expect)" "$$status" "$$error" "$$cover"; exit 1; \
	fi
endef

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: all selftest tool clean $(RUNS) $(FAULTS) $(MISSES)

all: $(RUNS)

selftest: $(FAULTS)

tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: install the Debian package rumur"; exit 1; }
	@$(RUMUR) --version

$(RUNS): | tool
	$(call check,$@)

$(FAULTS): | tool
	$(call expect_failure,$@)

selftest: $(MISSES)

$(MISSES): | tool
	$(call expect_missed,$@)

clean:
	rm -rf $(BUILD)
