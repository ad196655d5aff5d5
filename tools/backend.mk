# layout after placement with laypnr at both corners, GDS merge with KLayout

BACKEND_HOOKS = tools/laypnr_backend.tcl
PYTHON_EXE ?= python3

# $(call layout_corners,design,steps,folder,corners): the flow's steps in one session with the given corners
layout_corners = mkdir -p $(3) && \
	DESIGN=$(1) STEPS="$(2)" OUT=$(3) CORNERS="$(4)" PNR_HOOKS=$(BACKEND_HOOKS) \
	$(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit flow/common/run_corners.tcl > $(3)/$(subst $() ,_,$(2))$(if $(filter 1,$(words $(4))),_$(4)).log 2>&1 \
	|| (tail -20 $(3)/$(subst $() ,_,$(2))$(if $(filter 1,$(words $(4))),_$(4)).log; false)

# cell layouts of the three thresholds; the register files have none
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_ALLOW_EMPTY ?= fake(regfile|ram)_.*

# $(call merge_gds,top,def,gds,macros[,block LEFs,block GDS]): the DEF streamed with the cells' layouts and
# those of hardened blocks. The technology file names its LEFs relative to the DEF's folder, so it is written there.
merge_gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(dir $(2))klayout.lyt \
		--lef-files $(CELL_LEF) $(foreach macro,$(4),$(PLATFORM_DIR)/lef/$(macro).lef) $(5) \
		--reference-dir $(dir $(2)) && \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(CELL_GDS) $(6)" \
		-rd seal_file="" -rd out_file=$(3) -rd tech_file=$(dir $(2))klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(dir $(3))gds.log 2>&1 \
	|| (tail -20 $(dir $(3))gds.log; false)

