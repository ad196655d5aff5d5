# hand-off views of both levels, from the final databases

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)/work
HANDOFF_CORNERS = slow fast typical
HANDOFF_MODES = func shift
HANDOFF_TOLERANCE_PS ?= 1.0
OPENROAD = $(PIN) openroad -threads 1 -no_init -no_splash -exit
TIMER = $(PIN) sta -no_init -no_splash -exit
process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

.PHONY: handoff handoff-mre_slice handoff-mre_top check-handoff check-handoff-mre_slice check-handoff-mre_top \
	check-handoff-fault check-handoff-abstract-fault

handoff_liberty = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(GATE_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
HANDOFF_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call handoff_level,design,final folder,macros,signoff folder,bands,hardened block inside)
define handoff_level
$(1)_OUT = $(HANDOFF)/$(1)
$(1)_BLOCK_LEF = $(if $(6),$(HANDOFF)/$(6)/$(6).lef)
$(1)_LEFS = $(HANDOFF_LEF) $(foreach macro,$(3),$(PLATFORM_DIR)/lef/$(macro).lef) $$($(1)_BLOCK_LEF)
$(1)_LIBERTY = $$(call handoff_liberty,$$(call process,$$*)) $(foreach macro,$(3),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
	$(if $(6),$(HANDOFF)/$(6)/$(6)_$$*.lib)
$(1)_VIEWS = $$($(1)_OUT)/$(1).gds $$($(1)_OUT)/$(1).lef $$($(1)_OUT)/$(1).v \
	$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_OUT)/$(1)_$$(corner).lib $$($(1)_OUT)/$(1)_$$(corner).spef \
		$$(foreach mode,$(HANDOFF_MODES),$$($(1)_OUT)/$(1)_$$(mode)_$$(corner).sdc))

$$($(1)_OUT)/$(1).gds: $(2)/$(1).gds
	mkdir -p $$(@D) && cp $$< $$@

$$($(1)_OUT)/$(1).v: $(2)/$(1).v
	mkdir -p $$(@D) && cp $$< $$@

# the abstract from the final DEF, after the check of the switch bus bands
$(HANDOFF_WORK)/$(1)_abstract.lef: $(2)/6_final.def $$($(1)_BLOCK_LEF) flow/handoff/abstract.tcl flow/handoff/load.tcl
	mkdir -p $$(@D) && DESIGN=$(1) BANDS=$(5) LEFS="$$($(1)_LEFS)" LIBERTY="" DEF=$$< OUT=$$@ \
	$$(OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/$(1)_abstract.log 2>&1 \
	|| (tail -20 $(HANDOFF_WORK)/$(1)_abstract.log; rm -f $$@; false)

# ASAP7 has one set of extraction rules, so every corner gets the same parasitics: the level's final ones,
# extracted as sign-off extracts them (Makefile, final_parasitics)
$$($(1)_OUT)/$(1)_%.spef: $(2)/$(1).spef
	mkdir -p $$(@D) && cp $$< $$@

# constraints of each mode and corner with every budget as a number, sourcing nothing
$(foreach mode,$(HANDOFF_MODES),
$$($(1)_OUT)/$(1)_$(mode)_%.sdc: $(2)/$(1).v $$($(1)_OUT)/$(1)_%.spef constraints/$(1)_$(mode).sdc constraints/mre_slice_budgets.tcl \
		$$($(1)_BLOCK_LEF) $(if $(6),$(HANDOFF)/$(6)/$(6)_%.lib) $(GATE_LIBERTY)/stamp \
		flow/handoff/constraints.tcl flow/handoff/load.tcl
	DESIGN=$(1) LEFS="$$($(1)_LEFS)" LIBERTY="$$($(1)_LIBERTY)" NETLIST=$$< SPEF=$$($(1)_OUT)/$(1)_$$*.spef \
	SDC=constraints/$(1)_$(mode).sdc OUT=$$@ \
	$$(OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/$(1)_$(mode)_$$*.log 2>&1 \
	|| (tail -20 $(HANDOFF_WORK)/$(1)_$(mode)_$$*.log; rm -f $$@; false)
)

# each hand-off SDC read back in a fresh timer session, on the final netlist with sign-off's parasitics, against
# sign-off's slack at every endpoint
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
check-handoff-$(1)-$(mode)-$(corner): $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_$(mode)_$(corner).sdc \
		$(if $(6),$(HANDOFF)/$(6)/$(6)_$(corner).lib) $(GATE_LIBERTY)/stamp flow/handoff/check.tcl
	test $(4)/timing/$(mode)/$$(call process,$(corner))/sta.tsv -nt $(2)/6_final.def \
		|| (echo "$(4) is older than $(2)/6_final.def"; false)
	DESIGN=$(1) LIBERTY="$$(call handoff_liberty,$$(call process,$(corner))) $(foreach macro,$(3),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
		$(if $(6),$(HANDOFF)/$(6)/$(6)_$(corner).lib)" \
	NETLIST=$$< SPEF=$(4)/parasitics/$$(call process,$(corner)).spef SDC=$$($(1)_OUT)/$(1)_$(mode)_$(corner).sdc \
	REFERENCE=$(4)/timing/$(mode)/$$(call process,$(corner))/sta.tsv TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
	OUT=$(HANDOFF_WORK)/check_$(1)_$(mode)_$(corner).txt \
	$$(TIMER) flow/handoff/check.tcl > $(HANDOFF_WORK)/check_$(1)_$(mode)_$(corner).log 2>&1; \
	status=$$$$?; cat $(HANDOFF_WORK)/check_$(1)_$(mode)_$(corner).txt 2>/dev/null || tail -5 $(HANDOFF_WORK)/check_$(1)_$(mode)_$(corner).log; \
	test $$$$status -eq 0 && echo "$(1) $(mode) $(corner): hand-off constraints match sign-off"

check-handoff-$(1): check-handoff-$(1)-$(mode)-$(corner)
))
check-handoff: check-handoff-$(1)

