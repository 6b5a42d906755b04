# ----------------------------------------------------------------
# gate_mutants.mk    Equivalence of the lane read gate mutants
# ----------------------------------------------------------------

FORMAL_BUILD       ?= build/formal
GATE_MUTANTS_BUILD ?= $(FORMAL_BUILD)/gate_mutants
GATE_MUTANTS_SBY   := tests/formal/hor_gate_mutants.sby
GATE_MUTANTS_FILES  = $(GATE_MUTANTS_SBY) tests/formal/hor_gate_mutants.sv rtl/hor_lane.sv \
                      rtl/hor_ram_128x64.sv rtl/hor_clock_gate.sv macros/ICGx1_ASAP7_75t_R.v

.PHONY: gate-mutants gate-mutants-fails

# $(call gate_mutant_run,MUTANT,TASK,PREFIX): one task and one solver
# process. sby exits 0 only for PASS, so a timeout, an undecided proof or
# an unreached cover fails the target.
gate_mutant_run = HOR_GATE_MUTANT=$(1) timeout 90 sby -f -j 1 --prefix $(3) $(GATE_MUTANTS_SBY) $(2) > $(3)_$(2).log 2>&1

# $(call gate_mutant_copy,SED_EDIT,FILE): the lane renamed hor_lane_mutant
# with one line of logic edited, else no copy
gate_mutant_copy = sed -e 's/^module hor_lane (/module hor_lane_mutant (/' $(1) rtl/hor_lane.sv > $(2) && \
    test `diff rtl/hor_lane.sv $(2) | grep -c '^>'` -eq 2 || { echo "$(2): the edit did not take"; exit 1; }

# ----------------------------------------------------------------
# Survivors of the mutant check
# ----------------------------------------------------------------

# Survivor 16: the buffer flag stuck at 1, whose only load is the read
# clock gate enable
GATE_MUTANT_NONEMPTY := -e "s/^  assign read_clock_enable = buffer_nonempty$$/  assign read_clock_enable = 1'b1/"

# Survivor 107: the free place term of the read clock gate enable stuck at 1
GATE_MUTANT_RESERVED := -e "s/^                           & ((reserved != 2'd3)$$/                           \& (1'b1/"

gate-mutants: $(GATE_MUTANTS_FILES)
	@mkdir -p $(GATE_MUTANTS_BUILD)
	@$(call gate_mutant_copy,$(GATE_MUTANT_NONEMPTY),$(GATE_MUTANTS_BUILD)/nonempty.sv)
	@$(call gate_mutant_copy,$(GATE_MUTANT_RESERVED),$(GATE_MUTANTS_BUILD)/reserved.sv)
	@for mutant in nonempty reserved; do \
	    for task in prove cover; do \
	        $(call gate_mutant_run,$(GATE_MUTANTS_BUILD)/$$mutant.sv,$$task,$(GATE_MUTANTS_BUILD)/$${mutant}) || { \
	            tail -20 $(GATE_MUTANTS_BUILD)/$${mutant}_$$task.log; exit 1; }; done; done
	@grep -h 'DONE\|reached cover' $(GATE_MUTANTS_BUILD)/nonempty_*.log $(GATE_MUTANTS_BUILD)/reserved_*.log
	@for run in nonempty_prove nonempty_cover reserved_prove reserved_cover; do \
	    grep -q '^PASS' $(GATE_MUTANTS_BUILD)/$$run/status || { echo "gate mutant $$run did not pass"; exit 1; }; done
	@for mutant in nonempty reserved; do \
	    test `grep -c 'summary:   reached cover statement' $(GATE_MUTANTS_BUILD)/$${mutant}_cover.log` -eq 2 || { \
	        echo "gate mutant $$mutant reached fewer than 2 covers"; exit 1; }; done
	@echo "both read gate mutants drive the lane ports and the SRAM inputs as the design does"

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# Read gate blind to an arriving credit message
GATE_BROKEN_MESSAGE := -e "s/((|(credit_valid & credit_grant)) | (|channel_credit))/(|channel_credit)/"

# Read gate blind to a record at the head
GATE_BROKEN_HEAD    := -e "s/| (head_present & ((|(credit_valid/| (1'b0 \& ((|(credit_valid/"

# Both copies shut the gate on some reads. The proof must end in FAIL,
# and the run without the record lemmas must fail at the ports.
gate-mutants-fails: $(GATE_MUTANTS_FILES)
	@rm -rf $(GATE_MUTANTS_BUILD)/broken
	@mkdir -p $(GATE_MUTANTS_BUILD)/broken
	@$(call gate_mutant_copy,$(GATE_BROKEN_MESSAGE),$(GATE_MUTANTS_BUILD)/broken/message.sv)
	@$(call gate_mutant_copy,$(GATE_BROKEN_HEAD),$(GATE_MUTANTS_BUILD)/broken/head.sv)
	@for fault in message head; do \
	    for task in prove ports; do \
	        if $(call gate_mutant_run,$(GATE_MUTANTS_BUILD)/broken/$$fault.sv,$$task,$(GATE_MUTANTS_BUILD)/broken/$${fault}); then \
	            echo "gate mutant $$task passed the $$fault copy"; exit 1; fi; \
	        grep -q '^FAIL' $(GATE_MUTANTS_BUILD)/broken/$${fault}_$$task/status || { \
	            tail -20 $(GATE_MUTANTS_BUILD)/broken/$${fault}_$$task.log; echo "gate mutant $$task did not end in FAIL on the $$fault copy"; exit 1; }; done; \
	    grep -q 'failed assertion hor_gate_mutants.ports_equal at' $(GATE_MUTANTS_BUILD)/broken/$${fault}_ports.log || { \
	        grep 'failed assertion' $(GATE_MUTANTS_BUILD)/broken/$${fault}_ports.log; echo "gate mutant ports missed the $$fault copy"; exit 1; }; done
	@grep -h 'failed assertion\|DONE' $(GATE_MUTANTS_BUILD)/broken/*_prove.log $(GATE_MUTANTS_BUILD)/broken/*_ports.log
	@echo "the proof failed both broken copies, and their ports differ from the design's, as they must"
