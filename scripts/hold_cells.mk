# ----------------------------------------------------------------
# hold_cells.mk    Hold delay cell count by end-point kind
# ----------------------------------------------------------------

# HOLD_ODB is not a prerequisite, so that no count starts a stage of the
# flow, and a missing file fails the count. Name the report for the build,
# for example:
#   make hold-cells HOLD_ODB=build/eco/final/hor.odb HOLD_NAME=eco

HOLD_ODB   ?= build/flow/final/hor.odb
HOLD_NAME  ?= $(notdir $(patsubst %/final/hor.odb,%,$(HOLD_ODB)))
HOLD_BUILD ?= build/hold_cells
HOLD_OUT   ?= $(HOLD_BUILD)/$(HOLD_NAME).txt
HOLD_ROAD   = openroad -no_splash -threads 1 -exit

.PHONY: hold-cells hold-cells-fails

hold-cells:
	@mkdir -p $(dir $(HOLD_OUT))
	HOR_ODB=$(HOLD_ODB) $(HOLD_ROAD) scripts/hold_cells.tcl > $(HOLD_OUT) 2>&1 || { cat $(HOLD_OUT); exit 1; }
	@cat $(HOLD_OUT)

# The count must fail on a missing database and on a copy with one hold
# cell's output disconnected.
hold-cells-fails:
	@mkdir -p $(HOLD_BUILD)/broken
	@if HOR_ODB=$(HOLD_BUILD)/broken/missing.odb $(HOLD_ROAD) scripts/hold_cells.tcl > $(HOLD_BUILD)/broken/missing.log 2>&1; then \
	    cat $(HOLD_BUILD)/broken/missing.log; echo "hold_cells passed a missing database"; exit 1; fi
	@grep -q '^FAIL hold_cells: cannot read' $(HOLD_BUILD)/broken/missing.log || \
	    { cat $(HOLD_BUILD)/broken/missing.log; echo "hold_cells missed the missing database"; exit 1; }
	@grep '^FAIL hold_cells' $(HOLD_BUILD)/broken/missing.log
	HOR_ODB=$(HOLD_ODB) HOR_BROKEN=$(HOLD_BUILD)/broken/hor.odb $(HOLD_ROAD) tests/cases/open_hold_output.tcl \
	    > $(HOLD_BUILD)/broken/break.log 2>&1 || { tail -20 $(HOLD_BUILD)/broken/break.log; exit 1; }
	@if HOR_ODB=$(HOLD_BUILD)/broken/hor.odb $(HOLD_ROAD) scripts/hold_cells.tcl > $(HOLD_BUILD)/broken/check.log 2>&1; then \
	    cat $(HOLD_BUILD)/broken/check.log; echo "hold_cells passed an open hold cell"; exit 1; fi
	@grep -q '^unclassified .* output is open$$' $(HOLD_BUILD)/broken/check.log || \
	    { cat $(HOLD_BUILD)/broken/check.log; echo "hold_cells missed the open hold cell"; exit 1; }
	@grep -E '^(unclassified|FAIL hold_cells)' $(HOLD_BUILD)/broken/check.log
	@echo "hold_cells failed the missing database and the open copy, as it must"
