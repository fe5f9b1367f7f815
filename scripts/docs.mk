# -----------------------------------------------------------------------------
# docs.mk : reStructuredText and Markdown checks of the documents
# -----------------------------------------------------------------------------

docs_default_goal := $(.DEFAULT_GOAL)

DOCS_BUILD    := build/docs
DOCS_FOLDERS  := doc runs
DOCS_MARKDOWN := README.md
DOCS_BAD      := tests/cases/rst_bad.rst
DOCS_MD_BAD   := tests/cases/md_bad.md

.PHONY: check-docs check-docs-selftest

check-docs:
	$(PYTHON) scripts/check_rst.py $(DOCS_FOLDERS)
	$(PYTHON) scripts/check_markdown.py $(DOCS_MARKDOWN)

# Each check must fail on its bad document, with a failure line for it.
check-docs-selftest:
	@mkdir -p $(DOCS_BUILD)
	@if $(PYTHON) scripts/check_rst.py $(DOCS_BAD) > $(DOCS_BUILD)/selftest.log 2>&1; then \
	    cat $(DOCS_BUILD)/selftest.log; echo "check-docs-selftest: the bad document passed"; exit 1; fi
	@grep -q "^FAIL  $(DOCS_BAD): .*(ERROR/3) Malformed table" $(DOCS_BUILD)/selftest.log || { \
	    cat $(DOCS_BUILD)/selftest.log; echo "check-docs-selftest: the bad document failed for another reason"; exit 1; }
	@grep "^FAIL" $(DOCS_BUILD)/selftest.log
	@echo "check-docs-selftest: the bad document failed as it must"
	@if $(PYTHON) scripts/check_markdown.py $(DOCS_MD_BAD) > $(DOCS_BUILD)/selftest_markdown.log 2>&1; then \
	    cat $(DOCS_BUILD)/selftest_markdown.log; echo "check-docs-selftest: the bad Markdown table passed"; exit 1; fi
	@for pattern in "delimiter row has 4 cells, header row 3" "body row has 2 cells, header row 3"; do \
	    grep -q "^FAIL  $(DOCS_MD_BAD): line [0-9]*: $$pattern" $(DOCS_BUILD)/selftest_markdown.log || { \
	        cat $(DOCS_BUILD)/selftest_markdown.log; echo "check-docs-selftest: no failure at $$pattern"; exit 1; }; \
	done
	@grep "^FAIL" $(DOCS_BUILD)/selftest_markdown.log
	@echo "check-docs-selftest: the bad Markdown tables failed as they must"

.DEFAULT_GOAL := $(docs_default_goal)
