# engine top

TOP_SLICE_LEF ?= $(TOP)/slice/mre_slice.lef
TOP_SLICE_LIB ?= $(TOP)/slice/mre_slice.lib
TOP_DENSITY ?= 0.60

.PHONY: slice-abstract floorplan-top place-top cts-top route-top gds-top

slice-abstract: $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
floorplan-top: $(TOP)/floorplan/2_3_pdn.odb
place-top: $(TOP)/place/mre_top.def

$(TOP)/slice/%: export FROM = $(SLICE)/place/3_3_place.odb
$(TOP)/slice/%: export SDC = $(TOP)/slice/mre_slice_view.sdc
$(TOP)/floorplan/%: export NETLIST = $(TOP)/synth/mre_top.v
$(TOP)/floorplan/% $(TOP)/place/%: export SDC = $(TOP_SDC)
$(TOP)/floorplan/%: export SLICE_LEF = $(TOP_SLICE_LEF)
$(TOP)/place/%: export FROM = $(TOP)/floorplan/2_3_pdn.odb
$(TOP)/place/%: export PLACE_DENSITY = $(TOP_DENSITY)
$(TOP)/floorplan/% $(TOP)/place/%: export SLICE_LIB = $(TOP_SLICE_LIB)

# the slice's views are written from its constraints without the input drivers, whose delay the timing
# model would otherwise add to every arc
$(TOP)/slice/mre_slice_view.sdc: $(SLICE_SDC)
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

$(TOP)/slice/mre_slice.lef $(TOP)/slice/mre_slice.lib &: $(SLICE)/place/mre_slice.def $(TOP)/slice/mre_slice_view.sdc \
		constraints/mre_slice_budgets.tcl flow/mre_top/abstract.tcl
	$(call layout,mre_top,abstract,$(TOP)/slice)

# placement estimates of each corner for early runs, each written in a session of its own
$(TOP)/slice/mre_slice_slow.lib $(TOP)/slice/mre_slice_typical.lib $(TOP)/slice/mre_slice_fast.lib: $(TOP)/slice/mre_slice_%.lib: \
		$(SLICE)/place/mre_slice.def $(TOP)/slice/mre_slice_view.sdc flow/mre_top/estimate.tcl
	$(call layout_corners,mre_top,estimate,$(TOP)/slice,$*)

$(TOP)/floorplan/2_3_pdn.odb: $(TOP)/synth/mre_top.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(wildcard flow/common/*.tcl) flow/mre_top/setup.tcl \
		flow/mre_top/floorplan.tcl flow/mre_top/scan.tcl flow/mre_top/pdn.tcl flow/mre_top/link_strip.tcl
	$(call layout,mre_top,floorplan scan pdn,$(TOP)/floorplan)

$(TOP)/place/mre_top.def: $(TOP)/floorplan/2_3_pdn.odb flow/mre_top/place.tcl flow/mre_top/chains.tcl flow/common/scan.tcl
	$(call layout,mre_top,place,$(TOP)/place)

# from placement to GDS, against the routed slice's views of each corner
TOP_SLICE_VIEWS ?= $(SLICE)/views
TOP_VIEW_FILES = $(TOP_SLICE_VIEWS)/mre_slice_slow.lib $(TOP_SLICE_VIEWS)/mre_slice_fast.lib

cts-top: $(TOP)/cts/4_1_cts.odb
route-top: $(TOP)/route/5_2_route.odb
gds-top: $(TOP)/final/mre_top.gds

$(TOP)/cts/% $(TOP)/route/% $(TOP)/final/%: export SDC = $(TOP_SDC)
$(TOP)/cts/% $(TOP)/route/% $(TOP)/final/%: export SLICE_VIEWS = $(TOP_SLICE_VIEWS)
$(TOP)/cts/%: export FROM = $(TOP)/place/3_3_place.odb
$(TOP)/route/%: export FROM = $(TOP)/cts/4_1_cts.odb
$(TOP)/final/%: export FROM = $(TOP)/route/5_2_route.odb

$(TOP)/cts/4_1_cts.odb: $(TOP)/place/mre_top.def $(TOP_VIEW_FILES) $(TOP_SDC) flow/mre_top/clock.tcl flow/mre_top/slice_clocks.tcl
	$(call layout_corners,mre_top,clock,$(TOP)/cts,slow fast)

$(TOP)/route/5_2_route.odb: $(TOP)/cts/4_1_cts.odb flow/mre_top/route.tcl
	$(call layout_corners,mre_top,route,$(TOP)/route,slow fast)

$(TOP)/final/6_final.odb $(TOP)/final/6_final.def $(TOP)/final/mre_top.v &: \
		$(TOP)/route/5_2_route.odb flow/mre_top/finish.tcl
	$(call layout_corners,mre_top,finish,$(TOP)/final,slow fast)

# final parasitics, for the timing models and flat timing
$(TOP)/final/mre_top.spef: $(TOP)/final/6_final.def $(TOP_SLICE_VIEWS)/mre_slice.lef flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(TOP_MACROS),$(TOP_SLICE_VIEWS)/mre_slice.lef)

$(TOP)/final/mre_top.gds: $(TOP)/final/6_final.def $(TOP_SLICE_VIEWS)/mre_slice.lef $(SLICE)/final/mre_slice.gds
	$(call merge_gds,mre_top,$(abspath $<),$(abspath $@),$(TOP_MACROS),$(abspath $(TOP_SLICE_VIEWS)/mre_slice.lef),$(abspath $(SLICE)/final/mre_slice.gds))

# picture of the placed top, with the slice abstract
pictures: runs/mre_top_place.png runs/mre_top_small.png

runs/mre_top_place.png: $(TOP)/place/mre_top.def $(TOP_SLICE_LEF) flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/place/picture.log 2>&1

# a small one for the README
runs/mre_top_small.png: $(TOP)/place/mre_top.def $(TOP_SLICE_LEF) flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) RESOLUTION=0.6 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/place/picture_small.log 2>&1

# picture of the routed top, before fill
pictures: runs/mre_top_route.png

runs/mre_top_route.png: $(TOP)/route/5_2_route.odb $(TOP_SLICE_VIEWS)/mre_slice.lef flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_VIEWS)/mre_slice.lef) DEF=$(abspath $(TOP)/route/5_2_route.def) \
	IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/route/picture.log 2>&1

# a small one for the README
pictures: runs/mre_top_route_small.png

runs/mre_top_route_small.png: $(TOP)/route/5_2_route.odb $(TOP_SLICE_VIEWS)/mre_slice.lef flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_VIEWS)/mre_slice.lef) DEF=$(abspath $(TOP)/route/5_2_route.def) \
	IMAGE=$(abspath $@) RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/route/picture_small.log 2>&1
