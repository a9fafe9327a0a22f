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

# The message model with the earlier rule, under which a snoop of a line whose
# fill has its first beat in waits for the install (make model-fails). It must
# stop in a deadlock.
MODEL_FAILS := $(MODEL_DIR)/l2_messages_snoop_waits

$(MODEL_FAILS).m: formal/l2_messages.m | $(MODEL_DIR)
	sed 's/^  SNOOP_ANSWERED_FROM_STARTED_FILL: true;/  SNOOP_ANSWERED_FROM_STARTED_FILL: false;/' $< > $@
	grep -q '^  SNOOP_ANSWERED_FROM_STARTED_FILL: false;' $@

$(MODEL_DIR)/%.c: formal/%.m | $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BINARIES) $(MODEL_FAILS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

.PHONY: model-fails
model-fails: $(MODEL_FAILS)
	@log=$(MODEL_FAILS).log; \
	start=$$(date +%s); \
	if $(MODEL_FAILS) > $$log 2>&1; then echo "model-fails: no error found, see $$log"; exit 1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 'error trace for' $$log | tail -1 | grep -qx '[[:space:]]*deadlock' \
	  || { echo "model-fails: stopped on another error, see $$log"; exit 1; }; \
	grep '^Rule' $$log | sed -e 's/^Rule /  /' -e 's/ fired\.$$//'; \
	echo "model-fails: deadlock after $$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $$log), $$seconds s, as it must"

# Proof that an unread eviction buffer never names a way that no fill buffer
# names, so the eviction term of named_ways changes nothing, and that T1
# never parks a snoop (make prove-named-ways). The cover task shows that a
# waiting victim, an install right behind its read and a snoop that waits
# for a victim read are all reachable under the assumptions.
FORMAL_DIR := $(BUILD)/formal
SBY ?= sby

.PHONY: prove-named-ways prove-named-ways-fails

prove-named-ways:
	mkdir -p $(FORMAL_DIR)
	$(SBY) -f -d $(FORMAL_DIR)/named_ways formal/named_ways.sby prove
	grep -q '^PASS' $(FORMAL_DIR)/named_ways/status
	$(SBY) -f -d $(FORMAL_DIR)/named_ways_cover formal/named_ways.sby cover
	grep -q '^PASS' $(FORMAL_DIR)/named_ways_cover/status
	grep 'reached cover' $(FORMAL_DIR)/named_ways_cover/logfile.txt | sed 's/.*check_flatten_u_named_ways_check_\(.*\)__cover.* step /\1 at step /'
	@echo "prove-named-ways: passed"

# The same check on a copy of the line buffers whose fill buffer is not taken
# along with an eviction buffer. It must end in a counterexample from reset.
NAMED_WAYS_BROKEN := $(FORMAL_DIR)/broken

prove-named-ways-fails:
	mkdir -p $(NAMED_WAYS_BROKEN)
	sed 's/assign take = fill_alloc & (fill_alloc_index == buffer);/assign take = fill_alloc \& ~evict_alloc \& (fill_alloc_index == buffer);/' \
	  rtl/l2_line_buffers.sv > $(NAMED_WAYS_BROKEN)/l2_line_buffers.sv
	diff rtl/l2_line_buffers.sv $(NAMED_WAYS_BROKEN)/l2_line_buffers.sv || true
	! cmp -s rtl/l2_line_buffers.sv $(NAMED_WAYS_BROKEN)/l2_line_buffers.sv
	sed 's|^rtl/l2_line_buffers.sv$$|$(NAMED_WAYS_BROKEN)/l2_line_buffers.sv|' formal/named_ways.sby > $(NAMED_WAYS_BROKEN)/named_ways.sby
	grep -q '^$(NAMED_WAYS_BROKEN)/l2_line_buffers.sv$$' $(NAMED_WAYS_BROKEN)/named_ways.sby
	! $(SBY) -f -d $(NAMED_WAYS_BROKEN)/named_ways $(NAMED_WAYS_BROKEN)/named_ways.sby bmc
	grep -q '^FAIL' $(NAMED_WAYS_BROKEN)/named_ways/status
	grep 'failed assertion' $(NAMED_WAYS_BROKEN)/named_ways/logfile.txt | sed 's/.*check_flatten_u_named_ways_check_\(.*\)__assert.* step /\1 at step /'
	grep -q 'u_covered__assert' $(NAMED_WAYS_BROKEN)/named_ways/logfile.txt
	@echo "prove-named-ways-fails: the broken copy gave a counterexample, as it must"

# The same check on a copy of the tag pipeline whose snoop park ignores the
# recheck of a freed buffer. It must end in a counterexample from reset.
SNOOP_PARK_BROKEN := $(FORMAL_DIR)/broken_park

.PHONY: prove-snoop-park-fails
prove-snoop-park-fails:
	mkdir -p $(SNOOP_PARK_BROKEN)
	sed 's/assign snoop_park = t1_done \& t1_snoop \& wait_line \& ~recheck;/assign snoop_park = t1_done \& t1_snoop \& wait_line;/' \
	  rtl/l2_tag_pipe.sv > $(SNOOP_PARK_BROKEN)/l2_tag_pipe.sv
	diff rtl/l2_tag_pipe.sv $(SNOOP_PARK_BROKEN)/l2_tag_pipe.sv || true
	! cmp -s rtl/l2_tag_pipe.sv $(SNOOP_PARK_BROKEN)/l2_tag_pipe.sv
	sed 's|^rtl/l2_tag_pipe.sv$$|$(SNOOP_PARK_BROKEN)/l2_tag_pipe.sv|' formal/named_ways.sby > $(SNOOP_PARK_BROKEN)/named_ways.sby
	grep -q '^$(SNOOP_PARK_BROKEN)/l2_tag_pipe.sv$$' $(SNOOP_PARK_BROKEN)/named_ways.sby
	! $(SBY) -f -d $(SNOOP_PARK_BROKEN)/named_ways $(SNOOP_PARK_BROKEN)/named_ways.sby bmc
	grep -h 'Assert failed' $(SNOOP_PARK_BROKEN)/named_ways/logfile.txt | grep -q u_no_park
	@echo "prove-snoop-park-fails: the parked snoop was found, as it must"
