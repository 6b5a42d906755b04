# ----------------------------------------------------------------
# formal.mk    Formal check of the HITS snapshot
# ----------------------------------------------------------------

FORMAL_BUILD ?= build/formal
HITS_SBY     := tests/formal/hor_hits_carry.sby
HITS_CORE    := rtl/hor_ctrl_core.sv
HITS_SOURCES  = $(HITS_SBY) tests/formal/hor_hits_carry.sv rtl/hor_clock_gate.sv macros/ICGx1_ASAP7_75t_R.v

.PHONY: hits-carry hits-carry-fails

# $(call hits_run,CORE,TASK,PREFIX): one task and one solver process.
# sby exits 0 only for PASS, so a timeout, an undecided proof or an
# unreached cover fails the target.
hits_run = HOR_CTRL_CORE=$(1) timeout 120 sby -f -j 1 --prefix $(3) $(HITS_SBY) $(2) > $(3)_$(2).log 2>&1

# ----------------------------------------------------------------
# Proof and cover
# ----------------------------------------------------------------

hits-carry: $(HITS_CORE) $(HITS_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call hits_run,$(HITS_CORE),prove,$(FORMAL_BUILD)/hits_carry) || { tail -20 $(FORMAL_BUILD)/hits_carry_prove.log; exit 1; }
	@$(call hits_run,$(HITS_CORE),cover,$(FORMAL_BUILD)/hits_carry) || { tail -20 $(FORMAL_BUILD)/hits_carry_cover.log; exit 1; }
	@grep -h 'DONE\|reached cover' $(FORMAL_BUILD)/hits_carry_prove.log $(FORMAL_BUILD)/hits_carry_cover.log
	@for task in prove cover; do \
	    grep -q '^PASS' $(FORMAL_BUILD)/hits_carry_$$task/status || { echo "hits_carry $$task did not pass"; exit 1; }; done
	@test `grep -c 'summary:   reached cover statement' $(FORMAL_BUILD)/hits_carry_cover.log` -eq 3 || { echo "hits_carry reached fewer than 3 covers"; exit 1; }
	@echo "the HITS snapshot holds across a carry of bit 32"

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# The proof must fail on a copy whose HITS_HI returns the live bits
# 47:32 and on a copy whose increment drops the carry into bit 32.
hits-carry-fails: $(HITS_CORE) $(HITS_SOURCES)
	@rm -rf $(FORMAL_BUILD)/broken
	@mkdir -p $(FORMAL_BUILD)/broken/live $(FORMAL_BUILD)/broken/carry
	sed "s/{16'd0, hits_snapshot}/{16'd0, hits[47:32]}/" $(HITS_CORE) > $(FORMAL_BUILD)/broken/live/hor_ctrl_core.sv
	sed "s/hits + 48'd1;/{hits[47:32], hits[31:0] + 32'd1};/" $(HITS_CORE) > $(FORMAL_BUILD)/broken/carry/hor_ctrl_core.sv
	@for fault in live carry; do \
	    if cmp -s $(HITS_CORE) $(FORMAL_BUILD)/broken/$$fault/hor_ctrl_core.sv; then echo "the $$fault edit changed nothing"; exit 1; fi; done
	@for fault in live carry; do \
	    if $(call hits_run,$(FORMAL_BUILD)/broken/$$fault/hor_ctrl_core.sv,prove,$(FORMAL_BUILD)/broken/$$fault/hits_carry); then \
	        echo "hits_carry passed the $$fault copy"; exit 1; fi; \
	    grep -q '^FAIL' $(FORMAL_BUILD)/broken/$$fault/hits_carry_prove/status || { \
	        tail -20 $(FORMAL_BUILD)/broken/$$fault/hits_carry_prove.log; echo "hits_carry did not end in FAIL on the $$fault copy"; exit 1; }; done
	@grep -q 'failed assertion hor_hits_carry.high_word_read' $(FORMAL_BUILD)/broken/live/hits_carry_prove.log || { echo "hits_carry missed: live bits 47:32"; exit 1; }
	@grep -q 'failed assertion hor_hits_carry.counting' $(FORMAL_BUILD)/broken/carry/hits_carry_prove.log || { echo "hits_carry missed: dropped carry"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(FORMAL_BUILD)/broken/*/hits_carry_prove.log
	@echo "hits_carry failed both broken copies, as it must"

# ----------------------------------------------------------------
# Port reset synchronizer mutant
# ----------------------------------------------------------------

PORT_MUTANT_BUILD ?= $(FORMAL_BUILD)/port_reset_mutant
PORT_MUTANT_SBY   := tests/formal/hor_port_reset_mutant.sby
PORT_MUTANT_RTL   := $(wildcard rtl/*.sv)
PORT_MUTANT_FILES  = $(PORT_MUTANT_SBY) tests/formal/hor_port_reset_mutant.sv $(PORT_MUTANT_RTL) \
                     macros/ICGx1_ASAP7_75t_R.v macros/fakeram7_64x256.v macros/fakeram_32x46.v macros/fakeregfile_128x64.v

.PHONY: port-reset-mutant port-reset-mutant-fails

# $(call port_mutant_run,SYNCHRONIZER,TASK,PREFIX)
port_mutant_run = HOR_PORT_MUTANT=$(1) timeout 180 sby -f -j 1 --prefix $(3) $(PORT_MUTANT_SBY) $(2) > $(3)_$(2).log 2>&1

# $(call port_mutant_copy,SED_EDIT,FILE): one edited line, else no copy
port_mutant_copy = sed $(1) rtl/hor_reset_sync.sv > $(2) && \
    test `diff rtl/hor_reset_sync.sv $(2) | grep -c '^>'` -eq 2 || { echo "$(2): the edit did not take"; exit 1; }

# The first stage stuck at 1: the second stage loads 1 at every edge
PORT_MUTANT_EDIT := -e 's/^module hor_reset_sync (/module hor_reset_sync_mutant (/' \
                    -e "s/second_stage <= first_stage;/second_stage <= 1'b1;/"

# The second stage stuck at 1, a mutant that opens the ports in reset
PORT_SECOND_EDIT := -e 's/^module hor_reset_sync (/module hor_reset_sync_mutant (/' \
                    -e 's/reset_in_n : second_stage;/reset_in_n : 1'"'"'b1;/'

port-reset-mutant: $(PORT_MUTANT_FILES)
	@mkdir -p $(PORT_MUTANT_BUILD)
	@$(call port_mutant_copy,$(PORT_MUTANT_EDIT),$(PORT_MUTANT_BUILD)/hor_reset_sync_mutant.sv)
	@$(call port_mutant_run,$(PORT_MUTANT_BUILD)/hor_reset_sync_mutant.sv,prove,$(PORT_MUTANT_BUILD)/mutant) || { tail -20 $(PORT_MUTANT_BUILD)/mutant_prove.log; exit 1; }
	@$(call port_mutant_run,$(PORT_MUTANT_BUILD)/hor_reset_sync_mutant.sv,cover,$(PORT_MUTANT_BUILD)/mutant) || { tail -20 $(PORT_MUTANT_BUILD)/mutant_cover.log; exit 1; }
	@grep -h 'DONE\|reached cover' $(PORT_MUTANT_BUILD)/mutant_prove.log $(PORT_MUTANT_BUILD)/mutant_cover.log
	@for task in prove cover; do \
	    grep -q '^PASS' $(PORT_MUTANT_BUILD)/mutant_$$task/status || { echo "port reset mutant $$task did not pass"; exit 1; }; done
	@test `grep -c 'summary:   reached cover statement' $(PORT_MUTANT_BUILD)/mutant_cover.log` -eq 2 || { echo "port reset mutant reached fewer than 2 covers"; exit 1; }
	@echo "the port reset mutant drives the ports as the design does while test_mode changes only in reset"

# Leaving test mode in the cycle after the first edge of a release must
# show the mutant, and the second stage stuck at 1 must fail the proof.
port-reset-mutant-fails: $(PORT_MUTANT_FILES)
	@rm -rf $(PORT_MUTANT_BUILD)/broken
	@mkdir -p $(PORT_MUTANT_BUILD)/broken
	@$(call port_mutant_copy,$(PORT_MUTANT_EDIT),$(PORT_MUTANT_BUILD)/broken/hor_reset_sync_mutant.sv)
	@mkdir -p $(PORT_MUTANT_BUILD)/broken/second
	@$(call port_mutant_copy,$(PORT_SECOND_EDIT),$(PORT_MUTANT_BUILD)/broken/second/hor_reset_sync_mutant.sv)
	@if $(call port_mutant_run,$(PORT_MUTANT_BUILD)/broken/hor_reset_sync_mutant.sv,free_mode,$(PORT_MUTANT_BUILD)/broken/mutant); then \
	    echo "the mutant passed with test_mode free"; exit 1; fi
	@if $(call port_mutant_run,$(PORT_MUTANT_BUILD)/broken/second/hor_reset_sync_mutant.sv,prove,$(PORT_MUTANT_BUILD)/broken/second/mutant); then \
	    echo "the second-stage mutant passed"; exit 1; fi
	@for run in mutant_free_mode second/mutant_prove; do \
	    grep -q '^FAIL' $(PORT_MUTANT_BUILD)/broken/$$run/status || { \
	        tail -20 $(PORT_MUTANT_BUILD)/broken/$$run.log; echo "$$run did not end in FAIL"; exit 1; }; \
	    grep -q 'failed assertion hor.\\u_mutant_check' $(PORT_MUTANT_BUILD)/broken/$$run.log || { echo "$$run failed elsewhere"; exit 1; }; done
	@grep -h 'failed assertion\|DONE' $(PORT_MUTANT_BUILD)/broken/mutant_free_mode.log $(PORT_MUTANT_BUILD)/broken/second/mutant_prove.log
	@echo "the proof failed with test_mode free and on the second stage stuck at 1, as it must"
