# ============================================================================
# model.mk: rumur checks of the queue and credit link models
# ============================================================================

FORMAL_DIR     ?= formal
FORMAL_BUILD   ?= build/formal
RUMUR          ?= rumur
MODEL_CC       ?= gcc
MODEL_CFLAGS    = -O2 -mcx16
MODEL_THREADS   = 2
MODEL_TIMEOUT   = 300
MODELS          = credit_link bank_path refill_pipeline

.PHONY: model
model: $(MODELS:%=$(FORMAL_BUILD)/%.pass)

$(FORMAL_BUILD)/%.c: $(FORMAL_DIR)/%.m
	mkdir -p $(FORMAL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(FORMAL_BUILD)/%.verifier: $(FORMAL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error, an unhit cover included, fails the run.
$(FORMAL_BUILD)/%.pass: $(FORMAL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(FORMAL_BUILD)/$*.log 2>&1 || { tail -n 40 $(FORMAL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(FORMAL_BUILD)/$*.log
	grep -A 2 "State Space Explored" $(FORMAL_BUILD)/$*.log | tail -n 1
	touch $@
