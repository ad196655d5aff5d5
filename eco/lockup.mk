# release 1.4: a lock-up latch in the engine's scan chain 16 where it goes from reg_clk to clk, on the release
# 1.3 engine; the slice is release 1.3's

LOCKUP = $(BUILD)/lockup
LOCKUP_TOP = $(LOCKUP)/mre_top

# laid out with six threads, as the spare rounds, since a route repeats exactly only at the same count
$(LOCKUP)/%: private THREADS = 6
$(LOCKUP)/%: private CPUS = 0-6
$(LOCKUP)/%: export LOCKUP_CHAIN = 16
$(LOCKUP)/%: export LOCKUP_CELL = DLLx1_ASAP7_75t_R
$(LOCKUP)/%: export LOCKUP_NAME = u_lockup_scan16

.PHONY: lockup-top
lockup-top: $(LOCKUP_TOP)/final/mre_top.gds $(LOCKUP_TOP)/final/mre_top.spef $(LOCKUP_TOP)/final/6_final.odb

$(LOCKUP_TOP)/place/%: export MACROS = $(TOP_MACROS)
$(LOCKUP_TOP)/place/%: export SDC = $(TOP_SDC)
$(LOCKUP_TOP)/place/%: export FROM = $(SPARE_TOP)/final/6_final.odb
$(LOCKUP_TOP)/place/%: export SPEF = $(SPARE_TOP)/final/mre_top.spef
$(LOCKUP_TOP)/place/%: export SLICE_VIEWS = $(SPARE_SLICE_VIEWS)

$(LOCKUP_TOP)/place/6_1_lockup.def $(LOCKUP_TOP)/place/lockup_nets.txt &: $(SPARE_TOP)/final/6_final.odb \
		$(SPARE_TOP)/final/mre_top.spef $(SPARE_SLICE_VIEW_FILES) eco/lockup.tcl eco/mre_top_lockup.tcl \
		flow/mre_top/chains.tcl eco/run.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,lockup,$(LOCKUP_TOP)/place,slow fast)

$(LOCKUP_TOP)/route/%: export MACROS = $(TOP_MACROS)
$(LOCKUP_TOP)/route/%: export DEF_IN = $(LOCKUP_TOP)/place/6_1_lockup.def
$(LOCKUP_TOP)/route/%: export LOCKUP_NETS = $(LOCKUP_TOP)/place/lockup_nets.txt
$(LOCKUP_TOP)/route/%: export SLICE_VIEWS = $(SPARE_SLICE_VIEWS)

$(LOCKUP_TOP)/route/lockup_route.def: $(LOCKUP_TOP)/place/6_1_lockup.def $(LOCKUP_TOP)/place/lockup_nets.txt \
		$(SPARE_SLICE_VIEW_FILES) eco/lockup_route.tcl eco/mre_top_lockup_route.tcl
	$(call eco_layout,mre_top,lockup_route,$(LOCKUP_TOP)/route,slow)

# the changed nets' wiring, by exact name, into the placed DEF
$(LOCKUP_TOP)/final/6_final.def: $(LOCKUP_TOP)/place/6_1_lockup.def $(LOCKUP_TOP)/route/lockup_route.def \
		$(LOCKUP_TOP)/place/lockup_nets.txt scripts/splice_def.py
	mkdir -p $(@D)
	python3 scripts/splice_def.py --base $< --routed $(LOCKUP_TOP)/route/lockup_route.def --output $@ \
		--nets "^($$(python3 -c 'import re,sys; print("|".join(re.escape(n) for n in open(sys.argv[1]).read().split()))' \
		$(LOCKUP_TOP)/place/lockup_nets.txt))$$"

$(LOCKUP_TOP)/final/mre_top.spef: $(LOCKUP_TOP)/final/6_final.def $(SPARE_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl \
		flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(SPARE_SLICE_VIEWS)/mre_slice.lef)

$(LOCKUP_TOP)/final/%: export MACROS = $(TOP_MACROS)
$(LOCKUP_TOP)/final/%: export SDC = $(TOP_SDC)
$(LOCKUP_TOP)/final/%: export DEF_IN = $(LOCKUP_TOP)/final/6_final.def
$(LOCKUP_TOP)/final/%: export SPEF = $(LOCKUP_TOP)/final/mre_top.spef
$(LOCKUP_TOP)/final/%: export SLICE_VIEWS = $(SPARE_SLICE_VIEWS)

# the final database and netlist, as in the spare round
$(LOCKUP_TOP)/final/6_final.odb $(LOCKUP_TOP)/final/mre_top.v &: $(LOCKUP_TOP)/final/6_final.def \
		$(LOCKUP_TOP)/final/mre_top.spef $(SPARE_SLICE_VIEW_FILES) eco/spare_finish.tcl eco/mre_top_spare_finish.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,spare_finish,$(LOCKUP_TOP)/final,slow fast)

