# B0 stepping: copies of the A0 sources with the ECO patches applied

include tools/bench.mk

ECO_DIR := $(BUILD)/b0
ECO_SRC := $(ECO_DIR)/src
ECO_A0SRC := $(ECO_DIR)/a0src
ECO_TEST_DIR := $(ECO_DIR)/tests
ECO_COPIED := rtl model tb sim
ECO_SOURCES := $(wildcard $(addsuffix /*,$(ECO_COPIED)))

# Changes are applied in the order of their folder names, and within a change
# RTL, then model, then bench. A later bench patch is written against the
# benches of the changes before it.
ECO_CHANGES := $(sort $(patsubst eco/%/,%,$(dir $(wildcard eco/*/*.patch))))
eco_patches = $(wildcard $(foreach change,$(ECO_CHANGES),$(foreach kind,$(1),eco/$(change)/$(kind).patch)))
ECO_PATCHES := $(call eco_patches,rtl model bench)
ECO_BENCH_PATCHES := $(call eco_patches,model bench)

# directed tests of the B0 changes, and the failure each must show on A0
ECO_TESTS := demand_first hint_sleep
ECO_A0_MISS_demand_first := waited behind hint wakes
ECO_A0_MISS_hint_sleep := slept with its hint-pending flag set

.PHONY: b0-source b0-a0-source b0-tests b0-tests-fail-on-a0

b0-source: $(ECO_SRC)/patches.txt
b0-a0-source: $(ECO_A0SRC)/patches.txt

# $(call eco_copy,FOLDER,PATCHES) copies the sources into FOLDER and applies
# the patches. A hunk that needs fuzz or an offset fails, because every patch
# is written against the frozen A0 sources. The list of patches is written
# last, so a failed copy is made again on the next call.
define eco_copy
test -n "$(ECO_CHANGES)"
rm -rf $(1)
mkdir -p $(1)
cp -R $(ECO_COPIED) $(1)/
for patch in $(2); do \
  echo "$(1): $$patch"; \
  output=$$(patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$$patch) \
    || { echo "$$output"; echo "$$patch does not apply to $(1)"; exit 1; }; \
  echo "$$output"; \
  if echo "$$output" | grep -q "offset"; then echo "$$patch applies only with an offset"; exit 1; fi; \
done
printf '%s\n' $(2) > $(1)/patches.txt
endef

$(ECO_SRC)/patches.txt: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))

$(ECO_A0SRC)/patches.txt: $(ECO_SOURCES) $(ECO_BENCH_PATCHES) eco/eco.mk
	$(call eco_copy,$(ECO_A0SRC),$(ECO_BENCH_PATCHES))

# $(call eco_run,SOURCE,TEST,LOG) runs one test of the bench in a source copy,
# from the copy's root, with the kit's model of the clock gate cell
eco_run = (mkdir -p $(dir $(3)) \
  && printf '%s\n' $(foreach model,$(KIT_CELL_MODELS),-v $(model)) -f tb/bench.f +test=$(2) > $(basename $(3)).f \
  && cd $(1) && $(call simulate_bench,$(abspath $(basename $(3)).f),culion_l2_tb,$(abspath $(3))))

# $(call eco_expect_pass,SOURCE,NAME) runs every test on a source copy. Each
# must exit 0 and end with BENCH PASS.
define eco_expect_pass
failed=""; \
$(foreach test,$(ECO_TESTS), \
  log=$(ECO_TEST_DIR)/$(2)/$(test).log; \
  $(call eco_run,$(1),$(test),$(ECO_TEST_DIR)/$(2)/$(test).log) \
    && ! grep -q "BENCH FAIL" $$log && tail -1 $$log | grep -q "^BENCH PASS" \
    || failed="$$failed $(test)"; \
  echo "$(test) on $(2):"; grep -h "^FIGURE\|^BENCH" $$log;) \
if [ -n "$$failed" ]; then echo "failed on $(2):$$failed"; exit 1; fi; \
echo "$(ECO_TESTS) passed on $(2)"
endef

# $(call eco_expect_miss,SOURCE,NAME) runs every test on a source copy. Each
# must fail with its own message and run to its end, which a test that does
# not build or is not registered never does.
define eco_expect_miss
failed=""; \
$(foreach test,$(ECO_TESTS), \
  log=$(ECO_TEST_DIR)/$(2)/$(test).log; \
  if $(call eco_run,$(1),$(test),$(ECO_TEST_DIR)/$(2)/$(test).log); then failed="$$failed $(test)"; \
  elif ! grep -q "^BENCH FAIL at .*$(ECO_A0_MISS_$(test))" $$log || ! grep -q "^BENCH FAIL: " $$log; then \
    failed="$$failed $(test)"; fi; \
  echo "$(test) on $(2):"; grep -h "^FIGURE\|^BENCH FAIL" $$log;) \
if [ -n "$$failed" ]; then echo "not failed as expected on $(2):$$failed"; exit 1; fi; \
echo "$(ECO_TESTS) failed on $(2), as they must"
endef

b0-tests: $(ECO_SRC)/patches.txt
	@$(call eco_expect_pass,$(ECO_SRC),b0)

b0-tests-fail-on-a0: $(ECO_A0SRC)/patches.txt
	@$(call eco_expect_miss,$(ECO_A0SRC),a0)

# seen to fail: each verdict taken on the other stepping
.PHONY: b0-tests-fails
b0-tests-fails: $(ECO_SRC)/patches.txt $(ECO_A0SRC)/patches.txt
	@! ( $(call eco_expect_pass,$(ECO_A0SRC),a0-as-b0) )
	@! ( $(call eco_expect_miss,$(ECO_SRC),b0-as-a0) )
	@echo "b0-tests-fails: the B0 verdict failed on A0 and the A0 verdict on B0, as they must"
