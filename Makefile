# ----------------------------------------------------------------
# Makefile    Build, test and sign-off targets of Rombowline-HOR
# ----------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff run signoff/hor.toml
THREADS ?= 8

.PHONY: all ci bench lint signoff model-test xprop xprop-fails clean

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

all: bench

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL $(RTL) macros/*.v --top-module hor

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/bench

model-test:
	python3 -m pytest -q model/

# Four-state reset check in Icarus: no control output unknown after both resets.
$(BUILD)/xprop/xprop.vvp: tests/xprop/hor_xprop_tb.sv $(RTL) $(wildcard macros/*.v)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s hor_xprop_tb $^ 2>$(BUILD)/xprop/compile.log || { cat $(BUILD)/xprop/compile.log; exit 1; }

xprop: $(BUILD)/xprop/xprop.vvp
	vvp -n $< | tee $(BUILD)/xprop/xprop.log
	grep -q '^XPROP PASS' $(BUILD)/xprop/xprop.log

# The same check must fail when no reset is applied.
xprop-fails: $(BUILD)/xprop/xprop.vvp
	vvp -n $< +skip_reset > $(BUILD)/xprop/skip_reset.log
	grep -q '^XPROP FAIL' $(BUILD)/xprop/skip_reset.log
	@echo "the four-state check failed without reset, as it must"

# ------------------------------------------------------------------
# Flow and models
# ------------------------------------------------------------------

-include flow/flow.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/scan.mk
-include scripts/eco_checks.mk
-include scripts/hold_cells.mk
-include eco/eco.mk
-include tb/uneven.mk
-include tests/formal/formal.mk
-include tests/formal/saturate.mk
-include eco/metal/metal.mk
-include tests/sdc_views.mk
-include tests/formal/sram_gates.mk
-include tests/formal/gate_mutants.mk
-include model/model.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The function checks and the flow to placement run side by side, each in
# order, so that CI stays within 20 minutes.
CI_FUNCTION = lint xprop xprop-fails model-test hits-carry hits-carry-fails port-reset-mutant port-reset-mutant-fails \
              sram-gates sram-gates-fails gate-mutants gate-mutants-fails saturate saturate-fails metal-hits-carry bench metal-bench metal-early

.PHONY: ci-function metal-bench metal-early

# The metal levels' design and bench checks on the patched RTL and bench
metal-bench: metal-sources
	signoff run signoff/hor_metal.toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/metal-bench

# Early sign-off of both metal levels on the synthesis of the patched RTL
metal-early: metal-synth
	signoff run signoff/hor_metal.toml --early $(METAL_BUILD)/synth/hor.v --out $(BUILD)/signoff/metal-early > $(BUILD)/metal_early.log 2>&1 & p1=$$!; \
	signoff run signoff/hor_eco_metal.toml --early $(METAL_BUILD)/synth/hor.v --out $(BUILD)/signoff/eco-metal-early > $(BUILD)/eco_metal_early.log 2>&1 & p2=$$!; \
	rc=0; wait $$p1 || rc=1; wait $$p2 || rc=1; cat $(BUILD)/metal_early.log $(BUILD)/eco_metal_early.log; exit $$rc

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-flow

ci-function:
	$(MAKE) --no-print-directory -j 1 $(CI_FUNCTION)

# Every level from a clean checkout: the base to GDS and views, the late
# change by ECO on it with its own GDS and views, the metal change of each,
# the project's own checks of each, then the sign-off of all four levels.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. Every sign-off run goes
# ahead when another fails, and the target fails if any does.
BASE_CHECKS = gds views xprop xprop-fails model-test check-floorplan check-floorplan-fails lef-notch-test \
              check-vt-mix check-vt-mix-fails scan-shift scan-shift-fails \
              hits-carry hits-carry-fails port-reset-mutant port-reset-mutant-fails sram-gates sram-gates-fails gate-mutants gate-mutants-fails rate-uneven \
              hold-cells-base hold-cells-fails
ECO_CHECKS  = eco eco-checks compare-macros compare-macros-fails compare-clock-wires compare-clock-wires-fails \
              hold-cells-eco
METAL_CHECKS = metal saturate saturate-fails metal-hits-carry metal-checks
VIEW_CHECKS  = sdc-views sdc-views-fails

.PHONY: hold-cells-base hold-cells-eco

# Hold delay cells of each revision by end-point kind
hold-cells-base: $(FLOW_BUILD)/final/hor.odb
	$(MAKE) --no-print-directory hold-cells HOLD_NAME=base

hold-cells-eco: eco
	$(MAKE) --no-print-directory hold-cells HOLD_ODB=$(ECO_BUILD)/final/hor.odb HOLD_NAME=eco

.PHONY: eco-checks release

# The Vt mix and the scan shift of the late change's database and netlist
eco-checks: eco
	$(MAKE) --no-print-directory check-vt-mix CHECK_ODB=$(ECO_BUILD)/final/hor.odb
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD)/final/hor.v SCAN_BUILD=$(BUILD)/scan-eco

# Without --record the four sign-off runs go side by side, on SIGNOFF_J
# cores each, each into its own log that is printed when all end; with
# --record they go one after the other, since each writes the record.
LEVELS    = hor hor_eco hor_metal hor_eco_metal
SIGNOFF_J ?= 4
define signoff_levels
	rc=0; \
	if [ -n "$(findstring --record,$(1))" ]; then \
	  for level in $(LEVELS); do signoff run signoff/$$level.toml -j $(THREADS) $(1) || rc=1; done; \
	else \
	  pids=""; \
	  for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_J) $(1) > $(BUILD)/signoff_$$level.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || rc=1; done; \
	  for level in $(LEVELS); do cat $(BUILD)/signoff_$$level.log; done; \
	fi; \
	exit $$rc
endef

signoff: $(BASE_CHECKS) $(ECO_CHECKS) $(METAL_CHECKS) $(VIEW_CHECKS)
	$(call signoff_levels,$(SIGNOFF_ARGS))

# A release: the same builds and checks, every level judged against the
# release bars, with nothing open. A release run compares its figures with
# runs/signoff.csv and cannot record them: make signoff SIGNOFF_ARGS=--record
# writes the record first.
release: $(BASE_CHECKS) $(ECO_CHECKS) $(METAL_CHECKS) $(VIEW_CHECKS)
	$(call signoff_levels,--release)

clean:
	rm -rf $(BUILD)/*
