# ----------------------------------------------------------------
# uneven.mk    Bench runs of the uneven-block hit rate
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
# Runs
# ------------------------------------------------------------------

# Each run passes only when its last bench line is BENCH PASS and no line
# says BENCH FAIL. A crash or the time limit fails it too.
define UNEVEN_PLAY
failed=0; \
for run in $(1); do \
    name=$$(echo $$run | tr -d +); plusargs=$$(echo $$run | tr , ' '); \
    timeout $(UNEVEN_TIME) $(UNEVEN_BUILD)/obj/bench +verilator+seed+1 $$plusargs +period_ns=$(UNEVEN_PERIOD) \
        > $(UNEVEN_BUILD)/$$name.log 2>&1; status=$$?; \
    grep -E '^(FIGURE|BENCH|uneven|bound)' $(UNEVEN_BUILD)/$$name.log; \
    if [ $$status -ne 0 ]; then echo "$@: $$name stopped with exit $$status"; failed=1; \
    elif grep -q '^BENCH FAIL' $(UNEVEN_BUILD)/$$name.log; then echo "$@: $$name failed"; failed=1; \
    elif ! grep '^BENCH ' $(UNEVEN_BUILD)/$$name.log | tail -1 | grep -qx 'BENCH PASS'; then \
        echo "$@: $$name has no BENCH PASS"; failed=1; fi; \
done; \
exit $$failed
endef

# The uneven run and the two runs at the bound, as the sign-off's run
# list gives them
UNEVEN_RUNS = $(shell $(call UNEVEN_JSON,' '.join(a.replace(' ', ',') for a in design['bench']['plusargs'] if a.split()[0] in ('+test=uneven', '+test=bound'))))

rate-uneven: $(UNEVEN_BUILD)/obj/bench
	@if [ -z "$(UNEVEN_RUNS)" ]; then echo "rate-uneven: design.json lists no uneven or bound run"; exit 1; fi; \
	$(call UNEVEN_PLAY,$(UNEVEN_RUNS))
