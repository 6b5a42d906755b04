# ----------------------------------------------------------------
# Makefile    Build, test and sign-off targets of Rombowline-HOR
# ----------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff run signoff/hor.toml
THREADS ?= 8

.PHONY: all ci bench lint signoff model-test clean

all: bench

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    macros/*.v --top-module hor

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

model-test:
	python3 -m pytest -q model/

# ------------------------------------------------------------------
# Flow and models
# ------------------------------------------------------------------

-include flow/flow.mk
-include model/model.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: model-test bench

clean:
	rm -rf $(BUILD)/*
