# -----------------------------------------------------------------------------
# docs.mk : reStructuredText checks of the documents
# -----------------------------------------------------------------------------

docs_default_goal := $(.DEFAULT_GOAL)

DOCS_BUILD   := build/docs
DOCS_FOLDERS := doc runs
DOCS_BAD     := tests/cases/rst_bad.rst

.PHONY: check-docs check-docs-selftest

check-docs:
	$(PYTHON) scripts/check_rst.py $(DOCS_FOLDERS)

# The check must fail on the bad document, with a failure line for it.
check-docs-selftest:
	@mkdir -p $(DOCS_BUILD)
	@if $(PYTHON) scripts/check_rst.py $(DOCS_BAD) > $(DOCS_BUILD)/selftest.log 2>&1; then \
	    cat $(DOCS_BUILD)/selftest.log; echo "check-docs-selftest: the bad document passed"; exit 1; fi
	@grep -q "^FAIL  $(DOCS_BAD): .*(ERROR/3) Malformed table" $(DOCS_BUILD)/selftest.log || { \
	    cat $(DOCS_BUILD)/selftest.log; echo "check-docs-selftest: the bad document failed for another reason"; exit 1; }
	@grep "^FAIL" $(DOCS_BUILD)/selftest.log
	@echo "check-docs-selftest: the bad document failed as it must"

.DEFAULT_GOAL := $(docs_default_goal)
