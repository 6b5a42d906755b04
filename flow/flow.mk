# ----------------------------------------------------------------
# flow.mk    Make targets of the synthesis and placement stages
# ----------------------------------------------------------------

# Each stage rebuilds when the content of its inputs changes. A stage's
# inputs.sha holds their hashes and is rewritten only when they differ, so its
# date moves only then.

FLOW_BUILD ?= build/flow
EARLY_OUT  ?= build/signoff/early
PATTERNS   ?=
HOR_RTL    ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_ENV    = HOR_BUILD=$(FLOW_BUILD) HOR_RTL="$(HOR_RTL)" PATTERNS=$(PATTERNS)
OPENROAD    = $(FLOW_ENV) openroad -no_splash -exit

SYNTH_INPUTS     = $(HOR_RTL) flow/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/hor.v flow/floorplan.tcl flow/scan_replace.tcl flow/spares.tcl flow/spare_plan.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
PDN_INPUTS       = $(FLOW_BUILD)/floorplan/hor.odb flow/pdn.tcl flow/settings.tcl
PLACE_INPUTS     = $(FLOW_BUILD)/pdn/hor.odb flow/place.tcl flow/scan_stitch.tcl flow/settings.tcl $(wildcard constraints/*.sdc)

.PHONY: synth floorplan pdn place layout-picture check-floorplan check-floorplan-fails flow-stamp ci-flow
.DELETE_ON_ERROR:

synth:     $(FLOW_BUILD)/synth/hor.v
floorplan: $(FLOW_BUILD)/floorplan/hor.odb
pdn:       $(FLOW_BUILD)/pdn/hor.odb
place:     $(FLOW_BUILD)/place/hor.odb

# ----------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------

# $(call stamp,FILES,WORDS): hash FILES and WORDS into the target.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

flow-stamp:

$(FLOW_BUILD)/synth/inputs.sha: flow-stamp
	$(call stamp,$(SYNTH_INPUTS),PATTERNS=$(PATTERNS))

$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/hor.v flow-stamp
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/floorplan/hor.odb flow-stamp
	$(call stamp,$(PDN_INPUTS))

$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/pdn/hor.odb flow-stamp
	$(call stamp,$(PLACE_INPUTS))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

# A failed stage prints the end of its log.
$(FLOW_BUILD)/synth/hor.v: $(FLOW_BUILD)/synth/inputs.sha
	$(FLOW_ENV) yosys -c flow/synth.tcl > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@cat $(FLOW_BUILD)/synth/cells_by_unit.txt

$(FLOW_BUILD)/floorplan/hor.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/floorplan/floorplan.log 2>&1 || { tail -40 $(FLOW_BUILD)/floorplan/floorplan.log; exit 1; }
	@cat $(FLOW_BUILD)/floorplan/size.txt

$(FLOW_BUILD)/pdn/hor.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/pdn/pdn.log 2>&1 || { tail -40 $(FLOW_BUILD)/pdn/pdn.log; exit 1; }

$(FLOW_BUILD)/place/hor.odb: $(FLOW_BUILD)/place/inputs.sha
	$(OPENROAD) flow/place.tcl > $(FLOW_BUILD)/place/place.log 2>&1 || { tail -40 $(FLOW_BUILD)/place/place.log; exit 1; }
	@cat $(FLOW_BUILD)/place/summary.txt

# ----------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------

layout-picture: $(FLOW_BUILD)/place/hor.png

# The same session draws the congestion of a global route into hor_congestion.png.
$(FLOW_BUILD)/place/hor.png: $(FLOW_BUILD)/place/hor.odb flow/picture.tcl
	$(FLOW_ENV) xvfb-run -a openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/place/picture.log; exit 1; }

# The chains are checked as the clock-tree stage stitches them again. CI stops
# at placement, so it checks the chains of the placement stitch.
FLOORPLAN_ODB ?= $(FLOW_BUILD)/cts/hor.odb

check-floorplan: $(FLOORPLAN_ODB)
	$(FLOW_ENV) HOR_ODB=$< openroad -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on a copy with a macro turned away from its channel, a
# record pin moved to the south edge, a cell placed in the notch, a spare
# group removed and a spare input left floating.
check-floorplan-fails: $(FLOORPLAN_ODB)
	$(FLOW_ENV) HOR_ODB=$< HOR_BROKEN=$(FLOW_BUILD)/broken/hor.odb openroad -no_splash -exit tests/cases/break_floorplan.tcl
	@if $(FLOW_ENV) HOR_ODB=$(FLOW_BUILD)/broken/hor.odb openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/broken/check.log 2>&1; then \
	    echo "check_floorplan passed a broken floorplan"; exit 1; fi
	@for fault in orientation "pin side" notch; do \
	    grep -q "FAIL $$fault" $(FLOW_BUILD)/broken/check.log || { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@grep -q "FAIL spares: group 10 .* has no cells" $(FLOW_BUILD)/broken/check.log || { echo "check_floorplan missed: spare group removed"; exit 1; }
	@grep -q "FAIL spares: spare_g20_nand2_0/A is not tied" $(FLOW_BUILD)/broken/check.log || { echo "check_floorplan missed: spare input floating"; exit 1; }
	@echo "check_floorplan failed the broken copy, as it must"

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

# Synthesis to placement, the floorplan check and its failing case, then the
# early sign-off runs of both revisions on the placed database, each of which
# compares the locked limits first (its lock check). The stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-fails FLOORPLAN_ODB=$(FLOW_BUILD)/place/hor.odb
	signoff run signoff/hor.toml --early $(FLOW_BUILD)/place/hor.odb --out $(EARLY_OUT)
	signoff run signoff/hor_eco.toml --early $(FLOW_BUILD)/place/hor.odb --out $(EARLY_OUT)-eco
