# Murphi models of the overflow protocol and the bank pipeline (make model)

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_NAMES   := messages pipeline

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or any error trace fails the target. The checker
# exits 0 only when it has explored every state without an error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	@rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { grep -A2 'error trace for' $(MODEL_BUILD)/$*.log; tail -n 4 $(MODEL_BUILD)/$*.log; \
	    echo "model $*: failed or did not finish in $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -E 'states, .* rules fired in' $(MODEL_BUILD)/$*.log | grep -v explored | tail -n 1 | tee $@
