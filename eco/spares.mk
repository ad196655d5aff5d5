# release 1.3: spare cells on the release 1.2 databases

SPARE = $(BUILD)/spare

# the spare rounds are laid out with six threads, and a route repeats exactly only at the same count
$(SPARE)/%: private THREADS = 6
$(SPARE)/%: private CPUS = 0-6
SPARE_PLAN = eco/spare_plan.txt
SPARE_SCRIPTS = eco/spare_plan.tcl eco/spare_cells.tcl eco/run.tcl
SPARE_TIE_NETS = ^u_spare_i[0-9]+_(low_[0-9]+|high)$$

SPARE_SLICE = $(SPARE)/mre_slice
SPARE_TOP = $(SPARE)/mre_top
.PHONY: spare-slice spare-top

# slice: spares placed, tie nets routed alone and spliced in, and the final database with its figures
spare-slice: $(SPARE_SLICE)/final/mre_slice.gds $(SPARE_SLICE)/final/mre_slice.spef $(SPARE_SLICE)/final/6_final.odb

$(SPARE_SLICE)/place/%: export MACROS = $(SLICE_MACROS)
$(SPARE_SLICE)/place/%: export SDC = $(SLICE_SDC)
$(SPARE_SLICE)/place/%: export FROM = $(POWER_SLICE)/final/6_final.odb
$(SPARE_SLICE)/place/%: export SPEF = $(POWER_SLICE)/final/mre_slice.spef

$(SPARE_SLICE)/place/6_1_spares.def $(SPARE_SLICE)/place/6_1_spares.odb &: $(POWER_SLICE)/final/6_final.odb \
		$(POWER_SLICE)/final/mre_slice.spef $(SPARE_PLAN) $(SPARE_SCRIPTS) eco/mre_slice_spares.tcl $(SLICE_SDC)
	$(call eco_layout,mre_slice,spares,$(SPARE_SLICE)/place,slow fast)

$(SPARE_SLICE)/route/%: export MACROS = $(SLICE_MACROS)
$(SPARE_SLICE)/route/%: export DEF_IN = $(SPARE_SLICE)/place/6_1_spares.def

$(SPARE_SLICE)/route/spare_route.def: $(SPARE_SLICE)/place/6_1_spares.def eco/spare_route.tcl eco/mre_slice_spare_route.tcl
	$(call eco_layout,mre_slice,spare_route,$(SPARE_SLICE)/route,slow)

$(SPARE_SLICE)/final/6_final.def: $(SPARE_SLICE)/place/6_1_spares.def $(SPARE_SLICE)/route/spare_route.def scripts/splice_def.py
	mkdir -p $(@D)
	python3 scripts/splice_def.py --base $< --routed $(SPARE_SLICE)/route/spare_route.def --nets '$(SPARE_TIE_NETS)' --output $@

$(SPARE_SLICE)/final/mre_slice.spef: $(SPARE_SLICE)/final/6_final.def flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(SLICE_MACROS))

$(SPARE_SLICE)/final/%: export MACROS = $(SLICE_MACROS)
$(SPARE_SLICE)/final/%: export SDC = $(SLICE_SDC)
$(SPARE_SLICE)/final/%: export DEF_IN = $(SPARE_SLICE)/final/6_final.def
$(SPARE_SLICE)/final/%: export SPEF = $(SPARE_SLICE)/final/mre_slice.spef

$(SPARE_SLICE)/final/6_final.odb $(SPARE_SLICE)/final/mre_slice.v &: $(SPARE_SLICE)/final/6_final.def \
		$(SPARE_SLICE)/final/mre_slice.spef eco/spare_finish.tcl eco/mre_slice_spare_finish.tcl $(SLICE_SDC)
	$(call eco_layout,mre_slice,spare_finish,$(SPARE_SLICE)/final,slow fast)

$(SPARE_SLICE)/final/mre_slice.gds: $(SPARE_SLICE)/final/6_final.def
	$(call merge_gds,mre_slice,$(abspath $<),$(abspath $@),$(SLICE_MACROS))

# views of the release 1.3 slice, each corner in a session of its own, mended as in release 1.2
$(SPARE_SLICE)/views/%: export MACROS = $(SLICE_MACROS)
$(SPARE_SLICE)/views/%: export FROM = $(SPARE_SLICE)/final/6_final.odb
$(SPARE_SLICE)/views/%: export SDC = $(SPARE_SLICE)/views/mre_slice_view.sdc
$(SPARE_SLICE)/views/%: export SPEF = $(SPARE_SLICE)/final/mre_slice.spef

