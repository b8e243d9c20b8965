# =============================================================================
# Makefile : build and run the bank protocol models
# =============================================================================

BUILD   := $(abspath $(CURDIR)/../build/model)
MODELS  := bank_messages bank_pipeline

THREADS := 4
TIMEOUT := 300
CC      := cc
CFLAGS  := -O2 -mcx16

RUMUR_FLAGS := --deadlock-detection stuck --threads $(THREADS)

.PHONY: model replay clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Model to C to verifier
$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only for a clean run, so a failed model reruns next time.
$(BUILD)/%.log: $(BUILD)/%.bin
	@echo "== $*"
	@/usr/bin/time -f "wall %e s, peak %M KB" -o $@.time \
	  timeout $(TIMEOUT) $< > $@.run 2>&1; \
	  status=$$?; \
	  grep -E "error|cover|states, .* rules fired" $@.run | grep -v "^\s*$$"; \
	  cat $@.time; \
	  if [ $$status -ne 0 ]; then \
	    echo "$*: exit status $$status, full output in $@.run"; exit 1; \
	  fi
	@mv $@.run $@

# Replay one counterexample: make replay RULE=RULE_TAG_OWNER
replay: | $(BUILD)
	@test -n "$(RULE)" || { echo "RULE is not set"; exit 2; }
	@for m in $(MODELS); do \
	  grep -q "^ *$(RULE):" $$m.m || continue; \
	  sed "s/^\( *$(RULE):\) *1;/\1 0;/" $$m.m > $(BUILD)/replay_$$m.m; \
	  rumur $(RUMUR_FLAGS) --output $(BUILD)/replay_$$m.c $(BUILD)/replay_$$m.m && \
	  $(CC) $(CFLAGS) -o $(BUILD)/replay_$$m.bin $(BUILD)/replay_$$m.c -lpthread && \
	  timeout $(TIMEOUT) $(BUILD)/replay_$$m.bin; \
	done

clean:
	rm -rf $(BUILD)
