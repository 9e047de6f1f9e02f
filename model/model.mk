# Murphi protocol models

MODEL_NAMES := dts_message dts_context
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -O2 -mcx16 -pthread

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name: checking with $(MODEL_THREADS) threads, log in $(MODEL_BUILD)/$$name.log"; \
	  { ./$(MODEL_BUILD)/$$name.verifier; echo $$? > $(MODEL_BUILD)/$$name.status; } 2>&1 \
	    | tee $(MODEL_BUILD)/$$name.log \
	    | awk '/states explored in/ { split($$0, part, " explored in "); \
	             if (part[2] + 0 >= due) { sub(/^[ \t]*/, ""); print "  " $$0; due = part[2] + 15 } } \
	           /trying to prove remaining liveness/ { print "  proving liveness" } \
	           /further liveness constraints/ { if (proved++ % 15 == 0) { sub(/^[ \t]*/, ""); print "  " $$0 } }'; \
	  if [ "$$(cat $(MODEL_BUILD)/$$name.status)" = 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name: passed, $$(grep -m1 'rules fired in' $(MODEL_BUILD)/$$name.log | sed 's/^[ \t]*//')"; \
	  else \
	    echo "model $$name: FAILED"; \
	    grep -E 'failed|deadlock|read of undefined|error' $(MODEL_BUILD)/$$name.log | sed 's/^[ \t]*/  /'; \
	    exit 1; \
	  fi; \
	done
	@echo "model: all models passed"

# Keep the generated C beside its verifier
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

# Generate the verifier
$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(@D)
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@echo "model $*: generating $@"
	@rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

# Compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model $*: compiling $@"
	@$(CC) $(MODEL_CFLAGS) -o $@ $<
