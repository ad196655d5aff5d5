# the engine in test mode, on the release 1.2 RTL, in the simulator and in Verilator as sign-off runs it:
# every gated register loads at every edge, and the group table's RAM must still hold its last read on a
# cycle without access
TEST_MODE_OUT ?= $(POWER)/test_mode
TEST_MODE_RUNS = tests/cases/test_mode_runs.txt
TEST_MODE_MACROS = $(patsubst rtl/%,%,$(wildcard rtl/macros/*.sv))
TEST_MODE_RTL = $(POWER_RTL) $(addprefix $(POWER_SRC)/rtl/,$(TEST_MODE_MACROS))
.PHONY: bench-test-mode bench-test-mode-fault

# $(call test_mode_bench,goals,folder,rtl)
test_mode_bench = $(PIN) $(MAKE) --no-print-directory -k $(1) BENCH_TOP=mre_test_mode_tb BENCH_RUNS=$(TEST_MODE_RUNS) \
	BENCH_FILES=tests/mre_test_mode_tb.sv BENCH_JOBS=$(THREADS) BENCH_OUT=$(2) BENCH_RTL="$(3)"

# a run list that is missing or empty fails, and so does a run without its log
test_mode_runs = runs=$$(grep -cv '^\s*\(\#\|$$\)' $(TEST_MODE_RUNS))

bench-test-mode: $(POWER_SRC)/stamp
	$(call test_mode_bench,bench bench-verilator,$(TEST_MODE_OUT)/tb,$(TEST_MODE_RTL))
	$(test_mode_runs) && \
	for folder in sim verilator; do \
		test $$(ls $(TEST_MODE_OUT)/tb/$$folder/runs/*.log | wc -l) -eq $$runs || exit 1; \
	done

# The RAM's chip enable tied high while its clock gate keeps the real enable. With test_mode low the change
# cannot be seen, so every run must fail on a check of its own in both simulators.
TEST_MODE_FAULT = $(TEST_MODE_OUT)/mutant
TEST_MODE_FAULT_RTL = $(patsubst $(POWER_SRC)/%,$(TEST_MODE_FAULT)/%,$(TEST_MODE_RTL))

bench-test-mode-fault: $(POWER_SRC)/stamp
	rm -rf $(TEST_MODE_FAULT) && mkdir -p $(TEST_MODE_FAULT)
	cp -r $(POWER_SRC)/rtl $(TEST_MODE_FAULT)/
	sed -i "/u_macro (/,/);/s/\.ce_in(en)/.ce_in(1'b1)/" $(TEST_MODE_FAULT)/rtl/mre_sram_1rw_256x128.sv
	! cmp -s $(POWER_SRC)/rtl/mre_sram_1rw_256x128.sv $(TEST_MODE_FAULT)/rtl/mre_sram_1rw_256x128.sv
	grep -q "\.ce_in(1'b1)" $(TEST_MODE_FAULT)/rtl/mre_sram_1rw_256x128.sv
	grep -q "\.enable *(en)" $(TEST_MODE_FAULT)/rtl/mre_sram_1rw_256x128.sv
	! $(call test_mode_bench,bench bench-verilator,$(TEST_MODE_FAULT)/tb,$(TEST_MODE_FAULT_RTL))
	$(test_mode_runs) && \
	for folder in sim verilator; do \
		caught=$$(grep -l 'reg_clk edge [0-9]*: ' $(TEST_MODE_FAULT)/tb/$$folder/runs/*.log | wc -l); \
		echo "$$folder: $$caught of $$runs runs caught the enable tied high"; \
		test $$caught -eq $$runs || exit 1; \
	done
	@echo "a group table RAM enabled in every clocked cycle: every test-mode run fails, as it must"