$(SPARE_SLICE)/views/mre_slice_view.sdc: $(SLICE_SDC)
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

# $(call spare_view,corner)
spare_view = $(call layout_corners,mre_slice,views views_mend,$(SPARE_SLICE)/views,$(1)) && \
	mv $(SPARE_SLICE)/views/mre_slice_$(1).lib $(SPARE_SLICE)/views/mre_slice_$(1).written.lib && \
	python3 scripts/mend_model.py --shifts $(SPARE_SLICE)/views/mre_slice_$(1).adders \
		$(SPARE_SLICE)/views/mre_slice_$(1).written.lib > $(SPARE_SLICE)/views/mre_slice_$(1).lib \
	|| (rm -f $(SPARE_SLICE)/views/mre_slice_$(1).lib; false)

$(SPARE_SLICE)/views/mre_slice_slow.lib $(SPARE_SLICE)/views/mre_slice.lef &: $(SPARE_SLICE)/final/6_final.odb \
		$(SPARE_SLICE)/final/mre_slice.spef $(SPARE_SLICE)/views/mre_slice_view.sdc flow/mre_slice/views.tcl \
		flow/mre_slice/views_mend.tcl scripts/mend_model.py
	$(call spare_view,slow)

$(SPARE_SLICE)/views/mre_slice_fast.lib $(SPARE_SLICE)/views/mre_slice_typical.lib: $(SPARE_SLICE)/views/mre_slice_%.lib: \
		$(SPARE_SLICE)/final/6_final.odb $(SPARE_SLICE)/final/mre_slice.spef $(SPARE_SLICE)/views/mre_slice_view.sdc \
		flow/mre_slice/views.tcl flow/mre_slice/views_mend.tcl scripts/mend_model.py
	$(call spare_view,$*)

SPARE_SLICE_VIEWS = $(SPARE_SLICE)/views
SPARE_SLICE_VIEW_FILES = $(SPARE_SLICE_VIEWS)/mre_slice.lef \
	$(foreach corner,slow fast typical,$(SPARE_SLICE_VIEWS)/mre_slice_$(corner).lib)

# engine: the same three steps on the routed release 1.2 engine, against the release 1.3 slice's views
spare-top: $(SPARE_TOP)/final/mre_top.gds $(SPARE_TOP)/final/mre_top.spef $(SPARE_TOP)/final/6_final.odb $(SPARE_SLICE_VIEW_FILES)

$(SPARE_TOP)/place/%: export MACROS = $(TOP_MACROS)
$(SPARE_TOP)/place/%: export SDC = $(TOP_SDC)
$(SPARE_TOP)/place/%: export FROM = $(POWER_TOP)/final/6_final.odb
$(SPARE_TOP)/place/%: export SPEF = $(POWER_TOP)/final/mre_top.spef
$(SPARE_TOP)/place/%: export SLICE_VIEWS = $(POWER_SLICE_VIEWS)

$(SPARE_TOP)/place/6_1_spares.def $(SPARE_TOP)/place/6_1_spares.odb &: $(POWER_TOP)/final/6_final.odb \
		$(POWER_TOP)/final/mre_top.spef $(POWER_SLICE_VIEW_FILES) $(SPARE_PLAN) $(SPARE_SCRIPTS) eco/mre_top_spares.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,spares,$(SPARE_TOP)/place,slow fast)

$(SPARE_TOP)/route/%: export MACROS = $(TOP_MACROS)
$(SPARE_TOP)/route/%: export DEF_IN = $(SPARE_TOP)/place/6_1_spares.def
$(SPARE_TOP)/route/%: export SLICE_VIEWS = $(SPARE_SLICE_VIEWS)

$(SPARE_TOP)/route/spare_route.def: $(SPARE_TOP)/place/6_1_spares.def $(SPARE_SLICE_VIEW_FILES) eco/spare_route.tcl \
		eco/mre_top_spare_route.tcl
	$(call eco_layout,mre_top,spare_route,$(SPARE_TOP)/route,slow)

$(SPARE_TOP)/final/6_final.def: $(SPARE_TOP)/place/6_1_spares.def $(SPARE_TOP)/route/spare_route.def scripts/splice_def.py
	mkdir -p $(@D)
	python3 scripts/splice_def.py --base $< --routed $(SPARE_TOP)/route/spare_route.def --nets '$(SPARE_TIE_NETS)' --output $@

