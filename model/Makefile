# Protocol models

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/model)

MODELS := cache_msg lookup_pipe

# Each fault as number:text, where the verifier's error report must contain the
# text or one of its alternatives separated by a slash
cache_msg_FAULTS := 1:ownership 2:order 3:data 4:wraps 5:deadlock
lookup_pipe_FAULTS := 1:ownership/order 2:result.table 3:order 4:latency 5:deadlock 6:data 7:order 8:lost.write 9:lost.write

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuttering --colour off --quiet

.PHONY: model faults clean tool
.SECONDARY:

model: $(addprefix check-,$(MODELS))
	@echo "model: every model passed"

faults: $(addprefix faults-,$(MODELS))
	@echo "model: every fault was caught"

tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

# Generate and compile a verifier
$(BUILD)/%.c: %.m | tool $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $(CURDIR)/$<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Run a verifier under the time limit; a time-out, an error or an unreached cover fails
check-%: $(BUILD)/%.bin
	@echo "model: checking $* (limit $(TIME_LIMIT) s)"
	@cd $(BUILD) && start=$$(date +%s) \
	  && { timeout $(TIME_LIMIT) ./$*.bin > $*.log 2>&1; status=$$?; } \
	  ; seconds=$$(( $$(date +%s) - start )) \
	  ; grep -E 'cover .* (hit|not hit)' $*.log | sed 's/^[[:space:]]*/model:   /' \
	  ; if [ $$status -eq 124 ]; then echo "model: $* FAILED, ran past $(TIME_LIMIT) s"; exit 1; fi \
	  ; if [ $$status -ne 0 ] || ! grep -q 'No error found' $*.log; then \
	      grep -m 3 -iE 'failed|deadlock|error' $*.log | sed 's/^/model:   /'; \
	      echo "model: $* FAILED, see $(BUILD)/$*.log"; exit 1; fi \
	  ; echo "model: $* passed, $$(grep -E '^[[:space:]]*[0-9]+ states' $*.log | sed -e 's/^[[:space:]]*//' -e 's/[.]$$//'), $$seconds s wall"

# Rebuild a model with one rule broken and require the named error
faults-%: | tool $(BUILD)/faults
	@for entry in $($*_FAULTS); do \
	  number=$${entry%%:*}; text=$$(echo "$${entry#*:}" | tr / '|'); \
	  base=$(BUILD)/faults/$*_fault$$number; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$number';/' $*.m > $$base.m; \
	  grep -q "^  FAULT: $$number;" $$base.m || { echo "model: $* has no FAULT constant"; exit 1; }; \
	  echo "model: $* fault $$number, expecting '$$text'"; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$base.bin > $$base.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	    echo "model: $* fault $$number NOT CAUGHT (status $$status)"; exit 1; fi; \
	  report=$$(grep -m 1 -iE 'failed|deadlock' $$base.log); \
	  if ! echo "$$report" | grep -qiE "$$text"; then \
	    echo "model: $* fault $$number caught by another check: $$report"; exit 1; fi; \
	  echo "model:   caught: $$report"; \
	done

clean:
	rm -rf $(BUILD)
