# ----------------------------------------------------------------
# uneven.mk    Bench run of the uneven-block hit rate
# ----------------------------------------------------------------

UNEVEN_BUILD  ?= build/uneven
UNEVEN_TIME   ?= 120
UNEVEN_JSON    = python3 -c "import json; design = json.load(open('design.json')); print($(1))"
UNEVEN_RTL     = $(shell $(call UNEVEN_JSON,' '.join(design['files'])))
UNEVEN_TB      = $(shell $(call UNEVEN_JSON,' '.join(design['bench']['files'])))
UNEVEN_TOP     = $(shell $(call UNEVEN_JSON,design['bench']['top']))
UNEVEN_PERIOD  = $(shell $(call UNEVEN_JSON,design['clocks'][0]['period_ns']))
UNEVEN_MACROS  = $(shell python3 -c "import tomllib; print(' '.join(f for m in tomllib.load(open('signoff/hor.toml', 'rb'))['macro'] for f in m['model']))")

# The kit clock gate takes the project's own model, as in lint.
UNEVEN_CELLS   = macros/ICGx1_ASAP7_75t_R.v

.PHONY: rate-uneven

# ------------------------------------------------------------------
# Bench build
# ------------------------------------------------------------------

$(UNEVEN_BUILD)/obj/bench: $(UNEVEN_MACROS) $(UNEVEN_CELLS) $(UNEVEN_RTL) $(UNEVEN_TB) design.json signoff/hor.toml
	@mkdir -p $(UNEVEN_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(UNEVEN_BUILD)/obj -o bench --top-module $(UNEVEN_TOP) -Itb -Irtl \
	    $(UNEVEN_MACROS) $(UNEVEN_CELLS) $(UNEVEN_RTL) $(UNEVEN_TB) \
	    > $(UNEVEN_BUILD)/build.log 2>&1 || { tail -40 $(UNEVEN_BUILD)/build.log; exit 1; }

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

# The run passes only when its last bench line is BENCH PASS and no line
# says BENCH FAIL; a crash or the time limit fails it too.
rate-uneven: $(UNEVEN_BUILD)/obj/bench
	@timeout $(UNEVEN_TIME) $< +verilator+seed+1 +test=uneven +period_ns=$(UNEVEN_PERIOD) \
	    > $(UNEVEN_BUILD)/run.log 2>&1; status=$$?; \
	cat $(UNEVEN_BUILD)/run.log; \
	if [ $$status -ne 0 ]; then echo "rate-uneven: the run stopped with exit $$status"; exit 1; fi
	@if grep -q '^BENCH FAIL' $(UNEVEN_BUILD)/run.log; then echo "rate-uneven: the bench failed"; exit 1; fi
	@grep '^BENCH ' $(UNEVEN_BUILD)/run.log | tail -1 | grep -qx 'BENCH PASS' \
	    || { echo "rate-uneven: no BENCH PASS"; exit 1; }
