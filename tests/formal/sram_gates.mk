# ----------------------------------------------------------------
# sram_gates.mk    Formal check of the SRAM clock gates
# ----------------------------------------------------------------

FORMAL_BUILD       ?= build/formal
SRAM_GATES_BUILD   ?= $(FORMAL_BUILD)/sram_gates
SRAM_GATES_SBY     := tests/formal/hor_sram_gates.sby
SRAM_GATES_RTL     := rtl/hor_lane.sv rtl/hor_boundary.sv rtl/hor_index.sv rtl/hor_ram_128x64.sv \
                      rtl/hor_ram_64x256.sv rtl/hor_ram_32x46.sv rtl/hor_clock_gate.sv
SRAM_GATES_SOURCES  = $(SRAM_GATES_SBY) $(SRAM_GATES_RTL) macros/ICGx1_ASAP7_75t_R.v \
                      tests/formal/hor_sram_gates_lane.sv tests/formal/hor_sram_gates_boundary.sv \
                      tests/formal/hor_sram_gates_index.sv
SRAM_GATES_TASKS   := lane_prove boundary_prove index_prove lane_cover boundary_cover index_cover

.PHONY: sram-gates sram-gates-fails

# $(call sram_gates_run,RTL_FOLDER,TASK,PREFIX): one task and one solver
# process. sby exits 0 only for PASS, so a timeout, an undecided proof or
# an unreached cover fails the target.
sram_gates_run = HOR_SRAM_GATES_RTL=$(1) timeout 120 sby -f -j 1 --prefix $(3) $(SRAM_GATES_SBY) $(2) > $(3)_$(2).log 2>&1

# ----------------------------------------------------------------
# Proofs and covers
# ----------------------------------------------------------------

sram-gates: $(SRAM_GATES_SOURCES)
	@mkdir -p $(SRAM_GATES_BUILD)
	@for task in $(SRAM_GATES_TASKS); do \
	    $(call sram_gates_run,rtl,$$task,$(SRAM_GATES_BUILD)/gates) || { tail -20 $(SRAM_GATES_BUILD)/gates_$$task.log; exit 1; }; done
	@grep -h 'DONE\|reached cover' $(foreach task,$(SRAM_GATES_TASKS),$(SRAM_GATES_BUILD)/gates_$(task).log)
	@for task in $(SRAM_GATES_TASKS); do \
	    grep -q '^PASS' $(SRAM_GATES_BUILD)/gates_$$task/status || { echo "sram_gates $$task did not pass"; exit 1; }; done
	@test `grep -c 'summary:   reached cover statement' $(SRAM_GATES_BUILD)/gates_lane_cover.log` -eq 3 || { echo "sram_gates lane reached fewer than 3 covers"; exit 1; }
	@test `grep -c 'summary:   reached cover statement' $(SRAM_GATES_BUILD)/gates_boundary_cover.log` -eq 4 || { echo "sram_gates boundary reached fewer than 4 covers"; exit 1; }
	@test `grep -c 'summary:   reached cover statement' $(SRAM_GATES_BUILD)/gates_index_cover.log` -eq 2 || { echo "sram_gates index reached fewer than 2 covers"; exit 1; }
	@echo "every SRAM clock pin pulses at each access of its port and only in cycles in which the port may be used"

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# $(call sram_gates_copy,NAME,FILE,SED_EDIT): the RTL with one line of FILE
# edited, else no copy
sram_gates_copy = rm -rf $(SRAM_GATES_BUILD)/broken/$(1) && mkdir -p $(SRAM_GATES_BUILD)/broken/$(1) && \
    cp $(SRAM_GATES_RTL) $(SRAM_GATES_BUILD)/broken/$(1)/ && \
    sed $(3) rtl/$(2) > $(SRAM_GATES_BUILD)/broken/$(1)/$(2) && \
    test `diff rtl/$(2) $(SRAM_GATES_BUILD)/broken/$(1)/$(2) | grep -c '^>'` -eq 1 || { echo "$(1): the edit did not take"; exit 1; }

# $(call sram_gates_fail,NAME,TASK,ASSERTION): the copy must fail the proof
# at the named assertion
sram_gates_fail = if $(call sram_gates_run,$(SRAM_GATES_BUILD)/broken/$(1),$(2),$(SRAM_GATES_BUILD)/broken/$(1)/gates); then \
        echo "sram_gates passed the $(1) copy"; exit 1; fi; \
    grep -q '^FAIL' $(SRAM_GATES_BUILD)/broken/$(1)/gates_$(2)/status || { \
        tail -20 $(SRAM_GATES_BUILD)/broken/$(1)/gates_$(2).log; echo "sram_gates did not end in FAIL on the $(1) copy"; exit 1; }; \
    grep -q 'failed assertion $(3) at' $(SRAM_GATES_BUILD)/broken/$(1)/gates_$(2).log || { \
        grep 'failed assertion' $(SRAM_GATES_BUILD)/broken/$(1)/gates_$(2).log; echo "sram_gates missed $(3) on the $(1) copy"; exit 1; }

# Lane read gate always open
SRAM_GATES_LANE_OPEN     := "s/\.read_clock_enable  (read_clock_enable)/.read_clock_enable  (1'b1)/"

# Lane read gate blind to an arriving credit message
SRAM_GATES_LANE_MESSAGE  := "s/((|(credit_valid & credit_grant)) | (|channel_credit))/(|channel_credit)/"

# High vector gate blind to a read request
SRAM_GATES_BOUNDARY_READ := "s/\.clock_enable (high_read_request | high_write_pending)/.clock_enable (high_write_pending)/"

# Base SRAM gate always open
SRAM_GATES_INDEX_OPEN    := "s/\.clock_enable (base_read | port_valid)/.clock_enable (1'b1)/"

# Base SRAM gate without its test enable
SRAM_GATES_INDEX_SHIFT   := "s/\.test_enable (scan_enable)/.test_enable (1'b0)/"

sram-gates-fails: $(SRAM_GATES_SOURCES)
	@mkdir -p $(SRAM_GATES_BUILD)
	@$(call sram_gates_copy,lane_open,hor_lane.sv,$(SRAM_GATES_LANE_OPEN))
	@$(call sram_gates_copy,lane_message,hor_lane.sv,$(SRAM_GATES_LANE_MESSAGE))
	@$(call sram_gates_copy,boundary_read,hor_boundary.sv,$(SRAM_GATES_BOUNDARY_READ))
	@$(call sram_gates_copy,index_open,hor_index.sv,$(SRAM_GATES_INDEX_OPEN))
	@$(call sram_gates_copy,index_shift,hor_ram_32x46.sv,$(SRAM_GATES_INDEX_SHIFT))
	@$(call sram_gates_fail,lane_open,lane_prove,hor_sram_gates_lane.read_clock_only_when_used)
	@$(call sram_gates_fail,lane_message,lane_prove,hor_sram_gates_lane.read_access_clocked)
	@$(call sram_gates_fail,boundary_read,boundary_prove,hor_sram_gates_boundary.high_access_clocked)
	@$(call sram_gates_fail,index_open,index_prove,hor_sram_gates_index.clock_only_when_used)
	@$(call sram_gates_fail,index_shift,index_prove,hor_sram_gates_index.clock_in_shift)
	@grep -h 'failed assertion\|DONE' $(SRAM_GATES_BUILD)/broken/*/gates_*_prove.log
	@echo "sram_gates failed all five broken copies, as it must"
