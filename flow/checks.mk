# ----------------------------------------------------------------
# checks.mk    Vt mix check of the finished design
# ----------------------------------------------------------------

# Included after flow.mk and backend.mk, whose FLOW_BUILD it uses.
# CHECK_ODB points the check at another database. To check a stage's
# database as it stands, without its stage rule, name the same file with
# make -o, for example:
#   make check-vt-mix CHECK_ODB=build/flow/place/hor.odb -o build/flow/place/hor.odb

CHECK_ODB   ?= $(FLOW_BUILD)/final/hor.odb
CHECK_BUILD ?= build/checks
CHECK_ROAD   = openroad -no_splash -threads 1 -exit

.PHONY: check-vt-mix check-vt-mix-fails

check-vt-mix: $(CHECK_ODB)
	HOR_ODB=$< $(CHECK_ROAD) scripts/check_vt_mix.tcl

# The check must fail on a copy with 35% of its cells swapped to SLVT.
check-vt-mix-fails: $(CHECK_ODB)
	@mkdir -p $(CHECK_BUILD)/vt_mix
	HOR_ODB=$< HOR_BROKEN=$(CHECK_BUILD)/vt_mix/hor.odb $(CHECK_ROAD) tests/cases/break_vt_mix.tcl \
	    > $(CHECK_BUILD)/vt_mix/break.log 2>&1 || { tail -20 $(CHECK_BUILD)/vt_mix/break.log; exit 1; }
	@if HOR_ODB=$(CHECK_BUILD)/vt_mix/hor.odb $(CHECK_ROAD) scripts/check_vt_mix.tcl > $(CHECK_BUILD)/vt_mix/check.log 2>&1; then \
	    echo "check_vt_mix passed a design over the SLVT limit"; exit 1; fi
	@grep -q '^FAIL vt_mix: SLVT is' $(CHECK_BUILD)/vt_mix/check.log || { cat $(CHECK_BUILD)/vt_mix/check.log; echo "check_vt_mix missed the SLVT share"; exit 1; }
	@grep '^FAIL vt_mix' $(CHECK_BUILD)/vt_mix/check.log
	@echo "check_vt_mix failed the broken copy, as it must"
