# ----------------------------------------------------------------
# metal.mk    Metal-only change of both revisions
# ----------------------------------------------------------------

# Included after flow.mk and backend.mk, whose stamp rule it uses. Each
# revision's final database is taken by content and is not a prerequisite,
# so these targets never start the base flow or the late change.

METAL_BUILD   ?= build/metal
METAL_SRC     := $(METAL_BUILD)/src
METAL_THREADS ?= 12
METAL_PATCHES := eco/metal/hor_rtl.patch eco/metal/hor_tb.patch
METAL_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/metal/design.json'))['files']))")
METAL_COMMON   = eco/reports.tcl flow/settings.tcl flow/reports.tcl flow/rvt.tcl

METAL_START_base := build/flow/final
METAL_START_eco  := build/eco/final
METAL_SDC_base   := constraints/hor_func.sdc
METAL_SDC_eco    := eco/hor_eco_func.sdc
METAL_SHIFT_base := constraints/hor_shift.sdc
METAL_SHIFT_eco  := eco/hor_eco_shift.sdc

.PHONY: metal-sources metal-synth metal metal-base metal-eco metal-checks metal-lef-notch-test \
        compare-wires compare-wires-fails compare-masks compare-masks-fails metal-scan-shift

# ----------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------

# The frozen RTL and the locked bench are copied, and the change is applied
# to the copies only.
metal-sources: $(METAL_SRC)/patched

$(METAL_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(METAL_PATCHES)
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -p0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal/hor_rtl.patch
	patch -p0 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal/hor_tb.patch
	@touch $@

# The metal levels are proved against the synthesis of the patched RTL.
metal-synth: $(METAL_BUILD)/synth/hor.v

$(METAL_BUILD)/synth/inputs.sha: $(METAL_SRC)/patched flow-stamp
	$(call stamp,$(METAL_RTL) flow/synth.tcl flow/settings.tcl)

$(METAL_BUILD)/synth/hor.v: $(METAL_BUILD)/synth/inputs.sha
	HOR_BUILD=$(METAL_BUILD) HOR_RTL="$(METAL_RTL)" PATTERNS= yosys -c flow/synth.tcl > $(METAL_BUILD)/synth/synth.log 2>&1 \
	    || { tail -40 $(METAL_BUILD)/synth/synth.log; exit 1; }

# ----------------------------------------------------------------
# Steps of one revision
# ----------------------------------------------------------------

# $(call metal_steps,REVISION): start, change, route, final, GDS and views.
define metal_steps
$(METAL_BUILD)/$(1)/start/inputs.sha: flow-stamp
	$$(call stamp,$(addprefix $(METAL_START_$(1))/,hor.odb hor.spef hor.v hor.def hor.gds))

$(METAL_BUILD)/$(1)/start/hor.odb: $(METAL_BUILD)/$(1)/start/inputs.sha
	cp $(addprefix $(METAL_START_$(1))/,hor.odb hor.spef hor.v hor.def hor.gds) $$(@D)/

$(METAL_BUILD)/$(1)/change/inputs.sha: $(METAL_BUILD)/$(1)/start/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/start/hor.odb eco/metal/change.tcl eco/metal/find_change.py $(METAL_COMMON) $(METAL_SDC_$(1)))

# The change is found in the start's netlist by function, then made with
# the spare cells nearest to it.
$(METAL_BUILD)/$(1)/change/hor.odb: $(METAL_BUILD)/$(1)/change/inputs.sha
	python3 eco/metal/find_change.py $(METAL_BUILD)/$(1)/start/hor.v --def $(METAL_BUILD)/$(1)/start/hor.def \
	    > $$(@D)/change.json 2> $$(@D)/find_change.log || { tail -20 $$(@D)/find_change.log; exit 1; }
	HOR_BUILD=$(METAL_BUILD)/$(1) HOR_SDC=$(METAL_SDC_$(1)) openroad -no_splash -threads 4 -exit eco/metal/change.tcl \
	    > $$(@D)/change.log 2>&1 || { tail -40 $$(@D)/change.log; exit 1; }
	@cat $$(@D)/spares.txt $$(@D)/summary.txt

