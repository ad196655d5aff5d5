# slice from placement to GDS, hand-off views and sign-off

include tools/backend.mk

.PHONY: cts-slice route-slice gds-slice views-slice signoff-slice

cts-slice: $(SLICE)/cts/4_1_cts.odb
route-slice: $(SLICE)/route/5_2_route.odb
gds-slice: $(SLICE)/final/mre_slice.gds
views-slice: $(SLICE)/views/mre_slice.lef $(foreach corner,slow fast typical,$(SLICE)/views/mre_slice_$(corner).lib)

$(SLICE)/cts/%: export FROM = $(SLICE)/place/3_3_place.odb
$(SLICE)/route/%: export FROM = $(SLICE)/cts/4_1_cts.odb
$(SLICE)/final/%: export FROM = $(SLICE)/route/5_2_route.odb
$(SLICE)/views/%: export FROM = $(SLICE)/final/6_final.odb
$(SLICE)/views/%: export SDC = $(SLICE)/views/mre_slice_view.sdc
$(SLICE)/views/%: export SPEF = $(SLICE)/final/mre_slice.spef

$(SLICE)/cts/4_1_cts.odb: $(SLICE)/place/mre_slice.def $(SLICE_SDC) flow/mre_slice/clock.tcl flow/common/clocks.tcl
	$(call layout_corners,mre_slice,clock,$(SLICE)/cts,slow fast)

$(SLICE)/route/5_2_route.odb: $(SLICE)/cts/4_1_cts.odb flow/mre_slice/route.tcl
	$(call layout_corners,mre_slice,route,$(SLICE)/route,slow fast)

$(SLICE)/final/6_final.odb $(SLICE)/final/6_final.def $(SLICE)/final/mre_slice.v &: \
		$(SLICE)/route/5_2_route.odb flow/mre_slice/finish.tcl
	$(call layout_corners,mre_slice,finish,$(SLICE)/final,slow fast)

# final parasitics, for the views and flat timing
$(SLICE)/final/mre_slice.spef: $(SLICE)/final/6_final.def flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(call final_parasitics,$<,$@,$(SLICE_MACROS))

$(SLICE)/final/mre_slice.gds: $(SLICE)/final/6_final.def
	$(call merge_gds,mre_slice,$(abspath $<),$(abspath $@),$(SLICE_MACROS))

# the views are written from the constraints without the input drivers, whose delay the timing model
# would otherwise add to every arc, and each corner in a session of its own
$(SLICE)/views/mre_slice_view.sdc: $(SLICE_SDC)
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

$(SLICE)/views/mre_slice_slow.lib $(SLICE)/views/mre_slice.lef &: $(SLICE)/final/6_final.odb $(SLICE)/final/mre_slice.spef \
		$(SLICE)/views/mre_slice_view.sdc flow/mre_slice/views.tcl
	$(call layout_corners,mre_slice,views,$(SLICE)/views,slow)

$(SLICE)/views/mre_slice_fast.lib $(SLICE)/views/mre_slice_typical.lib: $(SLICE)/views/mre_slice_%.lib: \
		$(SLICE)/final/6_final.odb $(SLICE)/final/mre_slice.spef $(SLICE)/views/mre_slice_view.sdc flow/mre_slice/views.tcl
	$(call layout_corners,mre_slice,views,$(SLICE)/views,$*)

# full sign-off of the routed slice
signoff-slice: $(SLICE)/final/6_final.def $(SLICE)/final/mre_slice.gds
	signoff run $(SLICE_SIGNOFF) -j $(THREADS) --out $(BUILD)/signoff/mre_slice-full

# picture of the routed slice
pictures: runs/mre_slice_route.png

runs/mre_slice_route.png: $(SLICE)/final/6_final.def flow/common/picture.tcl
	MACROS="$(SLICE_MACROS)" DEF=$(abspath $<) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE)/final/picture.log 2>&1
