# the engine's hand-off timing models, written by laypnr from the final database, one corner a session

HANDOFF_MODEL = $(HANDOFF_WORK)/mre_top_views

$(HANDOFF_MODEL)/%: export MACROS = $(TOP_MACROS)
$(HANDOFF_MODEL)/%: export FROM = $(HANDOFF_TOP_DB)
$(HANDOFF_MODEL)/%: export SDC = $(HANDOFF_WORK)/mre_top_view.sdc
$(HANDOFF_MODEL)/%: export SPEF = $(HANDOFF_TOP_FINAL)/mre_top.spef
$(HANDOFF_MODEL)/%: export SLICE_VIEWS = $(HANDOFF_SLICE_VIEWS)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_MODEL)/mre_top_$(corner).lib): $(HANDOFF_MODEL)/mre_top_%.lib: \
		$(HANDOFF_TOP_DB) $(HANDOFF_TOP_FINAL)/mre_top.spef $(HANDOFF_WORK)/mre_top_view.sdc $(HANDOFF_SLICE_VIEWS)/mre_slice_%.lib \
		flow/mre_top/views.tcl
	$(call layout_corners,mre_top,views,$(@D),$*)