$(METAL_BUILD)/$(1)/route/inputs.sha: $(METAL_BUILD)/$(1)/change/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/change/hor.odb eco/route.tcl eco/reports.tcl flow/settings.tcl,THREADS=$(METAL_THREADS))

# Every net outside the change is held fixed through the route.
$(METAL_BUILD)/$(1)/route/hor.odb: $(METAL_BUILD)/$(1)/route/inputs.sha
	HOR_BUILD=$(METAL_BUILD)/$(1) HOR_THREADS=$(METAL_THREADS) HOR_HOLD_ALL=1 HOR_ECO_STAGE=route \
	    HOR_ECO_INPUT=$(METAL_BUILD)/$(1)/change openroad -no_splash -exit eco/route.tcl \
	    > $$(@D)/route.log 2>&1 || { tail -40 $$(@D)/route.log; exit 1; }
	@cat $$(@D)/route.txt

$(METAL_BUILD)/$(1)/final/inputs.sha: $(METAL_BUILD)/$(1)/route/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/route/hor.odb eco/final.tcl eco/reports.tcl flow/settings.tcl flow/rvt.tcl)

$(METAL_BUILD)/$(1)/final/hor.odb: $(METAL_BUILD)/$(1)/final/inputs.sha
	HOR_BUILD=$(METAL_BUILD)/$(1) HOR_FINAL_INPUT=$(METAL_BUILD)/$(1)/route openroad -no_splash -exit eco/final.tcl \
	    > $$(@D)/final.log 2>&1 || { tail -40 $$(@D)/final.log; exit 1; }

$(METAL_BUILD)/$(1)/final/hor.def $(METAL_BUILD)/$(1)/final/hor.spef $(METAL_BUILD)/$(1)/final/hor.v: $(METAL_BUILD)/$(1)/final/hor.odb

$(METAL_BUILD)/$(1)/gds/inputs.sha: $(METAL_BUILD)/$(1)/final/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/final/hor.def flow/gds.tcl flow/settings.tcl)

$(METAL_BUILD)/$(1)/final/hor.gds: $(METAL_BUILD)/$(1)/gds/inputs.sha
	HOR_BUILD=$(METAL_BUILD)/$(1) tclsh flow/gds.tcl || { tail -20 $(METAL_BUILD)/$(1)/gds/stream.log; exit 1; }