handoff-$(1): $$($(1)_VIEWS)
endef

# release 1.4: the release 1.3 slice of the spare round, and the engine with the lock-up latch; the sign-off runs
# that the checks compare with are those of the release 1.3 slice and the release 1.4 engine
HANDOFF_SLICE_FINAL ?= $(SPARE_SLICE)/final
HANDOFF_SLICE_VIEWS ?= $(SPARE_SLICE)/views
HANDOFF_TOP_FINAL ?= $(LOCKUP_TOP)/final
HANDOFF_TOP_DB ?= $(LOCKUP_TOP)/final/6_final.odb
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/mre_slice_spare-full
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/mre_top_lockup-full

$(eval $(call handoff_level,mre_slice,$(HANDOFF_SLICE_FINAL),$(SLICE_MACROS),$(HANDOFF_SLICE_SIGNOFF),check,))
$(eval $(call handoff_level,mre_top,$(HANDOFF_TOP_FINAL),$(TOP_MACROS),$(HANDOFF_TOP_SIGNOFF),open,mre_slice))

# The slice's LEF and Liberty are the router's views, which the engine was laid out and signed off against,
# copied as they are. The LEF must equal the abstract of the final DEF, pins and obstructions alike.
$(mre_slice_OUT)/mre_slice.lef: $(HANDOFF_SLICE_VIEWS)/mre_slice.lef $(HANDOFF_WORK)/mre_slice_abstract.lef flow/handoff/same_abstract.tcl
	VIEW=$< ABSTRACT=$(HANDOFF_WORK)/mre_slice_abstract.lef $(OPENROAD) flow/handoff/same_abstract.tcl
	mkdir -p $(@D) && cp $< $@

$(mre_slice_OUT)/mre_slice_%.lib: $(HANDOFF_SLICE_VIEWS)/mre_slice_%.lib
	mkdir -p $(@D) && cp $< $@

# the engine's abstract, with M6 open in the bands
$(mre_top_OUT)/mre_top.lef: $(HANDOFF_WORK)/mre_top_abstract.lef
	mkdir -p $(@D) && cp $< $@

# the engine's timing model of each corner, written by the router as the slice's views are (tools/handoff.mk)
$(HANDOFF_WORK)/mre_top_view.sdc: constraints/mre_top_func.sdc
	mkdir -p $(@D) && grep -v '^set_driving_cell' $< > $@

include tools/handoff.mk

$(mre_top_OUT)/mre_top_%.lib: $(HANDOFF_MODEL)/mre_top_%.lib
	mkdir -p $(@D) && cp $< $@