$(LOCKUP_TOP)/final/mre_top.gds: $(LOCKUP_TOP)/final/6_final.def $(SPARE_SLICE_VIEWS)/mre_slice.lef $(SPARE_SLICE)/final/mre_slice.gds
	$(call merge_gds,mre_top,$(abspath $<),$(abspath $@),$(TOP_MACROS),$(abspath $(SPARE_SLICE_VIEWS)/mre_slice.lef),\
		$(abspath $(SPARE_SLICE)/final/mre_slice.gds))

# sign-off of the release 1.4 engine, against the release 1.3 slice's sign-off
LOCKUP_TOP_SIGNOFF = signoff/mre_top_lockup.toml
.PHONY: signoff-lockup-top own-checks-lockup shift-crossing-fault pictures-lockup

signoff-lockup-top: $(LOCKUP_TOP)/final/6_final.def $(LOCKUP_TOP)/final/mre_top.gds \
		$(BUILD)/signoff/mre_slice_spare-full/report.json $(SPARE_SLICE_VIEW_FILES) $(POWER_TOP)/synth/mre_top.v
	signoff run $(LOCKUP_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_top_lockup-full

# the project's own checks on the release 1.4 engine with four release 1.3 slices
LOCKUP_CHECKS = SLICE_NETLIST=$(SPARE_SLICE)/final/mre_slice.v TOP_NETLIST=$(LOCKUP_TOP)/final/mre_top.v \
	NETSIM_OUT=$(LOCKUP)/netsim FLAT_SLICE_NETLIST=$(SPARE_SLICE)/final/mre_slice.v \
	FLAT_SLICE_SPEF=$(SPARE_SLICE)/final/mre_slice.spef FLAT_TOP_NETLIST=$(LOCKUP_TOP)/final/mre_top.v \
	FLAT_TOP_SPEF=$(LOCKUP_TOP)/final/mre_top.spef FLAT_OUT=$(LOCKUP)/flat FLAT=$(LOCKUP)/flat \
	SPARE_TOP_DEF=$(LOCKUP_TOP)/final/6_final.def

own-checks-lockup: $(SPARE_SLICE)/final/mre_slice.spef $(LOCKUP_TOP)/final/mre_top.spef $(LOCKUP_TOP)/final/mre_top.v \
		$(LOCKUP_TOP)/final/6_final.odb
	python3 scripts/check_insertion.py --figures $(SPARE_SLICE)/final/6_final.clock --limit-ps 350
	python3 scripts/check_insertion.py --figures $(LOCKUP_TOP)/final/6_final.clock --limit-ps 595
	python3 scripts/check_slvt.py --def $(SPARE_SLICE)/final/6_final.def
	python3 scripts/check_slvt.py --def $(LOCKUP_TOP)/final/6_final.def
	$(MAKE) -k $(LOCKUP_CHECKS) netlist-sims netlist-sim-faults flat-timing budget-record flat-faults \
		check-spares check-spares-faults shift-crossing-fault

# The shift constraints' own check, on the release 1.4 engine: with the constraints as written it passes, names
# D pins alone and finds the scan input after the reg_clk flip-flops timed from reg_clk; with scan_en held at 0 the
# SE check must stop the constraints, and with release 1.3's clock-to-clock hold exception that scan input must
# be found untimed.
SHIFT_FAULTS = $(LOCKUP)/shift_faults
SHIFT_HOP_PIN = u_bank0.g_free[0].entry[3]$$_DFF_P_/SI
shift_crossing = GATE_LIBERTY=$(GATE_LIBERTY) MACRO_LIBERTY="$(call macro_liberty,$(TOP_MACROS)) \
	$(SPARE_SLICE_VIEWS)/mre_slice_slow.lib" NETLIST=$(LOCKUP_TOP)/final/mre_top.v HOP_PIN='$(SHIFT_HOP_PIN)' SDC=$(1) \
	$(PIN) sta -no_init -no_splash -exit tests/shift_crossing.tcl > $(SHIFT_FAULTS)/$(2).log 2>&1

shift-crossing-fault: $(LOCKUP_TOP)/final/mre_top.v $(GATE_LIBERTY)/stamp $(SPARE_SLICE_VIEWS)/mre_slice_slow.lib \
		tests/shift_crossing.tcl constraints/mre_top_shift.sdc
	rm -rf $(SHIFT_FAULTS) && mkdir -p $(SHIFT_FAULTS)
	$(call shift_crossing,constraints/mre_top_shift.sdc,as_written) || { tail -5 $(SHIFT_FAULTS)/as_written.log; exit 1; }
	grep '^shift:' $(SHIFT_FAULTS)/as_written.log
	sed 's/^set_case_analysis 1 \[get_ports {scan_en test_mode}\]$$/set_case_analysis 0 [get_ports scan_en]\nset_case_analysis 1 [get_ports test_mode]/' \
		constraints/mre_top_shift.sdc > $(SHIFT_FAULTS)/scan_en_low.sdc
	! cmp -s constraints/mre_top_shift.sdc $(SHIFT_FAULTS)/scan_en_low.sdc
	if $(call shift_crossing,$(SHIFT_FAULTS)/scan_en_low.sdc,scan_en_low); then \
		echo "fault scan_en_low: not caught"; exit 1; fi
	grep -m 1 "SE pin is not held at 1" $(SHIFT_FAULTS)/scan_en_low.log
	{ cat constraints/mre_top_shift.sdc; echo 'set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]'; } \
		> $(SHIFT_FAULTS)/clock_exception.sdc
	if $(call shift_crossing,$(SHIFT_FAULTS)/clock_exception.sdc,clock_exception); then \
		echo "fault clock_exception: not caught"; exit 1; fi
	grep -m 1 "no hold path through" $(SHIFT_FAULTS)/clock_exception.log

# pictures of the release 1.4 engine against release 1.3: the latch in red, in a window of 40 by 25 um around it
LOCKUP_PICTURE_LEF = $(POWER_PICTURE_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(SPARE_SLICE_VIEWS)/mre_slice.lef
pictures-lockup: runs/mre_top_lockup.png

runs/mre_top_lockup.png: $(LOCKUP_TOP)/final/6_final.def $(SPARE_TOP)/final/6_final.def scripts/changed_cells.py \
		scripts/picture_changes.py
	python3 scripts/changed_cells.py $(SPARE_TOP)/final/6_final.def $< > $(LOCKUP_TOP)/final/changed_cells.txt
	$(PYTHON_EXE) scripts/picture_changes.py --def $< --changes $(LOCKUP_TOP)/final/changed_cells.txt --image $@ \
		--width 600 --window 205 176 245 201 $(addprefix --lef ,$(LOCKUP_PICTURE_LEF))

# function checks of the release 1.4 engine's configuration, for CI
.PHONY: ci-signoff-lockup-top
ci-signoff-lockup-top: $(POWER_SRC)/stamp
	signoff run $(LOCKUP_TOP_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-lockup-top

# Shift timing through the scan inputs where chain 16 changes clock, in every release's engine (the latch came
# in release 1.4), at both corners (scripts/shift_hop.tcl), for the release record; each against the release
# 1.3 slice's timing view, since these paths stay inside the engine
SHIFT_HOP_PINS = u_reg_port.staged_write$$_DFF_P_/SI u_bank0.g_free[0].entry[3]$$_DFF_P_/SI
SHIFT_HOP_RELEASES = 1.0 1.1 1.2 1.3 1.4
shift_hop_final = $(BUILD)/$(word $(words $(filter-out $(1),$(wordlist $(words x $(filter-out 1.0,$(1))),5,	1.0 1.1 1.2 1.3 1.4))),mre_top eco/mre_top power/mre_top spare/mre_top lockup/mre_top)/final
.PHONY: shift-hops
shift-hops: $(LOCKUP)/shift_hops.csv
	cat $<

$(LOCKUP)/shift_hops.csv: $(foreach release,$(SHIFT_HOP_RELEASES),$(foreach corner,slow fast,\
		$(LOCKUP)/shift_hops/$(release)_$(corner).csv))
	head -1 $< > $@.part && tail -q -n +2 $^ >> $@.part && mv $@.part $@

define shift_hop_rule
$(LOCKUP)/shift_hops/$(1)_$(2).csv: $(GATE_LIBERTY)/stamp $(SPARE_SLICE_VIEW_FILES) scripts/shift_hop.tcl \
		constraints/mre_top_shift.sdc $(3)/mre_top.v $(3)/mre_top.spef
	mkdir -p $$(@D) && RELEASE=$(1) CORNER=$(2) GATE_LIBERTY=$(GATE_LIBERTY) \
	MACRO_LIBERTY="$(call macro_liberty,$(TOP_MACROS))" SLICE_LIB=$(SPARE_SLICE_VIEWS)/mre_slice_$(2).lib \
	NETLIST=$(3)/mre_top.v SPEF=$(3)/mre_top.spef SDC=constraints/mre_top_shift.sdc PINS='$$(SHIFT_HOP_PINS)' \
	OUT=$$@ $(PIN) sta -no_init -no_splash -exit scripts/shift_hop.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	|| (tail -5 $$(@D)/$(1)_$(2).log; rm -f $$@; false)
endef
SHIFT_HOP_FINALS = 1.0:$(TOP)/final 1.1:$(ECO_TOP)/final 1.2:$(POWER_TOP)/final 1.3:$(SPARE_TOP)/final \
	1.4:$(LOCKUP_TOP)/final
$(foreach pair,$(SHIFT_HOP_FINALS),$(foreach corner,slow fast,$(eval $(call shift_hop_rule,$(word 1,$(subst :, ,$(pair))),$(corner),$(word 2,$(subst :, ,$(pair)))))))