$(METAL_BUILD)/$(1)/views/inputs.sha: $(METAL_BUILD)/$(1)/final/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/final/hor.odb $(METAL_BUILD)/$(1)/final/hor.spef flow/views.tcl flow/rvt.tcl flow/settings.tcl \
	    $(METAL_SDC_$(1)) $(METAL_SHIFT_$(1)) $(wildcard constraints/*.sdc))

# One session for each corner and one for the SDC of each mode, as for the
# revisions themselves.
$(addprefix $(METAL_BUILD)/$(1)/views/,hor.lef hor.v hor.spef hor_func.sdc hor_shift.sdc hor_slow.lib hor_typ.lib hor_fast.lib) &: $(METAL_BUILD)/$(1)/views/inputs.sha
	for corner in slow typ fast; do \
	    HOR_BUILD=$(METAL_BUILD)/$(1) HOR_SDC=$(METAL_SDC_$(1)) HOR_CORNER=$$$$corner openroad -no_splash -exit flow/views.tcl \
	        > $(METAL_BUILD)/$(1)/views/views_$$$$corner.log 2>&1 || { tail -40 $(METAL_BUILD)/$(1)/views/views_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    HOR_BUILD=$(METAL_BUILD)/$(1) HOR_SDC=$(METAL_SDC_$(1)) HOR_SDC_SHIFT=$(METAL_SHIFT_$(1)) HOR_CORNER=slow HOR_MODE=$$$$mode \
	        openroad -no_splash -exit flow/views.tcl \
	        > $(METAL_BUILD)/$(1)/views/views_$$$$mode.log 2>&1 || { tail -40 $(METAL_BUILD)/$(1)/views/views_$$$$mode.log; exit 1; }; \
	done
	touch $(addprefix $(METAL_BUILD)/$(1)/views/,hor.lef hor.v hor.spef hor_func.sdc hor_shift.sdc hor_slow.lib hor_typ.lib hor_fast.lib)

$(METAL_BUILD)/$(1)/paths/inputs.sha: $(METAL_BUILD)/$(1)/final/hor.odb flow-stamp
	$$(call stamp,$(METAL_BUILD)/$(1)/final/hor.odb $(METAL_BUILD)/$(1)/final/hor.spef eco/metal/paths.tcl $(METAL_COMMON) $(METAL_SDC_$(1)))

# Extracted timing of the changed paths at SS, TT and FF.
$(METAL_BUILD)/$(1)/paths/paths.txt: $(METAL_BUILD)/$(1)/paths/inputs.sha
	HOR_BUILD=$(METAL_BUILD)/$(1) HOR_SDC=$(METAL_SDC_$(1)) openroad -no_splash -threads 4 -exit eco/metal/paths.tcl \
	    > $(METAL_BUILD)/$(1)/paths/paths.log 2>&1 || { tail -40 $(METAL_BUILD)/$(1)/paths/paths.log; exit 1; }
	@cat $$@

metal-$(1): $(METAL_BUILD)/$(1)/final/hor.gds $(addprefix $(METAL_BUILD)/$(1)/views/,hor.lef hor.v hor.spef hor_func.sdc hor_shift.sdc hor_slow.lib hor_typ.lib hor_fast.lib) \
            $(METAL_BUILD)/$(1)/paths/paths.txt
endef

$(eval $(call metal_steps,base))
$(eval $(call metal_steps,eco))

metal: metal-sources metal-synth metal-base metal-eco

# ----------------------------------------------------------------
# Checks of both metal revisions
# ----------------------------------------------------------------

METAL_CHECK_BUILD ?= build/checks/metal
METAL_ROAD         = openroad -no_splash -threads 2 -exit

# The changed nets are those routed again and those whose last load the
# change moved away, which lose their wire.
define changed_nets
	python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
	    moved = [r["from"] for c in plan["counters"].values() for r in c["change"]["reconnect"]] + \
	            [r["from"] for c in plan["id"]["changes"].values() for r in c["reconnect"]]; \
	    print("\n".join(sorted(set(open(sys.argv[2]).read().split() + moved))))' \
	    $(METAL_BUILD)/$(1)/change/change.json $(METAL_BUILD)/$(1)/change/rerouted.txt > $(METAL_BUILD)/$(1)/change/changed.txt
endef

compare-wires:
	$(call changed_nets,base)
	$(call changed_nets,eco)
	@for revision in base eco; do \
	    start=$$( [ $$revision = base ] && echo $(METAL_START_base) || echo $(METAL_START_eco) ); \
	    HOR_BASE_ODB=$$start/hor.odb HOR_ECO_ODB=$(METAL_BUILD)/$$revision/final/hor.odb \
	        HOR_CHANGED=$(METAL_BUILD)/$$revision/change/changed.txt $(METAL_ROAD) scripts/compare_wires.tcl \
	        > $(METAL_BUILD)/$$revision/compare_wires.log 2>&1; rc=$$?; \
	    grep -E '^(PASS|FAIL)' $(METAL_BUILD)/$$revision/compare_wires.log; \
	    [ $$rc -eq 0 ] || exit 1; done

# The check must fail on a copy of the base's metal revision with one
# signal wire outside the change drawn a track east.
compare-wires-fails:
	$(call changed_nets,base)
	@mkdir -p $(METAL_CHECK_BUILD)/wires
	HOR_ODB=$(METAL_BUILD)/base/final/hor.odb HOR_BROKEN=$(METAL_CHECK_BUILD)/wires/hor.odb \
	    HOR_CHANGED=$(METAL_BUILD)/base/change/changed.txt $(METAL_ROAD) tests/cases/move_signal_wire.tcl \
	    > $(METAL_CHECK_BUILD)/wires/break.log 2>&1 || { tail -20 $(METAL_CHECK_BUILD)/wires/break.log; exit 1; }
	@if HOR_BASE_ODB=$(METAL_START_base)/hor.odb HOR_ECO_ODB=$(METAL_CHECK_BUILD)/wires/hor.odb \
	    HOR_CHANGED=$(METAL_BUILD)/base/change/changed.txt $(METAL_ROAD) scripts/compare_wires.tcl \
	    > $(METAL_CHECK_BUILD)/wires/check.log 2>&1; then \
	    cat $(METAL_CHECK_BUILD)/wires/check.log; echo "compare_wires passed a moved signal wire"; exit 1; fi
	@grep -q '^FAIL wires: net .* first change at entry' $(METAL_CHECK_BUILD)/wires/check.log || \
	    { cat $(METAL_CHECK_BUILD)/wires/check.log; echo "compare_wires missed the moved wire"; exit 1; }
	@grep -h 'drawn again' $(METAL_CHECK_BUILD)/wires/break.log
	@grep '^FAIL' $(METAL_CHECK_BUILD)/wires/check.log
	@echo "compare_wires failed the moved copy, as it must"

compare-masks:
	@for revision in base eco; do \
	    start=$$( [ $$revision = base ] && echo $(METAL_START_base) || echo $(METAL_START_eco) ); \
	    $(PYTHON_EXE) scripts/compare_masks.py $$start/hor.gds $(METAL_BUILD)/$$revision/final/hor.gds \
	        > $(METAL_BUILD)/$$revision/compare_masks.txt 2>&1; rc=$$?; \
	    echo "$$revision: $$(grep -h '^masks that differ' $(METAL_BUILD)/$$revision/compare_masks.txt)"; \
	    grep -h '^\(PASS\|FAIL\)' $(METAL_BUILD)/$$revision/compare_masks.txt; \
	    [ $$rc -eq 0 ] || exit 1; done

# The check must fail on a copy of the base's metal GDS with one cell moved.
compare-masks-fails:
	@mkdir -p $(METAL_CHECK_BUILD)/masks
	$(PYTHON_EXE) tests/cases/move_gds_cell.py $(METAL_BUILD)/base/final/hor.gds $(METAL_CHECK_BUILD)/masks/hor.gds
	@if $(PYTHON_EXE) scripts/compare_masks.py $(METAL_START_base)/hor.gds $(METAL_CHECK_BUILD)/masks/hor.gds \
	    > $(METAL_CHECK_BUILD)/masks/check.txt 2>&1; then \
	    cat $(METAL_CHECK_BUILD)/masks/check.txt; echo "compare_masks passed a moved cell"; exit 1; fi
	@grep -q '^FAIL masks: .* below the first metal differ' $(METAL_CHECK_BUILD)/masks/check.txt || \
	    { cat $(METAL_CHECK_BUILD)/masks/check.txt; echo "compare_masks missed the moved cell"; exit 1; }
	@grep 'FAIL' $(METAL_CHECK_BUILD)/masks/check.txt
	@echo "compare_masks failed the moved copy, as it must"

# Scan shift through every chain of both metal netlists
metal-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_BUILD)/base/final/hor.v SCAN_BUILD=build/scan-metal
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_BUILD)/eco/final/hor.v SCAN_BUILD=build/scan-eco-metal

metal-lef-notch-test:
	python3 tests/lef_notch_test.py $(METAL_BUILD)/base/views/hor.lef
	python3 tests/lef_notch_test.py $(METAL_BUILD)/eco/views/hor.lef

metal-checks: compare-wires compare-wires-fails compare-masks compare-masks-fails metal-scan-shift metal-lef-notch-test
