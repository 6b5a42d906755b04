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
-include tb/uneven.mk
-include tests/formal/formal.mk
-include model/model.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: lint xprop xprop-fails model-test hits-carry hits-carry-fails port-reset-mutant port-reset-mutant-fails bench ci-flow

# Every level from a clean checkout to GDS and views, then the sign-off and
# the project's own checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: gds views xprop xprop-fails model-test check-floorplan check-floorplan-fails lef-notch-test \
         check-vt-mix check-vt-mix-fails scan-shift scan-shift-fails \
         hits-carry hits-carry-fails port-reset-mutant port-reset-mutant-fails rate-uneven
	signoff run signoff/hor.toml -j $(THREADS) $(SIGNOFF_ARGS)

clean:
	rm -rf $(BUILD)/*
