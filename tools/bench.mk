# RTL bench runs outside sign-off

# $(call simulate_bench,FILE_LIST,TOP,LOG) compiles and runs a bench in four
# states on THREADS threads, with its output in LOG. It exits 1 on $$error or
# a failed assertion.
define simulate_bench
$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) > $(3) 2>&1
endef
