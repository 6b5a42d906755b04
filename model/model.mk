# ----------------------------------------------------------------
# model.mk    Murphi ordering models and their counterexamples
# ----------------------------------------------------------------

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS := 4
MODEL_RUMUR   := rumur --colour off
MODEL_CC      := cc -O2 -mcx16
MODELS        := messages merge

.PHONY: model model-counterexamples

# ------------------------------------------------------------------
# Corrected configuration
# ------------------------------------------------------------------

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.c: model/hor_%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODELS:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# Each model must finish with no error, and within five minutes.
model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	    log=$(MODEL_BUILD)/$$name.log; \
	    echo "model $$name"; \
	    timeout 300 $(MODEL_BUILD)/$$name > $$log 2>&1; \
	    status=$$?; \
	    grep -A2 'State Space Explored' $$log | tail -1; \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	        sed -n '/error trace for/,/End of the error trace/p' $$log | head -60; \
	        echo "model $$name failed (exit $$status), see $$log"; \
	        exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------
# Faulty variants, one constant each
# ------------------------------------------------------------------

COUNTEREXAMPLES := slot_release_suppressed suffix_after_records straddle_stranded \
                   credit_overflow credit_starved

slot_release_suppressed_MODEL := messages
slot_release_suppressed_RULE  := RELEASE_RULE
slot_release_suppressed_VALUE := 1
slot_release_suppressed_ERROR := boundary beat of a block whose slot was freed

suffix_after_records_MODEL    := messages
suffix_after_records_RULE     := SUFFIX_RULE
suffix_after_records_VALUE    := 1
suffix_after_records_ERROR    := deadlock

straddle_stranded_MODEL       := merge
straddle_stranded_RULE        := SWAP_RULE
straddle_stranded_VALUE       := 1
straddle_stranded_ERROR       := block retired with a straddle hit left behind

credit_overflow_MODEL         := merge
credit_overflow_RULE          := CREDIT_RULE
credit_overflow_VALUE         := 1
credit_overflow_ERROR         := staging FIFO written while full, record lost

credit_starved_MODEL          := merge
credit_starved_RULE           := CREDIT_RULE
credit_starved_VALUE          := 2
credit_starved_ERROR          := deadlock

model-counterexamples: $(COUNTEREXAMPLES:%=model/counterexamples/%.txt)

# A variant runs on one thread, so that its trace is the same on every run.
# It must fail, and with the error that its rule is known to cause.
model/counterexamples/%.txt: model/hor_messages.m model/hor_merge.m
	@mkdir -p $(MODEL_BUILD) $(@D)
	sed 's/^\(  $($*_RULE) *:\) 0;/\1 $($*_VALUE);/' model/hor_$($*_MODEL).m > $(MODEL_BUILD)/$*.m
	grep -q '^  $($*_RULE) *: $($*_VALUE);' $(MODEL_BUILD)/$*.m
	$(MODEL_RUMUR) --threads 1 --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	! $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1
	test "$$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }' $(MODEL_BUILD)/$*.log)" = "$($*_ERROR)"
	{ echo "hor_$($*_MODEL).m with $($*_RULE) $($*_VALUE), checked by $$(rumur --version)"; \
	  echo; \
	  sed -n '/error trace for the error:/,/End of the error trace/p' $(MODEL_BUILD)/$*.log; \
	  grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log; } > $@
