# ----------------------------------------------------------------
# eco.mk    Make targets of the late change
# ----------------------------------------------------------------

# Included after flow.mk and backend.mk, whose stamp rule it uses. Each step
# rebuilds when the content of its inputs changes. The base is taken by
# content from ECO_BASE and is not a prerequisite, so these targets never
# start the base flow: make final comes first.

ECO_BUILD   ?= build/eco
ECO_BASE    ?= build/flow/final
ECO_THREADS ?= 12
ECO_ENV      = HOR_BUILD=$(ECO_BUILD) HOR_THREADS=$(ECO_THREADS) HOR_SDC=eco/hor_eco_func.sdc
ECO_ROAD     = $(ECO_ENV) openroad -no_splash -exit

ECO_SDC      = eco/hor_eco_func.sdc eco/hor_eco_shift.sdc $(wildcard constraints/*.sdc)
ECO_COMMON   = eco/reports.tcl flow/settings.tcl flow/reports.tcl flow/rvt.tcl
ECO_MEASURE  = eco/measure.tcl $(ECO_COMMON) $(ECO_SDC)

START_INPUTS  = $(ECO_BASE)/hor.odb $(ECO_BASE)/hor.spef
PINS_INPUTS   = $(ECO_BUILD)/start/hor.odb eco/pins.tcl $(ECO_COMMON) $(ECO_SDC)
ROUTE_INPUTS  = $(ECO_BUILD)/pins/hor.odb eco/route.tcl eco/reports.tcl flow/settings.tcl
REPAIR_INPUTS = $(ECO_BUILD)/route/hor.odb eco/hold.tcl $(ECO_COMMON) $(ECO_SDC)
HOLD_INPUTS   = $(ECO_BUILD)/hold_repair/hor.odb eco/route.tcl eco/reports.tcl flow/settings.tcl
ECO_FINAL_INPUTS = $(ECO_BUILD)/hold/hor.odb eco/final.tcl eco/reports.tcl flow/settings.tcl flow/rvt.tcl
ECO_GDS_INPUTS   = $(ECO_BUILD)/final/hor.def flow/gds.tcl flow/settings.tcl
ECO_VIEWS_INPUTS = $(ECO_BUILD)/final/hor.odb $(ECO_BUILD)/final/hor.spef flow/views.tcl flow/rvt.tcl flow/settings.tcl $(ECO_SDC)

ECO_VIEWS = $(addprefix $(ECO_BUILD)/views/,hor.lef hor.v hor.spef hor_func.sdc hor_shift.sdc hor_slow.lib hor_typ.lib hor_fast.lib)

.PHONY: eco eco-start eco-pins eco-route eco-hold eco-final eco-gds eco-views eco-lef-notch-test

eco:       eco-pins eco-route eco-hold eco-final eco-gds eco-views eco-lef-notch-test
eco-start: $(ECO_BUILD)/start/measure.txt
eco-pins:  $(ECO_BUILD)/pins/measure.txt
eco-route: $(ECO_BUILD)/route/measure.txt
eco-hold:  $(ECO_BUILD)/hold/measure.txt
eco-final: $(ECO_BUILD)/final/measure.txt
eco-gds:   $(ECO_BUILD)/final/hor.gds
eco-views: $(ECO_VIEWS)

# ----------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------

$(ECO_BUILD)/start/inputs.sha: flow-stamp
	$(call stamp,$(START_INPUTS))

$(ECO_BUILD)/pins/inputs.sha: $(ECO_BUILD)/start/hor.odb flow-stamp
	$(call stamp,$(PINS_INPUTS))

$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/pins/hor.odb flow-stamp
	$(call stamp,$(ROUTE_INPUTS),THREADS=$(ECO_THREADS))

$(ECO_BUILD)/hold_repair/inputs.sha: $(ECO_BUILD)/route/hor.odb flow-stamp
	$(call stamp,$(REPAIR_INPUTS))

$(ECO_BUILD)/hold/inputs.sha: $(ECO_BUILD)/hold_repair/hor.odb flow-stamp
	$(call stamp,$(HOLD_INPUTS),THREADS=$(ECO_THREADS))

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/hold/hor.odb flow-stamp
	$(call stamp,$(ECO_FINAL_INPUTS))

$(ECO_BUILD)/gds/inputs.sha: $(ECO_BUILD)/final/hor.odb flow-stamp
	$(call stamp,$(ECO_GDS_INPUTS))

$(ECO_BUILD)/views/inputs.sha: $(ECO_BUILD)/final/hor.odb flow-stamp
	$(call stamp,$(ECO_VIEWS_INPUTS))

# ----------------------------------------------------------------
# Steps
# ----------------------------------------------------------------

# The base's database and parasitics are copied, so that a new base run
# cannot change them under the late change.
$(ECO_BUILD)/start/hor.odb: $(ECO_BUILD)/start/inputs.sha
	cp $(ECO_BASE)/hor.odb $(ECO_BASE)/hor.spef $(@D)/

$(ECO_BUILD)/pins/hor.odb: $(ECO_BUILD)/pins/inputs.sha
	HOR_BASE=$(ECO_BUILD)/start $(ECO_ROAD) eco/pins.tcl > $(@D)/pins.log 2>&1 || { tail -40 $(@D)/pins.log; exit 1; }
	@cat $(@D)/summary.txt

$(ECO_BUILD)/route/hor.odb: $(ECO_BUILD)/route/inputs.sha
	HOR_ECO_STAGE=route HOR_ECO_INPUT=$(ECO_BUILD)/pins $(ECO_ROAD) eco/route.tcl > $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }
	@cat $(@D)/route.txt

# Hold repair and its route are two sessions, each with its database.
$(ECO_BUILD)/hold_repair/hor.odb: $(ECO_BUILD)/hold_repair/inputs.sha
	$(ECO_ROAD) eco/hold.tcl > $(@D)/hold.log 2>&1 || { tail -40 $(@D)/hold.log; exit 1; }
	@cat $(@D)/summary.txt

$(ECO_BUILD)/hold/hor.odb: $(ECO_BUILD)/hold/inputs.sha
	HOR_ECO_STAGE=hold HOR_ECO_INPUT=$(ECO_BUILD)/hold_repair $(ECO_ROAD) eco/route.tcl > $(@D)/route.log 2>&1 || { tail -40 $(@D)/route.log; exit 1; }
	@cat $(@D)/route.txt

# The final step also writes the DEF, the netlist and the SPEF.
$(ECO_BUILD)/final/hor.odb: $(ECO_BUILD)/final/inputs.sha
	$(ECO_ROAD) eco/final.tcl > $(@D)/final.log 2>&1 || { tail -40 $(@D)/final.log; exit 1; }

$(ECO_BUILD)/final/hor.def $(ECO_BUILD)/final/hor.spef $(ECO_BUILD)/final/hor.v: $(ECO_BUILD)/final/hor.odb

$(ECO_BUILD)/final/hor.gds: $(ECO_BUILD)/gds/inputs.sha
	$(ECO_ENV) tclsh flow/gds.tcl || { tail -20 $(ECO_BUILD)/gds/stream.log; exit 1; }

# One session for each corner, the slow one first, which also writes the
# views that do not depend on the corner, then one for the SDC of each mode.
# The netlist and SPEF are copied with their dates, so every view is touched
# afterwards.
$(ECO_VIEWS) &: $(ECO_BUILD)/views/inputs.sha
	for corner in slow typ fast; do \
	    $(ECO_ENV) HOR_CORNER=$$corner openroad -no_splash -exit flow/views.tcl > $(ECO_BUILD)/views/views_$$corner.log 2>&1 \
	        || { tail -40 $(ECO_BUILD)/views/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    $(ECO_ENV) HOR_SDC_SHIFT=eco/hor_eco_shift.sdc HOR_CORNER=slow HOR_MODE=$$mode openroad -no_splash -exit flow/views.tcl \
	        > $(ECO_BUILD)/views/views_$$mode.log 2>&1 || { tail -40 $(ECO_BUILD)/views/views_$$mode.log; exit 1; }; \
	done
	touch $(ECO_VIEWS)

eco-lef-notch-test: $(ECO_BUILD)/views/hor.lef
	python3 tests/lef_notch_test.py $<

# ----------------------------------------------------------------
# Figures of each step
# ----------------------------------------------------------------

# Extracted timing in both modes at the SS, TT and FF corners, the paths
# through the changed ports, and the instances and clock network against
# the base.
$(ECO_BUILD)/start/measure.txt: $(ECO_BUILD)/start/hor.odb $(ECO_MEASURE)
	HOR_ECO_STAGE=start $(ECO_ROAD) eco/measure.tcl > $(@D)/measure.log 2>&1 || { tail -40 $(@D)/measure.log; exit 1; }
	@cat $@

$(ECO_BUILD)/%/measure.txt: $(ECO_BUILD)/%/hor.odb $(ECO_BUILD)/start/measure.txt $(ECO_MEASURE)
	HOR_ECO_STAGE=$* $(ECO_ROAD) eco/measure.tcl > $(@D)/measure.log 2>&1 || { tail -40 $(@D)/measure.log; exit 1; }
	@cat $@
