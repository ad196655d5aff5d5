# simulator of the testbench runs (make bench)
SIM = poppy
# the kit's cell models set 1ns/10ps, which the testbench files after them would take, rounding the
# half period of 0.4444 ns to 0.44: every file is read at 1ns/1ps
SIM_COMPILE = $(SIM) sim --timescale-override 1ns/1ps --top $(BENCH_TOP) --cache $(BENCH_OUT)/sim/cache --threads 1 --build-threads 1
SIM_SEED = --seed 1
