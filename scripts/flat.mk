# flat timing of the engine with its four slices, and the slice budget record

SLICE_FINAL ?= $(SLICE)/final
TOP_FINAL ?= $(TOP)/final
FLAT ?= $(BUILD)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_SLICE_NETLIST ?= $(SLICE_FINAL)/mre_slice.v
FLAT_SLICE_SPEF ?= $(SLICE_FINAL)/mre_slice.spef

# insertion limits of the specification in ps: engine pin to any register, to a slice pin, slice pin to its registers
FLAT_INSERTION_LIMIT = 595
FLAT_SLICE_PIN_LIMIT = 245
FLAT_SLICE_INSIDE_LIMIT = 350

# FLAT_ESTIMATE=1 times the placed engine with its wires estimated, before it is routed; never a recorded result
FLAT_ESTIMATE ?= 0
ifeq ($(FLAT_ESTIMATE),1)
FLAT_OUT ?= $(FLAT)/estimated
FLAT_WIRES = estimated
FLAT_TOP_NETLIST ?= $(TOP)/place/mre_top.v
FLAT_TOP_PLACED ?= $(TOP)/place/3_3_place.odb
FLAT_TOP_SPEF ?= $(FLAT_OUT)/mre_top_estimated.spef
else
FLAT_OUT ?= $(FLAT)/final
FLAT_WIRES = extracted
FLAT_TOP_NETLIST ?= $(TOP_FINAL)/mre_top.v
FLAT_TOP_SPEF ?= $(TOP_FINAL)/mre_top.spef
endif

# the run and commit named at the head of the budget record
BUDGET_SOURCE ?= the layouts of commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- rtl constraints flow || echo ' with changes')

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# The levels' results are not rebuilt from here. A missing one reaches the timing script, which names it and stops.
FLAT_INPUTS = $(wildcard $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) $(FLAT_TOP_NETLIST)) \
	$(if $(filter 1,$(FLAT_ESTIMATE)),$(FLAT_TOP_SPEF),$(wildcard $(FLAT_TOP_SPEF)))

.PHONY: flat-timing budget-record flat-faults

flat-timing: $(FLAT_OUT)/timing.csv

budget-record: $(FLAT_OUT)/budget_record.txt

$(FLAT_OUT)/timing.csv: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/figures.csv)
	head -1 $< > $@.part && tail -q -n +2 $^ >> $@.part && mv $@.part $@
	cat $@

# one session for each mode and corner
$(FLAT_OUT)/%/figures.csv: $(FLAT_INPUTS) scripts/flat_timing.tcl $(GATE_LIBERTY)/stamp \
		constraints/mre_top_func.sdc constraints/mre_top_shift.sdc
	rm -rf $(@D) && mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNERS=$(lastword $(subst _, ,$*)) MACROS="$(TOP_MACROS)" OUT=$(@D) \
	GATE_LIBERTY=$(GATE_LIBERTY) \
	WIRES=$(FLAT_WIRES) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) \
	SLICE_PIN_LIMIT=$(FLAT_SLICE_PIN_LIMIT) SLICE_INSIDE_LIMIT=$(FLAT_SLICE_INSIDE_LIMIT) \
	$(call flat_timer,scripts/flat_timing.tcl,$(@D)/flat_timing.log)

ifeq ($(FLAT_ESTIMATE),1)
$(FLAT_TOP_SPEF): $(wildcard $(FLAT_TOP_PLACED)) scripts/flat_timing.tcl
	mkdir -p $(@D)
	ESTIMATE_FROM=$(FLAT_TOP_PLACED) TOP_SPEF=$@ MACROS="$(TOP_MACROS)" OUT=$(@D) \
	$(call flat_timer,scripts/flat_timing.tcl,$(@D)/estimate.log)
endif

$(FLAT_OUT)/budget_record.txt: $(FLAT_OUT)/func_slow/figures.csv $(FLAT_OUT)/func_fast/figures.csv \
		constraints/mre_slice_budgets.tcl constraints/mre_slice_func.sdc scripts/budget_record.py
	python3 scripts/budget_record.py --budgets constraints/mre_slice_budgets.tcl --slice-sdc constraints/mre_slice_func.sdc \
		--setup $(FLAT_OUT)/func_slow/pins.csv --hold $(FLAT_OUT)/func_slow/pins.csv $(FLAT_OUT)/func_fast/pins.csv \
		--csv $(FLAT_OUT)/budget_record.csv --out $@ --source "$(BUDGET_SOURCE)"

# the scripts on bad inputs, each of which must stop them
flat-faults:
	FLAT_MAKE="$(MAKE)" FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_FAULTS=$(FLAT)/faults \
	python3 tests/flat_faults.py
