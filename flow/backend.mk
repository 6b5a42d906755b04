# ----------------------------------------------------------------
# backend.mk    Make targets from clock tree to hand-off views
# ----------------------------------------------------------------

# Included after flow.mk, whose stamp rule and FLOW_BUILD it uses. Each stage
# rebuilds when the content of its inputs changes.

SDC_FILES     = $(wildcard constraints/*.sdc)
CTS_INPUTS    = $(FLOW_BUILD)/place/hor.odb flow/cts.tcl flow/scan_restitch.tcl flow/reports.tcl flow/settings.tcl $(SDC_FILES)
GRT_INPUTS    = $(FLOW_BUILD)/cts/hor.odb flow/grt.tcl flow/reports.tcl flow/settings.tcl $(SDC_FILES)
DRT_INPUTS    = $(FLOW_BUILD)/grt/hor.odb flow/drt.tcl flow/settings.tcl
FIX_INPUTS    = $(FLOW_BUILD)/drt/hor.odb flow/fix.tcl flow/reports.tcl eco/reports.tcl flow/settings.tcl $(SDC_FILES)
SWAP_INPUTS   = $(FLOW_BUILD)/fix/hor.odb flow/swap.tcl flow/swap_apply.tcl flow/rvt.tcl flow/reports.tcl flow/settings.tcl $(SDC_FILES)
FINAL_INPUTS  = $(FLOW_BUILD)/swap/hor.odb flow/final.tcl flow/rvt.tcl flow/reports.tcl flow/settings.tcl $(SDC_FILES)
GDS_INPUTS    = $(FLOW_BUILD)/final/hor.def flow/gds.tcl flow/settings.tcl
VIEWS_INPUTS  = $(FLOW_BUILD)/final/hor.odb $(FLOW_BUILD)/final/hor.spef flow/views.tcl flow/rvt.tcl flow/settings.tcl $(SDC_FILES)

VIEWS = $(addprefix $(FLOW_BUILD)/views/,hor.lef hor.v hor.spef hor_func.sdc hor_shift.sdc hor_slow.lib hor_typ.lib hor_fast.lib)

.PHONY: cts grt drt fix swap final gds views lef-notch-test final-picture

cts:   $(FLOW_BUILD)/cts/hor.odb
grt:   $(FLOW_BUILD)/grt/hor.odb
drt:   $(FLOW_BUILD)/drt/hor.odb
fix:   $(FLOW_BUILD)/fix/hor.odb
swap:  $(FLOW_BUILD)/swap/hor.odb
final: $(FLOW_BUILD)/final/hor.odb
gds:   $(FLOW_BUILD)/final/hor.gds
views: $(VIEWS)

# ----------------------------------------------------------------
# Input hashes
# ----------------------------------------------------------------

$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/hor.odb flow-stamp
	$(call stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/grt/inputs.sha: $(FLOW_BUILD)/cts/hor.odb flow-stamp
	$(call stamp,$(GRT_INPUTS))

$(FLOW_BUILD)/drt/inputs.sha: $(FLOW_BUILD)/grt/hor.odb flow-stamp
	$(call stamp,$(DRT_INPUTS))

$(FLOW_BUILD)/fix/inputs.sha: $(FLOW_BUILD)/drt/hor.odb flow-stamp
	$(call stamp,$(FIX_INPUTS),THREADS=12)

$(FLOW_BUILD)/swap/inputs.sha: $(FLOW_BUILD)/fix/hor.odb flow-stamp
	$(call stamp,$(SWAP_INPUTS))

$(FLOW_BUILD)/final/inputs.sha: $(FLOW_BUILD)/swap/hor.odb flow-stamp
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_BUILD)/gds/inputs.sha: $(FLOW_BUILD)/final/hor.odb flow-stamp
	$(call stamp,$(GDS_INPUTS))

$(FLOW_BUILD)/views/inputs.sha: $(FLOW_BUILD)/final/hor.odb flow-stamp
	$(call stamp,$(VIEWS_INPUTS))

# ----------------------------------------------------------------
# Stages
# ----------------------------------------------------------------

# A failed stage prints the end of its log.
$(FLOW_BUILD)/cts/hor.odb: $(FLOW_BUILD)/cts/inputs.sha
	$(OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/cts/cts.log 2>&1 || { tail -40 $(FLOW_BUILD)/cts/cts.log; exit 1; }
	@cat $(FLOW_BUILD)/cts/summary.txt

$(FLOW_BUILD)/grt/hor.odb: $(FLOW_BUILD)/grt/inputs.sha
	$(OPENROAD) flow/grt.tcl > $(FLOW_BUILD)/grt/grt.log 2>&1 || { tail -40 $(FLOW_BUILD)/grt/grt.log; exit 1; }
	@cat $(FLOW_BUILD)/grt/summary.txt

$(FLOW_BUILD)/drt/hor.odb: $(FLOW_BUILD)/drt/inputs.sha
	$(OPENROAD) flow/drt.tcl > $(FLOW_BUILD)/drt/drt.log 2>&1 || { tail -40 $(FLOW_BUILD)/drt/drt.log; exit 1; }
	@cat $(FLOW_BUILD)/drt/summary.txt

# Slew repair on the extracted routed wires, with its own route of the
# nets it splits. The routed wires are extracted in a session of their
# own, since extraction rewrites the wires in memory and the router would
# then meet faults on nets that the repair never touched.
$(FLOW_BUILD)/fix/hor.odb: $(FLOW_BUILD)/fix/inputs.sha
	$(FLOW_ENV) HOR_FIX_STEP=extract openroad -no_splash -exit flow/fix.tcl > $(FLOW_BUILD)/fix/extract.log 2>&1 || { tail -40 $(FLOW_BUILD)/fix/extract.log; exit 1; }
	$(FLOW_ENV) HOR_THREADS=12 openroad -no_splash -exit flow/fix.tcl > $(FLOW_BUILD)/fix/fix.log 2>&1 || { tail -40 $(FLOW_BUILD)/fix/fix.log; exit 1; }
	@cat $(FLOW_BUILD)/fix/summary.txt

# The swaps are found on extracted timing and made on a fresh copy of the
# routed database, since extraction changes the database in memory.
$(FLOW_BUILD)/swap/hor.odb: $(FLOW_BUILD)/swap/inputs.sha
	$(OPENROAD) flow/swap.tcl > $(FLOW_BUILD)/swap/swap.log 2>&1 || { tail -40 $(FLOW_BUILD)/swap/swap.log; exit 1; }
	$(OPENROAD) flow/swap_apply.tcl > $(FLOW_BUILD)/swap/apply.log 2>&1 || { tail -40 $(FLOW_BUILD)/swap/apply.log; exit 1; }
	@cat $(FLOW_BUILD)/swap/summary.txt

# The final stage also writes the DEF, the netlist and the SPEF.
$(FLOW_BUILD)/final/hor.odb: $(FLOW_BUILD)/final/inputs.sha
	$(OPENROAD) flow/final.tcl > $(FLOW_BUILD)/final/final.log 2>&1 || { tail -40 $(FLOW_BUILD)/final/final.log; exit 1; }
	@cat $(FLOW_BUILD)/final/summary.txt

$(FLOW_BUILD)/final/hor.def $(FLOW_BUILD)/final/hor.spef: $(FLOW_BUILD)/final/hor.odb

$(FLOW_BUILD)/final/hor.gds: $(FLOW_BUILD)/gds/inputs.sha
	$(FLOW_ENV) tclsh flow/gds.tcl || { tail -20 $(FLOW_BUILD)/gds/stream.log; exit 1; }

# One session for each corner, the slow one first, which also writes the
# views that do not depend on the corner, then one for the SDC of each mode.
# The netlist and SPEF are copied with their dates, so every view is touched
# afterwards, or make would write the views again at each call.
$(VIEWS) &: $(FLOW_BUILD)/views/inputs.sha
	for corner in slow typ fast; do \
	    $(FLOW_ENV) HOR_CORNER=$$corner openroad -no_splash -exit flow/views.tcl > $(FLOW_BUILD)/views/views_$$corner.log 2>&1 \
	        || { tail -40 $(FLOW_BUILD)/views/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    $(FLOW_ENV) HOR_CORNER=slow HOR_MODE=$$mode openroad -no_splash -exit flow/views.tcl > $(FLOW_BUILD)/views/views_$$mode.log 2>&1 \
	        || { tail -40 $(FLOW_BUILD)/views/views_$$mode.log; exit 1; }; \
	done
	touch $(VIEWS)

final-picture: $(FLOW_BUILD)/final/hor.png

$(FLOW_BUILD)/final/hor.png: $(FLOW_BUILD)/final/hor.odb flow/picture_final.tcl
	$(FLOW_ENV) xvfb-run -a openroad -no_splash -gui -exit flow/picture_final.tcl > $(FLOW_BUILD)/final/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/final/picture.log; exit 1; }

# ----------------------------------------------------------------
# LEF notch test
# ----------------------------------------------------------------

# The test must pass the hand-off LEF and fail a LEF whose obstructions cover
# the notch and the hit pins.
lef-notch-test: $(FLOW_BUILD)/views/hor.lef
	python3 tests/lef_notch_test.py $<
	@if python3 tests/lef_notch_test.py tests/cases/lef_notch_blocked.lef > $(FLOW_BUILD)/views/notch_blocked.log; then \
	    echo "lef_notch_test passed a LEF that blocks the notch"; exit 1; fi
	@for fault in "FAIL notch" "FAIL pins"; do \
	    grep -q "$$fault" $(FLOW_BUILD)/views/notch_blocked.log || { echo "lef_notch_test missed: $$fault"; exit 1; }; done
	@echo "lef_notch_test failed the blocked LEF, as it must"