$(SPARE_TOP)/final/mre_top.spef: $(SPARE_TOP)/final/6_final.def $(SPARE_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl \
		flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(SPARE_SLICE_VIEWS)/mre_slice.lef)

$(SPARE_TOP)/final/%: export MACROS = $(TOP_MACROS)
$(SPARE_TOP)/final/%: export SDC = $(TOP_SDC)
$(SPARE_TOP)/final/%: export DEF_IN = $(SPARE_TOP)/final/6_final.def
$(SPARE_TOP)/final/%: export SPEF = $(SPARE_TOP)/final/mre_top.spef
$(SPARE_TOP)/final/%: export SLICE_VIEWS = $(SPARE_SLICE_VIEWS)

$(SPARE_TOP)/final/6_final.odb $(SPARE_TOP)/final/mre_top.v &: $(SPARE_TOP)/final/6_final.def \
		$(SPARE_TOP)/final/mre_top.spef $(SPARE_SLICE_VIEW_FILES) eco/spare_finish.tcl eco/mre_top_spare_finish.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,spare_finish,$(SPARE_TOP)/final,slow fast)

$(SPARE_TOP)/final/mre_top.gds: $(SPARE_TOP)/final/6_final.def $(SPARE_SLICE_VIEWS)/mre_slice.lef $(SPARE_SLICE)/final/mre_slice.gds
	$(call merge_gds,mre_top,$(abspath $<),$(abspath $@),$(TOP_MACROS),$(abspath $(SPARE_SLICE_VIEWS)/mre_slice.lef),\
		$(abspath $(SPARE_SLICE)/final/mre_slice.gds))

# release 1.2 at line rate: power and static drop of its databases over the traffic window, the slice first,
# since the engine takes each slice's power in that window
.PHONY: power-line-1.2
power-line-1.2: $(POWER_SLICE)/final/6_final.def $(POWER_SLICE)/final/mre_slice.gds $(POWER_TOP)/final/6_final.def \
		$(POWER_TOP)/final/mre_top.gds $(POWER_SLICE_VIEW_FILES) $(POWER_SRC)/stamp
	signoff run signoff/mre_slice_power_line.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff/mre_slice_power_line
	signoff run signoff/mre_top_power_line.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff/mre_top_power_line

# sign-off of the release 1.3 configurations
SPARE_SLICE_SIGNOFF = signoff/mre_slice_spare.toml
SPARE_TOP_SIGNOFF = signoff/mre_top_spare.toml
.PHONY: signoff-spare-top own-checks-spare ci-signoff-spare-slice ci-signoff-spare-top pictures-spare

