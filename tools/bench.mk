# Testbench runs outside the sign-off list

BENCH_THREADS := 1

# One run of the RTL testbench: $(call bench_run,FILES,PLUSARGS)
bench_run = $(SIM) sim $(SIM_MODELS) --timescale 1ns/1ps --threads $(BENCH_THREADS) --seed 1 \
	$(1) --top hit_concentrator_tb $(2)
