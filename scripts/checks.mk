# the project's own checks and the sign-off groups that CI runs on every landing

SIGNOFF_CORES ?= 8
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci-signoff-top ci-signoff-slice check-floorplan-slice check-floorplan-top early-top check-slvt check-insertion-slice

ci-signoff-top:
	signoff run signoff/mre_top.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-top

ci-signoff-slice:
	signoff run signoff/mre_slice.toml -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-slice

# floorplan and scan targets, and the check's own faults
check-floorplan-slice: $(SLICE)/place/mre_slice.def
	python3 scripts/check_floorplan.py --level mre_slice --def $< --flow flow/mre_slice
	python3 tests/check_floorplan_faults.py $< $(BUILD)/faults/floorplan
	python3 scripts/check_spares.py --plan eco/spare_plan.txt --plan-only --level mre_slice --def $<

check-floorplan-top: $(TOP)/place/mre_top.def $(TOP_SLICE_LEF)
	python3 scripts/check_floorplan.py --level mre_top --def $< --flow flow/mre_top --lef $(TOP_SLICE_LEF)
	python3 tests/check_floorplan_faults.py --top $< $(TOP_SLICE_LEF) $(BUILD)/faults/floorplan
	python3 scripts/check_spares.py --plan eco/spare_plan.txt --plan-only --level mre_top --def $< --lef $(TOP_SLICE_LEF)

early-top: $(TOP)/place/mre_top.def $(foreach corner,slow typical fast,$(TOP)/slice/mre_slice_$(corner).lib)
	signoff run signoff/mre_top.toml --early $< --out $(BUILD)/signoff/early-top \
		-D slice_lef=$(TOP)/slice/mre_slice.lef -D slice_lib=$(TOP)/slice/mre_slice

# SLVT share of each placed level; a limit of 1% must fail, to show the check can
check-slvt: $(SLICE)/place/mre_slice.def $(TOP)/place/mre_top.def
	python3 scripts/check_slvt.py --def $(SLICE)/place/mre_slice.def
	python3 scripts/check_slvt.py --def $(TOP)/place/mre_top.def
	python3 scripts/check_slvt.py --def $(SLICE)/place/mre_slice.def --limit 1; test $$? -eq 1

# clock insertion of the routed slice, slice pin to any flop at the slow corner
check-insertion-slice: $(SLICE)/final/6_final.def
	python3 scripts/check_insertion.py --figures $(SLICE)/final/6_final.clock --limit-ps 350

# clock insertion of the routed engine, engine pin to any of its flops at the slow corner
check-insertion-top: $(TOP)/final/6_final.def
	python3 scripts/check_insertion.py --figures $(TOP)/final/6_final.clock --limit-ps 595

# every level from the RTL to GDS, sign-off of each, then the checks that sign-off does not make; outside CI.
# SIGNOFF_FLAGS passes options to both full runs: --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.0 signoff-top own-checks check-insertion-top

$(BUILD)/signoff/mre_slice-full/report.json: $(SLICE)/final/6_final.def $(SLICE)/final/mre_slice.gds
	signoff run $(SLICE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(@D)

signoff-top: $(TOP)/final/6_final.def $(TOP)/final/mre_top.gds $(BUILD)/signoff/mre_slice-full/report.json \
		$(foreach corner,slow typical fast,$(SLICE)/views/mre_slice_$(corner).lib)
	signoff run signoff/mre_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_top-full

# the final parasitics first: flat timing reads them and does not build them
own-checks: $(SLICE)/final/mre_slice.spef $(TOP)/final/mre_top.spef \
		check-floorplan-slice check-floorplan-top check-slvt check-insertion-slice check-insertion-top \
		netlist-sims netlist-sim-faults flat-timing budget-record flat-faults

# release 1.4: the release 1.0 databases, release 1.1's ECO on them, the power rounds of release 1.2, the
# spare round of release 1.3 and the engine's lock-up latch on those, the full sign-off of the release 1.3
# slice and the release 1.4 engine, and the own checks on their databases (eco/spares.mk, eco/lockup.mk).
# signoff-1.3 to signoff-1.0 sign off the earlier releases' databases against today's constraints.
.PHONY: signoff-1.1 signoff-1.2 signoff-1.3
signoff: signoff-lockup-top
	$(MAKE) -k own-checks-lockup

signoff-1.3: signoff-spare-top
	$(MAKE) -k own-checks-spare

signoff-1.2: signoff-power-top
	$(MAKE) -k own-checks-power

signoff-1.1: signoff-eco-top
	$(MAKE) -k own-checks-eco

signoff-1.0: signoff-top
	$(MAKE) -k own-checks