# constraint set as the project keeps it, and the newest budget record
HANDOFF_CONSTRAINTS = $(addprefix $(HANDOFF)/constraints/,$(notdir $(wildcard constraints/*.sdc constraints/*.tcl)))
HANDOFF_BUDGET = $(lastword $(sort $(wildcard runs/budget_record_*.txt)))

$(HANDOFF)/constraints/%: constraints/%
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/$(notdir $(HANDOFF_BUDGET)): $(HANDOFF_BUDGET)
	mkdir -p $(@D) && cp $< $@

HANDOFF_FILES = $(mre_slice_VIEWS) $(mre_top_VIEWS) $(HANDOFF_CONSTRAINTS) $(HANDOFF)/$(notdir $(HANDOFF_BUDGET))

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) handoff.mk scripts/handoff_manifest.sh
	scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF_FILES) > $@

# the check fails on the slice's functional SDC with its clock period changed
check-handoff-fault: $(mre_slice_OUT)/mre_slice_func_slow.sdc $(mre_slice_OUT)/mre_slice.v $(GATE_LIBERTY)/stamp flow/handoff/check.tcl
	mkdir -p $(HANDOFF_WORK)/fault && sed 's/-period 888.799988/-period 900/' $< > $(HANDOFF_WORK)/fault/mre_slice_func_slow.sdc
	! grep -q 888.799988 $(HANDOFF_WORK)/fault/mre_slice_func_slow.sdc
	DESIGN=mre_slice LIBERTY="$(call handoff_liberty,SS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	NETLIST=$(mre_slice_OUT)/mre_slice.v SPEF=$(HANDOFF_SLICE_SIGNOFF)/parasitics/SS.spef \
	SDC=$(HANDOFF_WORK)/fault/mre_slice_func_slow.sdc REFERENCE=$(HANDOFF_SLICE_SIGNOFF)/timing/func/SS/sta.tsv \
	TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) OUT=$(HANDOFF_WORK)/fault/check.txt \
	$(TIMER) flow/handoff/check.tcl > $(HANDOFF_WORK)/fault/check.log 2>&1; \
	status=$$?; cat $(HANDOFF_WORK)/fault/check.txt; \
	test $$status -ne 0 && grep -q MISMATCH $(HANDOFF_WORK)/fault/check.txt && echo "changed period: the check fails, as it must"

# the comparison of the slice's LEF fails with one pin moved
check-handoff-abstract-fault: $(HANDOFF_SLICE_VIEWS)/mre_slice.lef $(HANDOFF_WORK)/mre_slice_abstract.lef flow/handoff/same_abstract.tcl
	mkdir -p $(HANDOFF_WORK)/fault && sed '0,/^        RECT  /s/^        RECT  /        RECT  1/' $< > $(HANDOFF_WORK)/fault/mre_slice.lef
	! cmp -s $< $(HANDOFF_WORK)/fault/mre_slice.lef
	VIEW=$(HANDOFF_WORK)/fault/mre_slice.lef ABSTRACT=$(HANDOFF_WORK)/mre_slice_abstract.lef \
	$(OPENROAD) flow/handoff/same_abstract.tcl > $(HANDOFF_WORK)/fault/abstract.log 2>&1; \
	status=$$?; tail -2 $(HANDOFF_WORK)/fault/abstract.log; \
	test $$status -ne 0 && grep -q 'pins differ' $(HANDOFF_WORK)/fault/abstract.log && echo "moved pin: the comparison fails, as it must"

# The timing models of each level and corner against the final netlist: every data port's worst setup and
# hold slack under the functional hand-off constraints. The model may read a slack at most 2 ps above the
# netlist's; a lower one is on the safe side, and the report gives the lowest. Clock pins are not compared, since their slack in the netlist is that
# of the worst path inside; nor are the engine's reset pins, whose constraint is a maximum delay from the pin
# without clock latency, which the model's check arcs to the clock don't carry (doc/integration.rst).
HANDOFF_MODEL_OPTIMISM_PS ?= 2.0
HANDOFF_MODEL_CHECK = $(HANDOFF_WORK)/model_check
mre_slice_MODEL_EXCLUDED = clk
mre_slice_MODEL_REASON = the clock pin
mre_top_MODEL_EXCLUDED = clk reg_clk rst_n reg_rst_n
mre_top_MODEL_REASON = clock pins, and reset pins timed by a maximum delay from the pin

.PHONY: check-handoff-model check-handoff-model-fault
.SECONDARY: $(foreach level,mre_slice mre_top,$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_MODEL_CHECK)/$(level)/$(corner)/netlist.tsv $(HANDOFF_MODEL_CHECK)/$(level)/$(corner)/wrapper.v))

# $(call model_check,design,corner,model Liberty,folder,macros)
model_check = STAGE=model DESIGN=$(1) \
	LIBERTY="$(call handoff_liberty,$(call process,$(2))) $(foreach macro,$(5),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(3)" \
	WRAPPER=$(HANDOFF_MODEL_CHECK)/$(1)/$(2)/wrapper.v SDC=$($(1)_OUT)/$(1)_func_$(2).sdc \
	REFERENCE=$(HANDOFF_MODEL_CHECK)/$(1)/$(2)/netlist.tsv OPTIMISM_PS=$(HANDOFF_MODEL_OPTIMISM_PS) \
	EXCLUDED="$($(1)_MODEL_EXCLUDED)" \
	EXCLUDED_REASON="$($(1)_MODEL_REASON)" OUT=$(4)/model.txt \
	$(TIMER) flow/handoff/model_check.tcl > $(4)/model.log 2>&1; status=$$?; \
	tail -3 $(4)/model.txt 2>/dev/null || tail -5 $(4)/model.log

# $(call model_check_level,design,macros,hardened block inside)
define model_check_level
$(HANDOFF_MODEL_CHECK)/$(1)/%/netlist.tsv $(HANDOFF_MODEL_CHECK)/$(1)/%/wrapper.v &: $$($(1)_OUT)/$(1).v $$($(1)_OUT)/$(1)_%.spef \
		$$($(1)_OUT)/$(1)_func_%.sdc $(if $(3),$(HANDOFF)/$(3)/$(3)_%.lib) $(GATE_LIBERTY)/stamp flow/handoff/model_check.tcl
	mkdir -p $$(@D) && STAGE=netlist DESIGN=$(1) \
	LIBERTY="$$(call handoff_liberty,$$(call process,$$*)) $(foreach macro,$(2),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) \
		$(if $(3),$(HANDOFF)/$(3)/$(3)_$$*.lib)" \
	NETLIST=$$< SPEF=$$($(1)_OUT)/$(1)_$$*.spef SDC=$$($(1)_OUT)/$(1)_func_$$*.sdc \
	WRAPPER=$$(@D)/wrapper.v OUT=$$(@D)/netlist.tsv \
	$$(TIMER) flow/handoff/model_check.tcl > $$(@D)/netlist.log 2>&1 || (tail -5 $$(@D)/netlist.log; false)

check-handoff-model-$(1)-%: $(HANDOFF_MODEL_CHECK)/$(1)/%/netlist.tsv $$($(1)_OUT)/$(1)_%.lib
	$$(call model_check,$(1),$$*,$$($(1)_OUT)/$(1)_$$*.lib,$(HANDOFF_MODEL_CHECK)/$(1)/$$*,$(2)); \
	test $$$$status -eq 0 && echo "$(1) $$*: the timing model matches the netlist at every port"

check-handoff-model: $(foreach corner,$(HANDOFF_CORNERS),check-handoff-model-$(1)-$(corner))
endef

$(eval $(call model_check_level,mre_slice,$(SLICE_MACROS),))
$(eval $(call model_check_level,mre_top,$(TOP_MACROS),mre_slice))

# the check fails on the engine's slow model with every setup table 20 ps smaller
check-handoff-model-fault: $(HANDOFF_MODEL_CHECK)/mre_top/slow/netlist.tsv $(mre_top_OUT)/mre_top_slow.lib
	mkdir -p $(HANDOFF_MODEL_CHECK)/fault && python3 scripts/shift_setup.py --ps -20 $(mre_top_OUT)/mre_top_slow.lib \
		> $(HANDOFF_MODEL_CHECK)/fault/mre_top_slow.lib
	$(call model_check,mre_top,slow,$(HANDOFF_MODEL_CHECK)/fault/mre_top_slow.lib,$(HANDOFF_MODEL_CHECK)/fault,$(TOP_MACROS)); \
	test $$status -ne 0 && grep -q MISMATCH $(HANDOFF_MODEL_CHECK)/fault/model.txt \
		&& echo "setup 20 ps smaller: the model check fails, as it must"
