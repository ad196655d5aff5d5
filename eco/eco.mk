# release 1.1: the port-down ECO on the release 1.0 databases

include tools/eco.mk

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_RTL = $(ECO_SRC)/rtl/mre_pkg.sv $(filter-out $(ECO_SRC)/rtl/mre_pkg.sv,$(patsubst %,$(ECO_SRC)/%,$(wildcard rtl/*.sv)))

# patched copies of the RTL, the testbench and its reference model
ECO_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.sv) tests/cases/bench_runs.txt
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp tests/cases/bench_runs.txt $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) -i $(abspath $$patch) || exit 1; done
	touch $@

$(ECO_RTL): $(ECO_SRC)/stamp

# slice patch logic, synthesized alone
ECO_SLICE = $(ECO)/mre_slice
ECO_PATCH_SOURCES = $(ECO_SRC)/rtl/mre_pkg.sv eco/patch/mre_slice_patch_port.sv eco/patch/mre_slice_patch_regs.sv \
	eco/patch/mre_slice_patch.sv

$(ECO_SLICE)/patch/mre_slice_patch.v: export MACROS =
$(ECO_SLICE)/patch/mre_slice_patch.v: $(ECO_SRC)/stamp $(ECO_PATCH_SOURCES) eco/patch/mre_slice_patch.sdc tools/synth.tcl
	$(call synthesize,mre_slice_patch,eco/patch/mre_slice_patch.sdc,$(ECO_SLICE)/patch,$(ECO_PATCH_SOURCES))

# the patched slice, synthesized as in release 1.0: the netlist that the ECO database is proved equal to
$(ECO_SLICE)/synth/mre_slice.v: export MACROS = $(SLICE_MACROS)
$(ECO_SLICE)/synth/mre_slice.v: $(ECO_SRC)/stamp $(SLICE_SDC) constraints/mre_slice_budgets.tcl tools/synth.tcl
	$(call synthesize,mre_slice,$(SLICE_SDC),$(ECO_SLICE)/synth,$(ECO_RTL))

# $(call eco_equivalence,netlist,folder): a netlist of the ECO slice against the patched RTL
eco_equivalence = $(call equivalence,mre_slice,$(abspath $(2)),$(addprefix $(ECO_SLICE)/synth/sources/,$(notdir $(ECO_RTL))),$(1),$(SLICE_MACROS))

# the ECO stage on the routed release 1.0 slice: patch, placement of the new cells, repair, routing of the
# changed nets and fill
.PHONY: eco-slice eqcheck-eco-slice

eco-slice: $(ECO_SLICE)/final/mre_slice.gds $(ECO_SLICE)/final/mre_slice.spef

$(ECO_SLICE)/patch/mre_slice_patch.tcl: $(ECO_SLICE)/patch/mre_slice_patch.v eco/patch_netlist.py
	python3 eco/patch_netlist.py $< $@

$(ECO_SLICE)/final/%: export MACROS = $(SLICE_MACROS)
$(ECO_SLICE)/final/%: export SDC = $(SLICE_SDC)
$(ECO_SLICE)/final/%: export FROM = $(SLICE)/final/6_final.odb
$(ECO_SLICE)/final/%: export PATCH = $(ECO_SLICE)/patch/mre_slice_patch.tcl

$(ECO_SLICE)/final/6_final.odb $(ECO_SLICE)/final/6_final.def $(ECO_SLICE)/final/mre_slice.v &: \
		$(SLICE)/final/6_final.odb $(ECO_SLICE)/patch/mre_slice_patch.tcl eco/mre_slice_patch.tcl eco/run.tcl $(SLICE_SDC)
	$(call eco_layout,mre_slice,patch,$(ECO_SLICE)/final,slow fast)

$(ECO_SLICE)/final/mre_slice.spef: $(ECO_SLICE)/final/6_final.def flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(SLICE_MACROS))

$(ECO_SLICE)/final/mre_slice.gds: $(ECO_SLICE)/final/6_final.def
	$(call merge_gds,mre_slice,$(abspath $<),$(abspath $@),$(SLICE_MACROS))

# the ECO netlist against the patched RTL
eqcheck-eco-slice: $(ECO_SLICE)/final/mre_slice.v
	$(call eco_equivalence,$<,$(ECO_SLICE)/eqcheck)

# views of the ECO slice for the engine, each corner in a session of its own
$(ECO_SLICE)/views/%: export MACROS = $(SLICE_MACROS)
$(ECO_SLICE)/views/%: export FROM = $(ECO_SLICE)/final/6_final.odb
$(ECO_SLICE)/views/%: export SDC = $(ECO_SLICE)/views/mre_slice_view.sdc
$(ECO_SLICE)/views/%: export SPEF = $(ECO_SLICE)/final/mre_slice.spef

$(ECO_SLICE)/views/mre_slice_view.sdc: $(SLICE_SDC)
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

$(ECO_SLICE)/views/mre_slice_slow.lib $(ECO_SLICE)/views/mre_slice.lef &: $(ECO_SLICE)/final/6_final.odb \
		$(ECO_SLICE)/final/mre_slice.spef $(ECO_SLICE)/views/mre_slice_view.sdc flow/mre_slice/views.tcl
	$(call layout_corners,mre_slice,views,$(ECO_SLICE)/views,slow)

$(ECO_SLICE)/views/mre_slice_fast.lib $(ECO_SLICE)/views/mre_slice_typical.lib: $(ECO_SLICE)/views/mre_slice_%.lib: \
		$(ECO_SLICE)/final/6_final.odb $(ECO_SLICE)/final/mre_slice.spef $(ECO_SLICE)/views/mre_slice_view.sdc \
		flow/mre_slice/views.tcl
	$(call layout_corners,mre_slice,views,$(ECO_SLICE)/views,$*)

# the engine, timed again against the ECO slice's views
ECO_TOP = $(ECO)/mre_top
ECO_SLICE_VIEWS = $(ECO_SLICE)/views
ECO_SLICE_VIEW_FILES = $(ECO_SLICE_VIEWS)/mre_slice.lef \
	$(foreach corner,slow fast typical,$(ECO_SLICE_VIEWS)/mre_slice_$(corner).lib)

.PHONY: eco-top

eco-top: $(ECO_TOP)/final/mre_top.gds $(ECO_TOP)/final/mre_top.spef $(ECO_SLICE_VIEW_FILES)

# an ECO round on the routed release 1.0 engine: its timing against the ECO slice's views, on sign-off's
# parasitics, and threshold swaps where it misses
$(ECO_TOP)/final/%: export MACROS = $(TOP_MACROS)
$(ECO_TOP)/final/%: export SDC = $(TOP_SDC)
$(ECO_TOP)/final/%: export FROM = $(TOP)/final/6_final.odb
$(ECO_TOP)/final/%: export SPEF = $(TOP)/final/mre_top.spef
$(ECO_TOP)/final/%: export SLICE_VIEWS = $(ECO_SLICE_VIEWS)

$(ECO_TOP)/final/6_final.odb $(ECO_TOP)/final/6_final.def $(ECO_TOP)/final/mre_top.v &: $(TOP)/final/6_final.odb \
		$(TOP)/final/mre_top.spef $(ECO_SLICE_VIEW_FILES) $(TOP_SDC) eco/mre_top_timing.tcl eco/run.tcl
	$(call eco_layout,mre_top,timing,$(ECO_TOP)/final,slow fast)

$(ECO_TOP)/final/mre_top.spef: $(ECO_TOP)/final/6_final.def $(ECO_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl \
		flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(ECO_SLICE_VIEWS)/mre_slice.lef)

$(ECO_TOP)/final/mre_top.gds: $(ECO_TOP)/final/6_final.def $(ECO_SLICE_VIEWS)/mre_slice.lef $(ECO_SLICE)/final/mre_slice.gds
	$(call merge_gds,mre_top,$(abspath $<),$(abspath $@),$(TOP_MACROS),$(abspath $(ECO_SLICE_VIEWS)/mre_slice.lef),\
		$(abspath $(ECO_SLICE)/final/mre_slice.gds))

# sign-off of the ECO configurations: the design as release 1.1 gives it
ECO_SLICE_SIGNOFF = signoff/mre_slice_eco.toml
ECO_TOP_SIGNOFF = signoff/mre_top_eco.toml
.PHONY: signoff-eco-top own-checks-eco ci-signoff-eco-slice ci-signoff-eco-top pictures-eco

$(BUILD)/signoff/mre_slice_eco-full/report.json: $(ECO_SLICE)/final/6_final.def $(ECO_SLICE)/final/mre_slice.gds \
		$(ECO_SLICE)/synth/mre_slice.v $(ECO_SRC)/stamp
	signoff run $(ECO_SLICE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(@D)

signoff-eco-top: $(ECO_TOP)/final/6_final.def $(ECO_TOP)/final/mre_top.gds $(BUILD)/signoff/mre_slice_eco-full/report.json \
		$(ECO_SLICE_VIEW_FILES) $(TOP)/synth/mre_top.v
	signoff run $(ECO_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_top_eco-full

# the project's own checks on the ECO databases: clock insertion, scan shift and the reset run on the
# netlists, flat timing of the engine with four ECO slices and its budget record
ECO_CHECKS = SLICE_NETLIST=$(ECO_SLICE)/final/mre_slice.v TOP_NETLIST=$(ECO_TOP)/final/mre_top.v NETSIM_OUT=$(ECO)/netsim \
	FLAT_SLICE_NETLIST=$(ECO_SLICE)/final/mre_slice.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final/mre_slice.spef \
	FLAT_TOP_NETLIST=$(ECO_TOP)/final/mre_top.v FLAT_TOP_SPEF=$(ECO_TOP)/final/mre_top.spef FLAT_OUT=$(ECO)/flat \
	FLAT=$(ECO)/flat

own-checks-eco: $(ECO_SLICE)/final/mre_slice.spef $(ECO_TOP)/final/mre_top.spef $(ECO_TOP)/final/mre_top.v
	python3 scripts/check_insertion.py --figures $(ECO_SLICE)/final/6_final.clock --limit-ps 350
	python3 scripts/check_insertion.py --figures $(ECO_TOP)/final/6_final.clock --limit-ps 595
	python3 scripts/check_slvt.py --def $(ECO_SLICE)/final/6_final.def
	python3 scripts/check_slvt.py --def $(ECO_TOP)/final/6_final.def
	$(MAKE) -k $(ECO_CHECKS) netlist-sims netlist-sim-faults flat-timing budget-record flat-faults

# function checks of the ECO configurations, for CI
ci-signoff-eco-slice: $(ECO_SRC)/stamp
	signoff run $(ECO_SLICE_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-eco-slice

ci-signoff-eco-top: $(ECO_SRC)/stamp
	signoff run $(ECO_TOP_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-eco-top

# picture of the ECO slice
pictures-eco: runs/mre_slice_eco_route.png

runs/mre_slice_eco_route.png: $(ECO_SLICE)/final/6_final.def flow/common/picture.tcl
	MACROS="$(SLICE_MACROS)" DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(ECO_SLICE)/final/picture.log 2>&1

# every testbench run of release 1.1 in the simulator, on the patched RTL and testbench
.PHONY: bench-eco
bench-eco: $(ECO_SRC)/stamp
	$(MAKE) bench BENCH_OUT=$(ECO)/tb BENCH_RUNS=$(ECO_SRC)/tests/cases/bench_runs.txt \
		BENCH_RTL="$(ECO_RTL) $(wildcard $(ECO_SRC)/rtl/macros/*.sv)" \
		BENCH_FILES="$(addprefix $(ECO_SRC)/,model/mre_ref_pkg.sv tb/mre_tb_pkg.sv tb/mre_tb_partners.sv \
			tb/mre_tb_buffer_manager.sv tb/mre_tb_reg_master.sv tb/mre_tb.sv)"
