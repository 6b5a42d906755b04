# ----------------------------------------------------------------
# saturate.mk    Formal check of the saturating error counters
# ----------------------------------------------------------------

FORMAL_BUILD   ?= build/formal
METAL_BUILD    ?= build/metal
SATURATE_SBY   := tests/formal/hor_saturate.sby
SATURATE_CORE  := $(METAL_BUILD)/src/rtl/hor_ctrl_core.sv
SATURATE_FILES  = $(SATURATE_SBY) tests/formal/hor_saturate.sv rtl/hor_clock_gate.sv macros/ICGx1_ASAP7_75t_R.v
SATURATE_BROKEN = $(FORMAL_BUILD)/saturate_broken

.PHONY: saturate saturate-fails metal-hits-carry

# $(call saturate_run,CORE,TASK,PREFIX): one task and one solver process.
# sby exits 0 only for PASS, so a timeout, an undecided proof or an
# unreached cover fails the target.
saturate_run = HOR_CTRL_CORE=$(1) timeout 90 sby -f -j 1 --prefix $(3) $(SATURATE_SBY) $(2) > $(3)_$(2).log 2>&1

# $(call saturate_copy,SED_EDIT,FILE): two edited lines, else no copy
saturate_copy = sed $(1) $(SATURATE_CORE) > $(2) && \
    test `diff $(SATURATE_CORE) $(2) | grep -c '^>'` -eq 2 || { echo "$(2): the edit did not take"; exit 1; }

# ----------------------------------------------------------------
# Proof and cover
# ----------------------------------------------------------------

saturate: metal-sources $(SATURATE_FILES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call saturate_run,$(SATURATE_CORE),prove,$(FORMAL_BUILD)/saturate) || { tail -20 $(FORMAL_BUILD)/saturate_prove.log; exit 1; }
	@$(call saturate_run,$(SATURATE_CORE),cover,$(FORMAL_BUILD)/saturate) || { tail -20 $(FORMAL_BUILD)/saturate_cover.log; exit 1; }
	@grep -h 'DONE\|successful proof' $(FORMAL_BUILD)/saturate_prove.log $(FORMAL_BUILD)/saturate_cover.log
	@for task in prove cover; do \
	    grep -q '^PASS' $(FORMAL_BUILD)/saturate_$$task/status || { echo "saturate $$task did not pass"; exit 1; }; done
	@test `grep -c 'Reached cover statement in step' $(FORMAL_BUILD)/saturate_cover.log` -eq 12 || { echo "saturate reached fewer than 12 covers"; exit 1; }
	@echo "OFFSET_ERR and SHORT hold at all-ones and clear from any count, the other counters wrap"

# ----------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------

# Full taken from bits 30:0 stops the count at 0x7FFFFFFF
SATURATE_LOW_EDIT := -e 's/= &offset_errors;/= \&offset_errors[30:0];/' \
                     -e 's/= &short_blocks;/= \&short_blocks[30:0];/'

# Full ANDed onto the old enable keeps CLEAR and reset out at all-ones
SATURATE_CLEAR_EDIT := -e 's/(clear | (event_offset_error & ~offset_errors_full))/((event_offset_error | clear) \& ~offset_errors_full)/' \
                       -e 's/(clear | (event_short & ~short_blocks_full))/((event_short | clear) \& ~short_blocks_full)/'

# Bit 31 of a counter read taken as 0 gives 0x7FFFFFFF at saturation
SATURATE_READ_EDIT := -e 's/OFFSET_ERR_ADDRESS: register_value = offset_errors;/OFFSET_ERR_ADDRESS: register_value = {1'\''b0, offset_errors[30:0]};/' \
                      -e 's/SHORT_ADDRESS:      register_value = short_blocks;/SHORT_ADDRESS:      register_value = {1'\''b0, short_blocks[30:0]};/'

saturate-fails: metal-sources $(SATURATE_FILES)
	@rm -rf $(SATURATE_BROKEN)
	@mkdir -p $(SATURATE_BROKEN)/low_bits $(SATURATE_BROKEN)/blocked_clear $(SATURATE_BROKEN)/read_low
	@$(call saturate_copy,$(SATURATE_LOW_EDIT),$(SATURATE_BROKEN)/low_bits/hor_ctrl_core.sv)
	@$(call saturate_copy,$(SATURATE_CLEAR_EDIT),$(SATURATE_BROKEN)/blocked_clear/hor_ctrl_core.sv)
	@$(call saturate_copy,$(SATURATE_READ_EDIT),$(SATURATE_BROKEN)/read_low/hor_ctrl_core.sv)
	@for fault in low_bits blocked_clear read_low; do \
	    if $(call saturate_run,$(SATURATE_BROKEN)/$$fault/hor_ctrl_core.sv,prove,$(SATURATE_BROKEN)/$$fault/saturate); then \
	        echo "saturate passed the $$fault copy"; exit 1; fi; \
	    grep -q '^FAIL' $(SATURATE_BROKEN)/$$fault/saturate_prove/status || { \
	        tail -20 $(SATURATE_BROKEN)/$$fault/saturate_prove.log; echo "saturate did not end in FAIL on the $$fault copy"; exit 1; }; done
	@grep -q 'failed assertion hor_saturate\.\(offset_errors\|short_blocks\)_increment ' $(SATURATE_BROKEN)/low_bits/saturate_prove.log || { echo "saturate missed: full from bits 30:0"; exit 1; }
	@grep -q 'failed assertion hor_saturate\.\(offset_errors\|short_blocks\)_clear ' $(SATURATE_BROKEN)/blocked_clear/saturate_prove.log || { echo "saturate missed: full term blocks CLEAR"; exit 1; }
	@grep -q 'failed assertion hor_saturate\.\(offset_errors\|short_blocks\)_read ' $(SATURATE_BROKEN)/read_low/saturate_prove.log || { echo "saturate missed: read of bit 31 taken as 0"; exit 1; }
	@grep -h 'failed assertion\|DONE' $(SATURATE_BROKEN)/*/saturate_prove.log
	@echo "saturate failed all three broken copies, as it must"

# ----------------------------------------------------------------
# HITS snapshot of the patched core
# ----------------------------------------------------------------

metal-hits-carry: metal-sources
	$(MAKE) --no-print-directory hits-carry hits-carry-fails HITS_CORE=$(METAL_BUILD)/src/rtl/hor_ctrl_core.sv FORMAL_BUILD=$(FORMAL_BUILD)/metal
