# Protocol models (make model), run by hand and not in CI

MODEL_DIR := build/model
MODEL_THREADS := 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAMES := l2_messages l2_pipeline l2_pipeline_one_line
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_DIR)/%)

.PHONY: model
model: $(MODEL_BINARIES)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  if $(MODEL_DIR)/$$name > $$log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log); \
	  echo "$$name: $$result, $${states:-no state count}, $$seconds s"; \
	  if [ $$result = FAIL ]; then \
	    grep -A2 'error trace for' $$log | tail -1 | sed 's/^[[:space:]]*/  /'; \
	    echo "  trace in $$log"; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR):
	mkdir -p $@

# The pipeline model runs a second time with one line and four requests,
# which fills the hold queue and both input entries.
$(MODEL_DIR)/l2_pipeline_one_line.m: formal/l2_pipeline.m | $(MODEL_DIR)
	sed -e 's/^  LINES: 2;/  LINES: 1;/' \
	    -e 's/^  REQUESTS: 1;/  REQUESTS: 4;/' \
	    -e 's/^  BEATS: 2;/  BEATS: 4;/' $< > $@
	grep -q '^  LINES: 1;' $@
	grep -q '^  REQUESTS: 4;' $@
	grep -q '^  BEATS: 4;' $@

$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
