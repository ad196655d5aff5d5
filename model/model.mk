include tools/refmodel.mk

REFMODEL_DIR = build/refmodel
REFMODEL_ARGS ?= +architecture=2 +turnaround=2 +slice_fifo=256 +top_fifo=256 +bank_queue=2

.PHONY: refmodel
refmodel:
	mkdir -p $(REFMODEL_DIR)
	$(SIM_RUN) mre_perf rtl/mre_pkg.sv model/mre_perf.sv $(REFMODEL_ARGS) > $(REFMODEL_DIR)/mre_perf.log 2>&1; cat $(REFMODEL_DIR)/mre_perf.log
	grep -q '^PERF PASS' $(REFMODEL_DIR)/mre_perf.log
