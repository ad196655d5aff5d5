# engine top

TOP_SLICE_LEF ?= $(TOP)/slice/mre_slice.lef
TOP_SLICE_LIB ?= $(TOP)/slice/mre_slice.lib
TOP_DENSITY ?= 0.60

.PHONY: slice-abstract floorplan-top place-top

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

$(TOP)/floorplan/2_3_pdn.odb: $(TOP)/synth/mre_top.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(wildcard flow/common/*.tcl) flow/mre_top/setup.tcl \
		flow/mre_top/floorplan.tcl flow/mre_top/scan.tcl flow/mre_top/pdn.tcl
	$(call layout,mre_top,floorplan scan pdn,$(TOP)/floorplan)

$(TOP)/place/mre_top.def: $(TOP)/floorplan/2_3_pdn.odb flow/mre_top/place.tcl flow/mre_top/chains.tcl flow/common/scan.tcl
	$(call layout,mre_top,place,$(TOP)/place)

# picture of the placed top, with the slice abstract
pictures: runs/mre_top_place.png runs/mre_top_small.png

runs/mre_top_place.png: $(TOP)/place/mre_top.def $(TOP_SLICE_LEF) flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/place/picture.log 2>&1

# a small one for the README
runs/mre_top_small.png: $(TOP)/place/mre_top.def $(TOP_SLICE_LEF) flow/mre_top/picture.tcl
	MACROS="$(TOP_MACROS)" LEFS=$(abspath $(TOP_SLICE_LEF)) DEF=$(abspath $<) IMAGE=$(abspath $@) RESOLUTION=0.6 \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/mre_top/picture.tcl > $(TOP)/place/picture_small.log 2>&1
