-include model/murphi/model.mk
-include model/model.mk
-include tb/bench.mk
include tools/tools.mk

BUILD = build
RTL = rtl/mre_pkg.sv $(filter-out rtl/mre_pkg.sv,$(wildcard rtl/*.sv))
SLICE_SOURCES ?= $(RTL)
TOP_SOURCES ?= $(RTL)

.PHONY: synth-slice floorplan-slice place-slice synth-top eqcheck-slice early-slice pictures

# slice
SLICE ?= $(BUILD)/mre_slice
SLICE_MACROS = fakeregfile_128x64
SLICE_SDC = constraints/mre_slice_func.sdc
SLICE_DENSITY ?= 0.55
SLICE_SIGNOFF ?= signoff/mre_slice.toml

synth-slice: $(SLICE)/synth/mre_slice.v
floorplan-slice: $(SLICE)/floorplan/2_3_pdn.odb
place-slice: $(SLICE)/place/mre_slice.def

$(SLICE)/%: export MACROS = $(SLICE_MACROS)
$(SLICE)/%: export SDC = $(SLICE_SDC)
$(SLICE)/floorplan/%: export NETLIST = $(SLICE)/synth/mre_slice.v
$(SLICE)/place/%: export FROM = $(SLICE)/floorplan/2_3_pdn.odb
$(SLICE)/place/%: export PLACE_DENSITY = $(SLICE_DENSITY)

$(SLICE)/synth/mre_slice.v: $(SLICE_SOURCES) $(SLICE_SDC) constraints/mre_slice_budgets.tcl tools/synth.tcl
	$(call synthesize,mre_slice,$(SLICE_SDC),$(SLICE)/synth,$(SLICE_SOURCES))

$(SLICE)/floorplan/2_3_pdn.odb: $(SLICE)/synth/mre_slice.v $(wildcard flow/common/*.tcl) tools/laypnr_hooks.tcl flow/mre_slice/setup.tcl \
		flow/mre_slice/floorplan.tcl flow/mre_slice/scan.tcl flow/mre_slice/pdn.tcl
	$(call layout,mre_slice,floorplan scan pdn,$(SLICE)/floorplan)

$(SLICE)/place/mre_slice.def: $(SLICE)/floorplan/2_3_pdn.odb $(wildcard flow/common/*.tcl) flow/mre_slice/place.tcl
	$(call layout,mre_slice,place,$(SLICE)/place)

eqcheck-slice: $(SLICE)/place/mre_slice.def
	$(call equivalence,mre_slice,$(realpath $(SLICE))/eqcheck,$(addprefix $(SLICE)/synth/sources/,$(notdir $(SLICE_SOURCES))),$(SLICE)/place/mre_slice.v,$(SLICE_MACROS))

early-slice: $(SLICE)/place/mre_slice.def
	signoff run $(SLICE_SIGNOFF) -j $(THREADS) --out $(SLICE)/early --early $<

# top
TOP = $(BUILD)/mre_top
TOP_MACROS = fakeregfile_128x64 fakeram_256x128
TOP_SDC = constraints/mre_top_func.sdc

synth-top: $(TOP)/synth/mre_top.v

$(TOP)/%: export MACROS = $(TOP_MACROS)
$(TOP)/%: export BLACKBOXES = mre_slice

$(TOP)/synth/mre_top.v: $(TOP_SOURCES) $(TOP_SDC) tools/synth.tcl
	$(call synthesize,mre_top,$(TOP_SDC),$(TOP)/synth,$(TOP_SOURCES))

# pictures of the layouts
pictures: runs/mre_slice_place.png

runs/mre_slice_place.png: $(SLICE)/place/mre_slice.def flow/common/picture.tcl
	MACROS="$(SLICE_MACROS)" DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/place/picture.log 2>&1

-include flow/mre_top/top.mk
-include flow/mre_slice/backend.mk
include scripts/checks.mk
include scripts/netlist_sims.mk
include tools/flat_timing.mk
include scripts/flat.mk
include handoff.mk
