# spare cells of release 1.3: the plan against the release 1.2 floorplans, the routed levels against the plan,
# and the faults that the check must catch

SPARE_PLAN ?= eco/spare_plan.txt
SPARE_CHECK = python3 scripts/check_spares.py
SPARE_START_SLICE ?= $(BUILD)/power/mre_slice/final/6_final.def
SPARE_START_TOP ?= $(BUILD)/power/mre_top/final/6_final.def
SPARE_START_SLICE_LEF ?= $(BUILD)/power/mre_slice/views/mre_slice.lef
SPARE_SLICE_DEF ?= $(BUILD)/spare/mre_slice/final/6_final.def
SPARE_TOP_DEF ?= $(BUILD)/spare/mre_top/final/6_final.def
SPARE_SLICE_LEF ?= $(BUILD)/spare/mre_slice/views/mre_slice.lef
SPARE_FAULTS = $(BUILD)/spare/faults

.PHONY: check-spares-plan check-spares check-spares-faults

# both levels run, so that one failure does not hide the other
check-spares-plan: $(SPARE_PLAN) $(SPARE_START_SLICE) $(SPARE_START_TOP) $(SPARE_START_SLICE_LEF)
	status=0; \
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --plan-only --level mre_slice --def $(SPARE_START_SLICE) || status=1; \
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --plan-only --level mre_top --def $(SPARE_START_TOP) --lef $(SPARE_START_SLICE_LEF) || status=1; \
	exit $$status

check-spares: $(SPARE_PLAN) $(SPARE_SLICE_DEF) $(SPARE_TOP_DEF) $(SPARE_SLICE_LEF)
	status=0; \
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --level mre_slice --def $(SPARE_SLICE_DEF) || status=1; \
	$(SPARE_CHECK) --plan $(SPARE_PLAN) --level mre_top --def $(SPARE_TOP_DEF) --lef $(SPARE_SLICE_LEF) || status=1; \
	exit $$status

# faults, each a small edit of the routed slice or of the plan
SPARE_FAULT_CELL ?= u_spare_i00_nand2_1
SPARE_FAULT_ISLAND ?= i00
SPARE_FAULT_MEMORY_CENTRE ?= 5.800 47.600

# $(call spare_edit,copy,source): stops when the edit left the copy as it was
spare_edit = cmp -s $(2) $(SPARE_FAULTS)/$(1) && { echo "fault $(1): the edit changed nothing"; exit 1; } || true

# $(call spare_fault,fault,check options,expected line): passes when the check fails with that line
spare_fault = $(SPARE_CHECK) $(2) > $(SPARE_FAULTS)/$(1).log 2>&1; \
	if [ $$? -eq 1 ] && grep -q -F -- '$(3)' $(SPARE_FAULTS)/$(1).log; then \
		echo "fault $(1): $$(grep -m 1 -F -- '$(3)' $(SPARE_FAULTS)/$(1).log)"; \
	else \
		echo "fault $(1): not caught, no line '$(3)'"; tail -3 $(SPARE_FAULTS)/$(1).log; exit 1; \
	fi

check-spares-faults: $(SPARE_PLAN) $(SPARE_SLICE_DEF) $(SPARE_START_SLICE)
	rm -rf $(SPARE_FAULTS) && mkdir -p $(SPARE_FAULTS)

	# spare moved 20 um east, off its island
	units=$$(awk '$$1 == "UNITS" { print $$4; exit }' $(SPARE_SLICE_DEF)); \
	awk -v cell=$(SPARE_FAULT_CELL) -v offset=$$((20 * units)) \
		'$$1 == "-" && $$2 == cell { for (i = 3; i + 2 <= NF; i++) if ($$i == "PLACED" || $$i == "FIXED") $$(i + 2) += offset } { print }' \
		$(SPARE_SLICE_DEF) > $(SPARE_FAULTS)/moved.def
	$(call spare_edit,moved.def,$(SPARE_SLICE_DEF))
	$(call spare_fault,moved,--plan $(SPARE_PLAN) --level mre_slice --def $(SPARE_FAULTS)/moved.def,FAIL place: $(SPARE_FAULT_CELL) at)

	# spare input taken off the low net
	sed -E 's/ \( $(SPARE_FAULT_CELL) A \)//' $(SPARE_SLICE_DEF) > $(SPARE_FAULTS)/open.def
	$(call spare_edit,open.def,$(SPARE_SLICE_DEF))
	$(call spare_fault,open,--plan $(SPARE_PLAN) --level mre_slice --def $(SPARE_FAULTS)/open.def,FAIL tie: $(SPARE_FAULT_CELL)/A is open)

	# spare output on the first logic net
	awk -v cell=$(SPARE_FAULT_CELL) '$$1 == "NETS" { nets = 1 } \
		nets && !done && $$1 == "-" && $$2 !~ /^u_spare_/ { sub(/- [^ ]+/, "& ( " cell " Y )"); done = 1 } { print }' \
		$(SPARE_SLICE_DEF) > $(SPARE_FAULTS)/output.def
	$(call spare_edit,output.def,$(SPARE_SLICE_DEF))
	$(call spare_fault,output,--plan $(SPARE_PLAN) --level mre_slice --def $(SPARE_FAULTS)/output.def,FAIL tie: $(SPARE_FAULT_CELL)/Y drives)

	# island moved onto a replay buffer memory
	sed -E 's/^island mre_slice $(SPARE_FAULT_ISLAND) .*/island mre_slice $(SPARE_FAULT_ISLAND) $(SPARE_FAULT_MEMORY_CENTRE) 5.0 5.0/' \
		$(SPARE_PLAN) > $(SPARE_FAULTS)/memory_plan.txt
	$(call spare_edit,memory_plan.txt,$(SPARE_PLAN))
	$(call spare_fault,memory,--plan-only --level mre_slice --def $(SPARE_START_SLICE) --plan $(SPARE_FAULTS)/memory_plan.txt,FAIL macro: island $(SPARE_FAULT_ISLAND))
