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
