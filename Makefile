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

# Final parasitics of a level, extracted from its final DEF by OpenROAD as sign-off extracts them, for the
# timing views, the hand-off and flat timing: the router's own extraction gave long nets about a tenth less
# capacitance (tools/README.rst). $(call final_parasitics,def,spef,macros,block LEFs)
# one Liberty file gives the units that the platform's RC settings are written in
FINAL_UNITS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
FINAL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
final_parasitics = mkdir -p $(dir $(2)) && \
	LEFS="$(FINAL_LEF) $(foreach macro,$(3),$(PLATFORM_DIR)/lef/$(macro).lef) $(4)" LIBERTY="$(FINAL_UNITS)" DEF=$(1) OUT=$(2) \
	$(PIN) openroad -threads 1 -no_init -no_splash -exit flow/handoff/parasitics.tcl > $(2).log 2>&1 \
	|| (tail -20 $(2).log; rm -f $(2); false)

# pictures of the layouts
pictures: runs/mre_slice_place.png

runs/mre_slice_place.png: $(SLICE)/place/mre_slice.def flow/common/picture.tcl
	MACROS="$(SLICE_MACROS)" DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/place/picture.log 2>&1

-include flow/mre_top/top.mk
-include flow/mre_slice/backend.mk
include scripts/checks.mk
include scripts/netlist_sims.mk
include scripts/liberty.mk
include tools/flat_timing.mk
include scripts/flat.mk
include eco/eco.mk
include eco/power.mk
include eco/spares.mk
include eco/lockup.mk
include scripts/spares.mk
include handoff.mk
include tests/test_mode.mk
