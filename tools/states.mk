# Simulator options for the start state of the cells' flops and latches

# $(call start_state,STATE,SEED) starts every flop and latch of the cell
# models from STATE: ones, or random values drawn from SEED. The flops keep
# QN in their tables, so ones sets each table to 0, which is a register that
# holds 1. The clock gates' latches then start closed, which is harmless
# because they are open while the clock is low. The benches set the SRAM
# models' words themselves.
start_state = $(if $(filter ones,$(1)),-initreg 0,$(if $(filter random,$(1)),-initreg random:$(2),$(error start_state: no state $(1))))
