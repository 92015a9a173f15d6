# Murphi models

MODEL_DIR     := build/formal
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS        := sbr_messages sbr_bank_pipe

# stuck-state detection is off for the message model because its ingress
# budget ends every trace in an idle state with no enabled rule
RUMUR_FLAGS_sbr_messages  := --deadlock-detection off
RUMUR_FLAGS_sbr_bank_pipe := --deadlock-detection stuck

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .pass,$(MODELS)))

$(MODEL_DIR)/%.c: formal/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# Keep the whole verifier log and pass only on its own verdict line, so a
# crash or a time-out fails the target.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E "states,|No error found|error\(s\) found|Assertion failed|Invariant" $(MODEL_DIR)/$*.log | grep -v thread; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    echo "model: $* FAILED (exit $$status, log $(MODEL_DIR)/$*.log)"; exit 1; fi
	@touch $@
	@echo "model: $* passed"
