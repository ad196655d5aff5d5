# release 1.2: power recovery on the release 1.1 databases

POWER = $(BUILD)/power

# the rounds of release 1.2 were laid out on seven cores with six threads, and a run repeats exactly only at
# the same thread count. Private, so that the release 1.0 and 1.1 stages that these targets need keep the
# default thread count that they were laid out and released at.
$(POWER)/%: private THREADS = 6
$(POWER)/%: private CPUS = 0-6
POWER_SRC = $(POWER)/src
POWER_RTL = $(POWER_SRC)/rtl/mre_pkg.sv $(filter-out $(POWER_SRC)/rtl/mre_pkg.sv,$(patsubst %,$(POWER_SRC)/%,$(wildcard rtl/*.sv)))

# release 1.1's sources with the memory clock gates
$(POWER_SRC)/stamp: $(ECO_SRC)/stamp eco/power.patch
	rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(POWER_SRC)/
	patch -s -p1 -d $(POWER_SRC) -i $(abspath eco/power.patch)
	touch $@

$(POWER_RTL): $(POWER_SRC)/stamp

# the netlists that the release 1.2 databases are proved equal to, synthesized as in release 1.0
POWER_SLICE = $(POWER)/mre_slice
POWER_TOP = $(POWER)/mre_top

$(POWER_SLICE)/synth/mre_slice.v: export MACROS = $(SLICE_MACROS)
$(POWER_SLICE)/synth/mre_slice.v: $(POWER_SRC)/stamp $(SLICE_SDC) constraints/mre_slice_budgets.tcl tools/synth.tcl
	$(call synthesize,mre_slice,$(SLICE_SDC),$(POWER_SLICE)/synth,$(POWER_RTL))

$(POWER_TOP)/synth/mre_top.v: export MACROS = $(TOP_MACROS)
$(POWER_TOP)/synth/mre_top.v: export BLACKBOXES = mre_slice
$(POWER_TOP)/synth/mre_top.v: $(POWER_SRC)/stamp $(TOP_SDC) tools/synth.tcl
	$(call synthesize,mre_top,$(TOP_SDC),$(POWER_TOP)/synth,$(POWER_RTL))

# slice, round 1: a clock gate at each memory clock pin, on the routed release 1.1 slice
.PHONY: power-slice power-top eqcheck-power-slice eqcheck-power-top

power-slice: $(POWER_SLICE)/final/mre_slice.gds $(POWER_SLICE)/final/mre_slice.spef

$(POWER_SLICE)/gates/%: export MACROS = $(SLICE_MACROS)
$(POWER_SLICE)/gates/%: export SDC = $(SLICE_SDC)
$(POWER_SLICE)/gates/%: export FROM = $(ECO_SLICE)/final/6_final.odb
$(POWER_SLICE)/gates/%: export SPEF = $(ECO_SLICE)/final/mre_slice.spef

$(POWER_SLICE)/gates/6_final.odb $(POWER_SLICE)/gates/6_final.def $(POWER_SLICE)/gates/mre_slice.v &: \
		$(ECO_SLICE)/final/6_final.odb $(ECO_SLICE)/final/mre_slice.spef eco/power_gates.tcl eco/mre_slice_gates.tcl \
		eco/run.tcl $(SLICE_SDC)
	$(call eco_layout,mre_slice,gates,$(POWER_SLICE)/gates,slow fast)

$(POWER_SLICE)/gates/mre_slice.spef: $(POWER_SLICE)/gates/6_final.def flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(SLICE_MACROS))

# slice, round 2: thresholds back to RVT where setup slack allows, on sign-off's parasitics
$(POWER_SLICE)/final/%: export MACROS = $(SLICE_MACROS)
$(POWER_SLICE)/final/%: export SDC = $(SLICE_SDC)
$(POWER_SLICE)/final/%: export FROM = $(POWER_SLICE)/gates/6_final.odb
$(POWER_SLICE)/final/%: export SPEF = $(POWER_SLICE)/gates/mre_slice.spef

$(POWER_SLICE)/final/6_final.odb $(POWER_SLICE)/final/6_final.def $(POWER_SLICE)/final/mre_slice.v &: \
		$(POWER_SLICE)/gates/6_final.odb $(POWER_SLICE)/gates/mre_slice.spef eco/power_recover.tcl \
		eco/mre_slice_recover.tcl eco/run.tcl $(SLICE_SDC)
	$(call eco_layout,mre_slice,recover,$(POWER_SLICE)/final,slow fast)

$(POWER_SLICE)/final/mre_slice.spef: $(POWER_SLICE)/final/6_final.def flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(SLICE_MACROS))

$(POWER_SLICE)/final/mre_slice.gds: $(POWER_SLICE)/final/6_final.def
	$(call merge_gds,mre_slice,$(abspath $<),$(abspath $@),$(SLICE_MACROS))

# $(call power_equivalence,top,netlist,folder,macros[,block Liberty[,clocks]]): a release 1.2 netlist against
# the patched RTL
power_equivalence = $(call equivalence,$(1),$(abspath $(3)),$(addprefix $(POWER_$(if $(filter mre_top,$(1)),TOP,SLICE))/synth/sources/,\
	$(notdir $(POWER_RTL))),$(2),$(4),$(5),$(6))

eqcheck-power-slice: $(POWER_SLICE)/final/mre_slice.v $(POWER_SLICE)/synth/mre_slice.v
	$(call power_equivalence,mre_slice,$<,$(POWER_SLICE)/eqcheck,$(SLICE_MACROS))

# views of the release 1.2 slice, each corner in a session of its own; the model writer leaves the full
# adders' CON to SN arcs out of the setup tables, so the session times each input with and without them
# and the tables take the difference
$(POWER_SLICE)/views/%: export MACROS = $(SLICE_MACROS)
$(POWER_SLICE)/views/%: export FROM = $(POWER_SLICE)/final/6_final.odb
$(POWER_SLICE)/views/%: export SDC = $(POWER_SLICE)/views/mre_slice_view.sdc
$(POWER_SLICE)/views/%: export SPEF = $(POWER_SLICE)/final/mre_slice.spef

$(POWER_SLICE)/views/mre_slice_view.sdc: $(SLICE_SDC)
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

# $(call mended_view,corner)
mended_view = $(call layout_corners,mre_slice,views views_mend,$(POWER_SLICE)/views,$(1)) && \
	mv $(POWER_SLICE)/views/mre_slice_$(1).lib $(POWER_SLICE)/views/mre_slice_$(1).written.lib && \
	python3 scripts/mend_model.py --shifts $(POWER_SLICE)/views/mre_slice_$(1).adders \
		$(POWER_SLICE)/views/mre_slice_$(1).written.lib > $(POWER_SLICE)/views/mre_slice_$(1).lib \
	|| (rm -f $(POWER_SLICE)/views/mre_slice_$(1).lib; false)

$(POWER_SLICE)/views/mre_slice_slow.lib $(POWER_SLICE)/views/mre_slice.lef &: $(POWER_SLICE)/final/6_final.odb \
		$(POWER_SLICE)/final/mre_slice.spef $(POWER_SLICE)/views/mre_slice_view.sdc flow/mre_slice/views.tcl \
		flow/mre_slice/views_mend.tcl scripts/mend_model.py
	$(call mended_view,slow)

$(POWER_SLICE)/views/mre_slice_fast.lib $(POWER_SLICE)/views/mre_slice_typical.lib: $(POWER_SLICE)/views/mre_slice_%.lib: \
		$(POWER_SLICE)/final/6_final.odb $(POWER_SLICE)/final/mre_slice.spef $(POWER_SLICE)/views/mre_slice_view.sdc \
		flow/mre_slice/views.tcl flow/mre_slice/views_mend.tcl scripts/mend_model.py
	$(call mended_view,$*)

POWER_SLICE_VIEWS = $(POWER_SLICE)/views
POWER_SLICE_VIEW_FILES = $(POWER_SLICE_VIEWS)/mre_slice.lef \
	$(foreach corner,slow fast typical,$(POWER_SLICE_VIEWS)/mre_slice_$(corner).lib)

# engine, round 1: memory clock gates on the routed release 1.1 engine, timed against the release 1.2 slice
power-top: $(POWER_TOP)/final/mre_top.gds $(POWER_TOP)/final/mre_top.spef $(POWER_SLICE_VIEW_FILES)

$(POWER_TOP)/gates/%: export MACROS = $(TOP_MACROS)
$(POWER_TOP)/gates/%: export SDC = $(TOP_SDC)
$(POWER_TOP)/gates/%: export FROM = $(ECO_TOP)/final/6_final.odb
$(POWER_TOP)/gates/%: export SPEF = $(ECO_TOP)/final/mre_top.spef
$(POWER_TOP)/gates/%: export SLICE_VIEWS = $(POWER_SLICE_VIEWS)

$(POWER_TOP)/gates/6_final.odb $(POWER_TOP)/gates/6_final.def $(POWER_TOP)/gates/mre_top.v &: \
		$(ECO_TOP)/final/6_final.odb $(ECO_TOP)/final/mre_top.spef $(POWER_SLICE_VIEW_FILES) eco/power_gates.tcl \
		eco/mre_top_gates.tcl eco/run.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,gates,$(POWER_TOP)/gates,slow fast)

$(POWER_TOP)/gates/mre_top.spef: $(POWER_TOP)/gates/6_final.def $(POWER_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl \
		flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(POWER_SLICE_VIEWS)/mre_slice.lef)

# engine, round 2: thresholds back where setup slack allows, the link buffers of release 1.1's round too
$(POWER_TOP)/final/%: export MACROS = $(TOP_MACROS)
$(POWER_TOP)/final/%: export SDC = $(TOP_SDC)
$(POWER_TOP)/final/%: export FROM = $(POWER_TOP)/gates/6_final.odb
$(POWER_TOP)/final/%: export SPEF = $(POWER_TOP)/gates/mre_top.spef
$(POWER_TOP)/final/%: export SLICE_VIEWS = $(POWER_SLICE_VIEWS)

$(POWER_TOP)/final/6_final.odb $(POWER_TOP)/final/6_final.def $(POWER_TOP)/final/mre_top.v &: \
		$(POWER_TOP)/gates/6_final.odb $(POWER_TOP)/gates/mre_top.spef $(POWER_SLICE_VIEW_FILES) eco/power_recover.tcl \
		eco/mre_top_recover.tcl eco/run.tcl $(TOP_SDC)
	$(call eco_layout,mre_top,recover,$(POWER_TOP)/final,slow fast)

$(POWER_TOP)/final/mre_top.spef: $(POWER_TOP)/final/6_final.def $(POWER_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl \
		flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(POWER_SLICE_VIEWS)/mre_slice.lef)

$(POWER_TOP)/final/mre_top.gds: $(POWER_TOP)/final/6_final.def $(POWER_SLICE_VIEWS)/mre_slice.lef $(POWER_SLICE)/final/mre_slice.gds
	$(call merge_gds,mre_top,$(abspath $<),$(abspath $@),$(TOP_MACROS),$(abspath $(POWER_SLICE_VIEWS)/mre_slice.lef),\
		$(abspath $(POWER_SLICE)/final/mre_slice.gds))

eqcheck-power-top: $(POWER_TOP)/final/mre_top.v $(POWER_TOP)/synth/mre_top.v $(POWER_SLICE_VIEWS)/mre_slice_slow.lib
	$(call power_equivalence,mre_top,$<,$(POWER_TOP)/eqcheck,$(TOP_MACROS),$(POWER_SLICE_VIEWS)/mre_slice_slow.lib,clk reg_clk)

# sign-off of the release 1.2 configurations
POWER_SLICE_SIGNOFF = signoff/mre_slice_power.toml
POWER_TOP_SIGNOFF = signoff/mre_top_power.toml
.PHONY: signoff-power-top own-checks-power ci-signoff-power-slice ci-signoff-power-top pictures-power bench-power

$(BUILD)/signoff/mre_slice_power-full/report.json: $(POWER_SLICE)/final/6_final.def $(POWER_SLICE)/final/mre_slice.gds \
		$(POWER_SLICE)/synth/mre_slice.v $(POWER_SRC)/stamp
	signoff run $(POWER_SLICE_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(@D)

signoff-power-top: $(POWER_TOP)/final/6_final.def $(POWER_TOP)/final/mre_top.gds \
		$(BUILD)/signoff/mre_slice_power-full/report.json $(POWER_SLICE_VIEW_FILES) $(POWER_TOP)/synth/mre_top.v
	signoff run $(POWER_TOP_SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/mre_top_power-full

# the project's own checks on the release 1.2 databases, the proof that the gates change nothing at the
# memories' pins and the benches of their own
POWER_CHECKS = SLICE_NETLIST=$(POWER_SLICE)/final/mre_slice.v TOP_NETLIST=$(POWER_TOP)/final/mre_top.v \
	NETSIM_OUT=$(POWER)/netsim FLAT_SLICE_NETLIST=$(POWER_SLICE)/final/mre_slice.v \
	FLAT_SLICE_SPEF=$(POWER_SLICE)/final/mre_slice.spef FLAT_TOP_NETLIST=$(POWER_TOP)/final/mre_top.v \
	FLAT_TOP_SPEF=$(POWER_TOP)/final/mre_top.spef FLAT_OUT=$(POWER)/flat FLAT=$(POWER)/flat

own-checks-power: $(POWER_SLICE)/final/mre_slice.spef $(POWER_TOP)/final/mre_top.spef $(POWER_TOP)/final/mre_top.v
	python3 scripts/check_insertion.py --figures $(POWER_SLICE)/final/6_final.clock --limit-ps 350
	python3 scripts/check_insertion.py --figures $(POWER_TOP)/final/6_final.clock --limit-ps 595
	python3 scripts/check_slvt.py --def $(POWER_SLICE)/final/6_final.def
	python3 scripts/check_slvt.py --def $(POWER_TOP)/final/6_final.def
	$(MAKE) -k $(POWER_CHECKS) netlist-sims netlist-sim-faults flat-timing budget-record flat-faults \
		eqcheck-power-unchanged eqcheck-power-unchanged-fault bench-extra-power

# function checks of the release 1.2 configurations (make function-1.2)
ci-signoff-power-slice: $(POWER_SRC)/stamp
	signoff run $(POWER_SLICE_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-power-slice

ci-signoff-power-top: $(POWER_SRC)/stamp
	signoff run $(POWER_TOP_SIGNOFF) -j $(SIGNOFF_CORES) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci-power-top

# every testbench run in the simulator on the release 1.2 RTL
bench-power: $(POWER_SRC)/stamp
	$(MAKE) bench BENCH_OUT=$(POWER)/tb BENCH_RUNS=$(POWER_SRC)/tests/cases/bench_runs.txt \
		BENCH_RTL="$(POWER_RTL) $(wildcard $(POWER_SRC)/rtl/macros/*.sv)" \
		BENCH_FILES="$(addprefix $(POWER_SRC)/,model/mre_ref_pkg.sv tb/mre_tb_pkg.sv tb/mre_tb_partners.sv \
			tb/mre_tb_buffer_manager.sv tb/mre_tb_reg_master.sv tb/mre_tb.sv)"

# The gates change nothing at the memories' pins and outputs: each release 1.2 wrapper, synthesized with its
# memory model as logic, against release 1.1's wrapper with the same model, a gated memory register standing
# for an enabled one. The replay buffers' form (no read gate) is proved through a top of its own. Release
# 1.1's wrappers have no test enable, so their copies take one that nothing reads.
POWER_SAME = $(POWER)/unchanged
POWER_SAME_CASES = sram_1r1w sram_replay sram_1rw
.PHONY: eqcheck-power-unchanged

$(POWER_SAME)/wrapper.sdc:
	mkdir -p $(@D) && printf 'set_cmd_units -time ps -capacitance fF\ncreate_clock -name clk -period 888.8 [get_ports clk]\n' > $@

$(POWER_SAME)/sources/stamp: $(POWER_SRC)/stamp $(ECO_SRC)/stamp
	rm -rf $(@D) && mkdir -p $(@D)/golden $(@D)/candidate
	sed 's/^  input  logic        clk,$$/&\n  input  logic        test_enable,/' $(ECO_SRC)/rtl/mre_sram_1r1w_128x64.sv > $(@D)/golden/sram_1r1w.sv
	sed 's/^  input  logic clk,$$/&\n  input  logic test_enable,/' $(ECO_SRC)/rtl/mre_sram_1rw_256x128.sv > $(@D)/golden/sram_1rw.sv
	sed 's/^module mre_sram_1r1w_128x64 (/module mre_sram_replay (/; s/^  input  logic        clk,$$/&\n  input  logic        test_enable,/' \
		$(ECO_SRC)/rtl/mre_sram_1r1w_128x64.sv > $(@D)/golden/sram_replay.sv
	sed 's/^module mre_sram_1r1w_128x64 #(/module mre_sram_replay #(/; s/READ_GATE = 1.b1/READ_GATE = 1'"'"'b0/' \
		$(POWER_SRC)/rtl/mre_sram_1r1w_128x64.sv > $(@D)/candidate/sram_replay.sv
	grep -q 'test_enable' $(@D)/golden/sram_1r1w.sv && grep -q 'test_enable' $(@D)/golden/sram_1rw.sv
	grep -q "READ_GATE = 1'b0" $(@D)/candidate/sram_replay.sv
	touch $@

power_same_top = $(if $(filter sram_1r1w,$(1)),mre_sram_1r1w_128x64,$(if $(filter sram_1rw,$(1)),mre_sram_1rw_256x128,mre_sram_replay))
power_same_model = rtl/macros/$(if $(filter sram_1rw,$(1)),fakeram_256x128,fakeregfile_128x64).sv
power_same_candidate = $(if $(filter sram_replay,$(1)),$(POWER_SAME)/sources/candidate/sram_replay.sv,\
	$(POWER_SRC)/rtl/$(call power_same_top,$(1)).sv)

$(POWER_SAME)/%/synth/netlist.v: export MACROS =
$(POWER_SAME)/%/synth/netlist.v: export SYNTH_MEMORY_MAX_BITS = 32768
$(POWER_SAME)/%/synth/netlist.v: $(POWER_SAME)/sources/stamp $(POWER_SAME)/wrapper.sdc tools/synth.tcl
	$(call synthesize,$(call power_same_top,$*),$(POWER_SAME)/wrapper.sdc,$(POWER_SAME)/$*/synth,$(POWER_SRC)/rtl/mre_clock_gate.sv \
		$(call power_same_candidate,$*) $(call power_same_model,$*))
	cp $(POWER_SAME)/$*/synth/$(call power_same_top,$*).v $@

eqcheck-power-unchanged: $(foreach case,$(POWER_SAME_CASES),$(POWER_SAME)/$(case)/synth/netlist.v)
	for case in $(POWER_SAME_CASES); do \
		$(MAKE) --no-print-directory power-same-case CASE=$$case || exit 1; \
	done

.PHONY: power-same-case
power-same-case:
	$(call block_equivalence,$(call power_same_top,$(CASE)),$(abspath $(POWER_SAME))/$(CASE)/eqcheck,\
		$(POWER_SAME)/sources/golden/$(CASE).sv $(call power_same_model,$(CASE)),$(POWER_SAME)/$(CASE)/synth/netlist.v,clk,as_enables)

# the proof fails on a write gate enabled by the read enable
.PHONY: eqcheck-power-unchanged-fault
eqcheck-power-unchanged-fault: $(POWER_SAME)/sources/stamp $(POWER_SAME)/wrapper.sdc
	rm -rf $(POWER_SAME)/fault && mkdir -p $(POWER_SAME)/fault
	sed '/u_write_gate/,/gated_clk/s/\.enable     (wr_en)/.enable     (rd_en)/' $(POWER_SRC)/rtl/mre_sram_1r1w_128x64.sv \
		> $(POWER_SAME)/fault/mre_sram_1r1w_128x64.sv
	! cmp -s $(POWER_SRC)/rtl/mre_sram_1r1w_128x64.sv $(POWER_SAME)/fault/mre_sram_1r1w_128x64.sv
	MACROS= SYNTH_MEMORY_MAX_BITS=32768 $(MAKE) --no-print-directory power-same-fault-synth
	! ( $(call block_equivalence,mre_sram_1r1w_128x64,$(abspath $(POWER_SAME))/fault/eqcheck,\
		$(POWER_SAME)/sources/golden/sram_1r1w.sv rtl/macros/fakeregfile_128x64.sv,\
		$(abspath $(POWER_SAME))/fault/synth/mre_sram_1r1w_128x64.v,clk,as_enables) )
	grep -q 'NOT EQUIVALENT\|Found difference' $(POWER_SAME)/fault/eqcheck/eqcheck.log
	@echo "a write gate on the read enable: the proof fails, as it must"

.PHONY: power-same-fault-synth
power-same-fault-synth:
	$(call synthesize,mre_sram_1r1w_128x64,$(POWER_SAME)/wrapper.sdc,$(POWER_SAME)/fault/synth,$(POWER_SRC)/rtl/mre_clock_gate.sv \
		$(POWER_SAME)/fault/mre_sram_1r1w_128x64.sv rtl/macros/fakeregfile_128x64.sv)

# the benches of their own, in the simulator, on the release 1.2 RTL
.PHONY: bench-extra-power
bench-extra-power: $(POWER_SRC)/stamp
	$(MAKE) bench BENCH_TOP=mre_discard_tb BENCH_OUT=$(POWER)/tb_discard BENCH_RUNS=tests/cases/discard_runs.txt \
		BENCH_RTL="$(POWER_RTL) $(wildcard $(POWER_SRC)/rtl/macros/*.sv)" BENCH_FILES=tests/mre_discard_tb.sv
	$(MAKE) bench BENCH_TOP=mre_memory_gate_tb BENCH_OUT=$(POWER)/tb_memory_gate BENCH_RUNS=tests/cases/memory_gate_runs.txt \
		BENCH_RTL="$(POWER_RTL) $(wildcard $(POWER_SRC)/rtl/macros/*.sv)" BENCH_FILES=tests/mre_memory_gate_tb.sv

# the function checks of the earlier releases, outside CI
.PHONY: function-1.0 function-1.1 function-1.2
function-1.0:
	$(MAKE) ci-signoff-slice ci-signoff-top

function-1.1: $(ECO_SRC)/stamp
	$(MAKE) ci-signoff-eco-slice ci-signoff-eco-top

function-1.2: $(POWER_SRC)/stamp
	$(MAKE) ci-signoff-power-slice ci-signoff-power-top

# pictures of the release 1.2 layouts with the cells that the ECO rounds of releases 1.1 and 1.2 added (red)
# and resized (blue), against the release 1.0 layouts
.PHONY: pictures-power
pictures-power: runs/mre_slice_power.png runs/mre_top_power.png

POWER_PICTURE_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

runs/mre_slice_power.png: $(POWER_SLICE)/final/6_final.def $(SLICE)/final/6_final.def scripts/changed_cells.py \
		scripts/picture_changes.py
	python3 scripts/changed_cells.py $(SLICE)/final/6_final.def $< > $(POWER_SLICE)/final/changed_cells.txt
	$(PYTHON_EXE) scripts/picture_changes.py --def $< --changes $(POWER_SLICE)/final/changed_cells.txt --image $@ \
		--width 900 $(addprefix --lef ,$(POWER_PICTURE_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef)

runs/mre_top_power.png: $(POWER_TOP)/final/6_final.def $(TOP)/final/6_final.def scripts/changed_cells.py \
		scripts/picture_changes.py
	python3 scripts/changed_cells.py $(TOP)/final/6_final.def $< > $(POWER_TOP)/final/changed_cells.txt
	$(PYTHON_EXE) scripts/picture_changes.py --def $< --changes $(POWER_TOP)/final/changed_cells.txt --image $@ \
		--width 1200 $(addprefix --lef ,$(POWER_PICTURE_LEF) $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
		$(POWER_SLICE_VIEWS)/mre_slice.lef)
