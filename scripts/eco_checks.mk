# ----------------------------------------------------------------
# eco_checks.mk    Macro and clock wire checks of the late change
# ----------------------------------------------------------------

# Included after flow.mk, whose FLOW_BUILD it uses. ECO_BASE_ODB is the base
# revision's final database and ECO_ODB the late change's. Neither is a
# prerequisite, so that no check starts a stage of the flow. A missing file
# fails the check.

ECO_BASE_ODB    ?= $(FLOW_BUILD)/final/hor.odb
ECO_ODB         ?= build/eco/final/hor.odb
ECO_CHECK_BUILD ?= build/checks/eco
ECO_ROAD         = openroad -no_splash -threads 2 -exit

.PHONY: compare-macros compare-macros-fails compare-clock-wires compare-clock-wires-fails

compare-macros:
	HOR_BASE_ODB=$(ECO_BASE_ODB) HOR_ECO_ODB=$(ECO_ODB) $(ECO_ROAD) scripts/compare_macros.tcl

compare-clock-wires:
	HOR_BASE_ODB=$(ECO_BASE_ODB) HOR_ECO_ODB=$(ECO_ODB) $(ECO_ROAD) scripts/compare_clock_wires.tcl

# The check must fail on a copy of the base with one macro moved by a site.
compare-macros-fails:
	@mkdir -p $(ECO_CHECK_BUILD)/macros
	HOR_ODB=$(ECO_BASE_ODB) HOR_BROKEN=$(ECO_CHECK_BUILD)/macros/hor.odb $(ECO_ROAD) tests/cases/move_macro.tcl \
	    > $(ECO_CHECK_BUILD)/macros/break.log 2>&1 || { tail -20 $(ECO_CHECK_BUILD)/macros/break.log; exit 1; }
	@if HOR_BASE_ODB=$(ECO_BASE_ODB) HOR_ECO_ODB=$(ECO_CHECK_BUILD)/macros/hor.odb $(ECO_ROAD) scripts/compare_macros.tcl \
	    > $(ECO_CHECK_BUILD)/macros/check.log 2>&1; then \
	    cat $(ECO_CHECK_BUILD)/macros/check.log; echo "compare_macros passed a moved macro"; exit 1; fi
	@grep -q '^FAIL macros: .* moved$$' $(ECO_CHECK_BUILD)/macros/check.log || \
	    { cat $(ECO_CHECK_BUILD)/macros/check.log; echo "compare_macros missed the moved macro"; exit 1; }
	@grep -v ' same$$' $(ECO_CHECK_BUILD)/macros/check.log
	@echo "compare_macros failed the moved copy, as it must"

# The check must fail on a copy of the base with one clock wire lengthened.
compare-clock-wires-fails:
	@mkdir -p $(ECO_CHECK_BUILD)/clock_wires
	HOR_ODB=$(ECO_BASE_ODB) HOR_BROKEN=$(ECO_CHECK_BUILD)/clock_wires/hor.odb $(ECO_ROAD) tests/cases/alter_clock_wire.tcl \
	    > $(ECO_CHECK_BUILD)/clock_wires/break.log 2>&1 || { tail -20 $(ECO_CHECK_BUILD)/clock_wires/break.log; exit 1; }
	@if HOR_BASE_ODB=$(ECO_BASE_ODB) HOR_ECO_ODB=$(ECO_CHECK_BUILD)/clock_wires/hor.odb $(ECO_ROAD) scripts/compare_clock_wires.tcl \
	    > $(ECO_CHECK_BUILD)/clock_wires/check.log 2>&1; then \
	    cat $(ECO_CHECK_BUILD)/clock_wires/check.log; echo "compare_clock_wires passed a changed clock wire"; exit 1; fi
	@grep -q '^FAIL clock_wires: core_clk net .* first change at entry' $(ECO_CHECK_BUILD)/clock_wires/check.log || \
	    { cat $(ECO_CHECK_BUILD)/clock_wires/check.log; echo "compare_clock_wires missed the changed wire"; exit 1; }
	@cat $(ECO_CHECK_BUILD)/clock_wires/check.log
	@echo "compare_clock_wires failed the changed copy, as it must"
