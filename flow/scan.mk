# ----------------------------------------------------------------
# scan.mk    Scan shift simulation of the netlist
# ----------------------------------------------------------------

# Included after flow.mk, whose FLOW_BUILD and FLOW_ENV it uses. The shift
# runs on the final netlist unless SCAN_NETLIST names another, for example
# build/scan/netlist/hor.v, which scan-netlist writes from SCAN_ODB.

SCAN_BUILD   ?= build/scan
SCAN_NETLIST ?= $(FLOW_BUILD)/final/hor.v
SCAN_REPORT  ?= $(FLOW_BUILD)/cts/scan_chains.txt
SCAN_ODB     ?= $(FLOW_BUILD)/place/hor.odb
SCAN_TIMEOUT ?= 900
SCAN_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN          = python3 tests/scan/scan_chains.py

.PHONY: scan-netlist scan-shift scan-shift-fails

# The final stage writes its netlist with its database.
$(FLOW_BUILD)/final/hor.v: $(FLOW_BUILD)/final/hor.odb

# ----------------------------------------------------------------
# Netlist of a database
# ----------------------------------------------------------------

# The database is only read, so the target leaves the flow's stages alone.
scan-netlist:
	@mkdir -p $(SCAN_BUILD)/netlist
	$(FLOW_ENV) HOR_ODB=$(SCAN_ODB) HOR_NETLIST=$(SCAN_BUILD)/netlist/hor.v \
	    openroad -no_splash -exit tests/scan/write_netlist.tcl > $(SCAN_BUILD)/netlist/write.log 2>&1 \
	    || { tail -20 $(SCAN_BUILD)/netlist/write.log; exit 1; }

# ----------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------

# $(call scan_run,NETLIST,FOLDER): cell models, chain trace, then the shift.
define scan_run
	@rm -rf $(2)
	@mkdir -p $(2)
	$(SCAN) models $(1) --kit $(SCAN_MODELS) --macros macros --out $(2)/cells.v --list $(2)/models.f
	$(SCAN) trace $(1) --report $(SCAN_REPORT) --out $(2)/chains.txt > $(2)/trace.log || { cat $(2)/trace.log; exit 1; }
	iverilog -g2012 -o $(2)/scan.vvp -s hor_scan_tb tests/scan/hor_scan_tb.sv -c $(2)/models.f $(1) \
	    > $(2)/compile.log 2>&1 || { tail -20 $(2)/compile.log; exit 1; }
	timeout $(SCAN_TIMEOUT) vvp -n $(2)/scan.vvp +chains=$(2)/chains.txt > $(2)/scan.log 2>&1 \
	    || { tail -20 $(2)/scan.log; echo "SCAN FAIL, the simulation stopped"; exit 1; }
endef

scan-shift: $(SCAN_NETLIST)
	$(call scan_run,$<,$(SCAN_BUILD)/shift)
	@cat $(SCAN_BUILD)/shift/trace.log
	@grep -v '\$$finish called' $(SCAN_BUILD)/shift/scan.log
	@grep -q '^SCAN PASS$$' $(SCAN_BUILD)/shift/scan.log

# The check must fail a copy in which a flop of chain 3 has its scan enable
# tied low and chain 9 bypasses a flop, and it must fail only those chains.
scan-shift-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_BUILD)/broken
	$(SCAN) break $< --enable-chain 3 --input-chain 9 --out $(SCAN_BUILD)/broken/hor.v
	$(call scan_run,$(SCAN_BUILD)/broken/hor.v,$(SCAN_BUILD)/broken/shift)
	@if grep -q '^SCAN PASS$$' $(SCAN_BUILD)/broken/shift/scan.log || ! grep -q '^SCAN FAIL$$' $(SCAN_BUILD)/broken/shift/scan.log; then \
	    echo "the scan shift check passed a broken netlist"; exit 1; fi
	@grep -q '^chain  3 .*FAIL, .* bits differ' $(SCAN_BUILD)/broken/shift/scan.log || { echo "the scan shift check missed: scan enable low"; exit 1; }
	@grep -q '^chain  9 .*FAIL, trace: fanout' $(SCAN_BUILD)/broken/shift/scan.log || { echo "the scan shift check missed: bypassed flop"; exit 1; }
	@test `grep -c '^chain .*FAIL' $(SCAN_BUILD)/broken/shift/scan.log` -eq 2 || { echo "the scan shift check failed an intact chain"; exit 1; }
	@grep FAIL $(SCAN_BUILD)/broken/shift/scan.log
	@echo "the scan shift check failed the broken netlist, as it must"
