include tools/refmodel.mk

REFMODEL_DIR = build/refmodel
REFMODEL_ARGS ?=

.PHONY: refmodel
refmodel:
	mkdir -p $(REFMODEL_DIR)
	$(SIM_RUN) mre_perf rtl/mre_pkg.sv model/mre_perf.sv $(REFMODEL_ARGS) > $(REFMODEL_DIR)/mre_perf.log 2>&1; cat $(REFMODEL_DIR)/mre_perf.log
	grep -q '^PERF PASS' $(REFMODEL_DIR)/mre_perf.log