$(BUILD)/signoff/mre_slice_spare-full/report.json: $(SPARE_SLICE)/final/6_final.def $(SPARE_SLICE)/final/mre_slice.gds \
		$(POWER_SLICE)/synth/mre_slice.v $(POWER_SRC)/stamp
	signoff run $(SPARE_SLICE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(@D)

signoff-spare-top: $(SPARE_TOP)/final/6_final.def $(SPARE_TOP)/final/mre_top.gds \
		$(BUILD)/signoff/mre_slice_spare-full/report.json $(SPARE_SLICE_VIEW_FILES) $(POWER_TOP)/synth/mre_top.v
	signoff run $(SPARE_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_top_spare-full

# the project's own checks on the release 1.3 databases
SPARE_CHECKS = SLICE_NETLIST=$(SPARE_SLICE)/final/mre_slice.v TOP_NETLIST=$(SPARE_TOP)/final/mre_top.v \
	NETSIM_OUT=$(SPARE)/netsim FLAT_SLICE_NETLIST=$(SPARE_SLICE)/final/mre_slice.v \
	FLAT_SLICE_SPEF=$(SPARE_SLICE)/final/mre_slice.spef FLAT_TOP_NETLIST=$(SPARE_TOP)/final/mre_top.v \
	FLAT_TOP_SPEF=$(SPARE_TOP)/final/mre_top.spef FLAT_OUT=$(SPARE)/flat FLAT=$(SPARE)/flat

own-checks-spare: $(SPARE_SLICE)/final/mre_slice.spef $(SPARE_TOP)/final/mre_top.spef $(SPARE_TOP)/final/mre_top.v \
		$(SPARE_TOP)/final/6_final.odb
	python3 scripts/check_insertion.py --figures $(SPARE_SLICE)/final/6_final.clock --limit-ps 350
	python3 scripts/check_insertion.py --figures $(SPARE_TOP)/final/6_final.clock --limit-ps 595
	python3 scripts/check_slvt.py --def $(SPARE_SLICE)/final/6_final.def
	python3 scripts/check_slvt.py --def $(SPARE_TOP)/final/6_final.def
	$(MAKE) -k $(SPARE_CHECKS) netlist-sims netlist-sim-faults flat-timing budget-record flat-faults \
		check-spares-plan check-spares check-spares-faults bench-extra-power bench-test-mode bench-test-mode-fault

# function checks of the release 1.3 configurations, for CI
ci-signoff-spare-slice: $(POWER_SRC)/stamp
	signoff run $(SPARE_SLICE_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-spare-slice

ci-signoff-spare-top: $(POWER_SRC)/stamp
	signoff run $(SPARE_TOP_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-spare-top

# pictures of the release 1.3 layouts with the spare islands (red) against release 1.2
pictures-spare: runs/mre_slice_spares.png runs/mre_top_spares.png

runs/mre_slice_spares.png: $(SPARE_SLICE)/final/6_final.def $(POWER_SLICE)/final/6_final.def scripts/changed_cells.py \
		scripts/picture_changes.py
	python3 scripts/changed_cells.py $(POWER_SLICE)/final/6_final.def $< > $(SPARE_SLICE)/final/changed_cells.txt
	$(PYTHON_EXE) scripts/picture_changes.py --def $< --changes $(SPARE_SLICE)/final/changed_cells.txt --image $@ \
		--width 600 $(addprefix --lef ,$(POWER_PICTURE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef)

runs/mre_top_spares.png: $(SPARE_TOP)/final/6_final.def $(POWER_TOP)/final/6_final.def scripts/changed_cells.py \
		scripts/picture_changes.py
	python3 scripts/changed_cells.py $(POWER_TOP)/final/6_final.def $< > $(SPARE_TOP)/final/changed_cells.txt
	$(PYTHON_EXE) scripts/picture_changes.py --def $< --changes $(SPARE_TOP)/final/changed_cells.txt --image $@ \
		--width 1000 $(addprefix --lef ,$(POWER_PICTURE_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
		$(SPARE_SLICE_VIEWS)/mre_slice.lef)

# release 1.3 over the whole workload run, beside its line-rate figures: the slice first, since the engine
# takes each slice's power from that run
.PHONY: power-run-1.3
power-run-1.3: $(SPARE_SLICE)/final/6_final.def $(SPARE_SLICE)/final/mre_slice.gds $(SPARE_TOP)/final/6_final.def \
		$(SPARE_TOP)/final/mre_top.gds $(SPARE_SLICE_VIEW_FILES) $(POWER_SRC)/stamp
	signoff run signoff/mre_slice_spare_run.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff/mre_slice_spare_run
	signoff run signoff/mre_top_spare_run.toml -j $(THREADS) --only power,ir --out $(BUILD)/signoff/mre_top_spare_run

# the register that the engine's port budgets count from at the slow corner, in release 1.2 and in release 1.3,
# with the arrivals of both choices (scripts/port_reference.tcl): for reading the engine's move in setup
PORT_REFERENCE_PINS = u_retire.g_entry[53].odd_word[4]$$_DFF_P_/CLK u_retire.g_entry[17].even_word[8]$$_DFF_P_/CLK
.PHONY: port-reference-1.3
port-reference-1.3: $(BUILD)/spare/port_reference/power.csv $(BUILD)/spare/port_reference/spare.csv
	cat $^

$(BUILD)/spare/port_reference/%.csv: $(BUILD)/%/mre_top/final/6_final.def $(BUILD)/%/mre_top/final/mre_top.spef \
		$(BUILD)/%/mre_slice/views/mre_slice_slow.lib scripts/port_reference.tcl $(TOP_SDC)
	mkdir -p $(@D) && LEFS="$(FINAL_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
		$(BUILD)/$*/mre_slice/views/mre_slice.lef" \
	LIBS="$(SLOW_LIBERTY) $(call macro_liberty,$(TOP_MACROS)) $(BUILD)/$*/mre_slice/views/mre_slice_slow.lib" \
	DEF=$< SPEF=$(BUILD)/$*/mre_top/final/mre_top.spef SDC=$(TOP_SDC) CORNER=slow PINS='$(PORT_REFERENCE_PINS)' \
	OUT=$@ $(PIN) openroad -threads 1 -no_init -no_splash -exit scripts/port_reference.tcl > $(@D)/$*.log 2>&1 \
	|| (tail -5 $(@D)/$*.log; rm -f $@; false)
