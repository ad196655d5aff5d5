# testbench runs, once for each line of the run list, in the simulator (bench) and in Verilator (bench-verilator)

include tools/sim.mk

BENCH_TOP = mre_tb
BENCH_OUT = build/tb
BENCH_RTL ?= rtl/mre_pkg.sv $(filter-out rtl/mre_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/macros/*.sv)
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES = model/mre_ref_pkg.sv tb/mre_tb_pkg.sv tb/mre_tb_partners.sv tb/mre_tb_buffer_manager.sv \
	tb/mre_tb_reg_master.sv tb/mre_tb.sv
BENCH_RUNS = tests/cases/bench_runs.txt
BENCH_PERIOD = +period_ns=0.8888
BENCH_JOBS ?= 4

VERILATOR_BENCH = $(BENCH_OUT)/verilator/$(BENCH_TOP)

.PHONY: bench bench-verilator bench-run

$(VERILATOR_BENCH): $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_OUT)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		--x-initial unique --x-assign unique --top-module $(BENCH_TOP) -j $(BENCH_JOBS) \
		--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--Mdir $(BENCH_OUT)/verilator/obj -o ../$(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $(BENCH_OUT)/verilator/build.log 2>&1 || \
		{ grep -m 5 '%Error' $(BENCH_OUT)/verilator/build.log; exit 1; }

bench-verilator: $(VERILATOR_BENCH)
	$(call bench_all,$(BENCH_OUT)/verilator/runs,$(VERILATOR_BENCH) +verilator+seed+1)

$(BENCH_OUT)/sim/files.f: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_OUT)/sim
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $@

bench: $(BENCH_OUT)/sim/files.f
	$(call bench_all,$(BENCH_OUT)/sim/runs,$(SIM_COMPILE) $(SIM_SEED) -f $(BENCH_OUT)/sim/files.f)

# $(call bench_all,folder,command): every run of the list, four at a time, one log each
bench_all = mkdir -p $(1) && rm -f $(1)/*.log $(1)/failed && \
	grep -v '^\s*\(\#\|$$\)' $(BENCH_RUNS) | \
	xargs -P $(BENCH_JOBS) -I @@ $(MAKE) --no-print-directory -f tb/bench.mk bench-run \
		RUN_FOLDER=$(1) RUN_COMMAND="$(2)" RUN_ARGS="@@" && \
	test ! -e $(1)/failed

# one run: it passes when its last line is BENCH PASS and nothing failed on the way
RUN_NAME = $(subst $() ,$(comma),$(strip $(subst +,,$(RUN_ARGS))))
comma = ,

bench-run:
	@start=$$(date +%s.%N); \
	timeout 600 $(RUN_COMMAND) $(RUN_ARGS) $(BENCH_PERIOD) > $(RUN_FOLDER)/$(RUN_NAME).log 2>&1; \
	end=$$(date +%s.%N); \
	if awk '/BENCH FAIL|%Error|%Fatal|[Aa]ssertion.*failed/ { bad = 1 } \
		!/^- |^FIGURE |^[[:space:]]*$$/ { last = $$0 } \
		END { exit !(bad == 0 && last == "BENCH PASS") }' $(RUN_FOLDER)/$(RUN_NAME).log; then \
		verdict=pass; else verdict=FAIL; echo $(RUN_NAME) >> $(RUN_FOLDER)/failed; fi; \
	printf "%-20s %s %6.1f s  %s\n" $(RUN_NAME) $$verdict $$(echo "$$end - $$start" | bc) \
		"$$(grep -h '^FIGURE' $(RUN_FOLDER)/$(RUN_NAME).log | grep -v cycles | tr '\n' ' ')"; \
	test $$verdict = pass
