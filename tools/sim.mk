# simulator of the testbench runs (make bench)
SIM = poppy
SIM_COMPILE = $(SIM) sim --timescale 1ns/1ps --top $(BENCH_TOP) --cache $(BENCH_OUT)/sim/cache --threads 1 --build-threads 1
SIM_SEED = --seed 1
