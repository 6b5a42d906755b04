# ----------------------------------------------------------------
# sdc_views.mk    SDC view checks of all four levels
# ----------------------------------------------------------------

# Included after backend.mk, eco.mk and metal.mk. Each level's views must hold
# the constraints of both modes that the level is signed off with.

SDC_BUILD = build/checks/sdc_views
SDC_TEST  = python3 tests/sdc_views_test.py

.PHONY: sdc-views sdc-views-fails

sdc-views: $(VIEWS) $(ECO_VIEWS) metal-base metal-eco
	$(SDC_TEST) $(FLOW_BUILD)/views --func constraints/hor_func.sdc --shift constraints/hor_shift.sdc
	$(SDC_TEST) $(ECO_BUILD)/views --func eco/hor_eco_func.sdc --shift eco/hor_eco_shift.sdc
	$(SDC_TEST) $(METAL_BUILD)/base/views --func $(METAL_SDC_base) --shift $(METAL_SHIFT_base)
	$(SDC_TEST) $(METAL_BUILD)/eco/views --func $(METAL_SDC_eco) --shift $(METAL_SHIFT_eco)

# The check must fail on views of the functional mode alone without driving
# cells, on a view without driving cells, on a shift view that holds the
# functional constraints and on a view with hresetn left without a budget.
sdc-views-fails: $(VIEWS)
	python3 tests/cases/break_sdc_views.py $(FLOW_BUILD)/views $(SDC_BUILD) > /dev/null
	@for case in functional_only:'no view' no_driving_cell:'without driving cell' shift_as_func:'clock core_clk at 10000' \
	             hresetn_open:'hresetn max None'; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if $(SDC_TEST) $(SDC_BUILD)/$$name --func constraints/hor_func.sdc --shift constraints/hor_shift.sdc > $(SDC_BUILD)/$$name.log; then \
	        echo "sdc_views_test passed the broken copy $$name"; exit 1; fi; \
	    grep -q "^FAIL sdc.*$$message" $(SDC_BUILD)/$$name.log || { cat $(SDC_BUILD)/$$name.log; echo "sdc_views_test missed $$name"; exit 1; }; \
	    grep '^FAIL sdc' $(SDC_BUILD)/$$name.log | head -3; \
	done
	@echo "sdc_views_test failed every broken copy, as it must"
