# synthesis with gatesyn, layout with laypnr, equivalence with eqcheck

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
CPUS ?= 7-14
PIN = taskset -c $(CPUS)
SYNTH_EFFORT ?= medium
export PNR_AIM ?= 0

SLOW_LIBERTY = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
macro_liberty = $(foreach macro,$(1),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call synthesize,top,sdc,folder,sources): netlist top.v, reports and the stages for eqcheck; the sources
# are copied first, so that the equivalence check reads the very text that was synthesized
synthesize = rm -rf $(3)/stages $(3)/sources && mkdir -p $(3)/sources && cp $(4) $(3)/sources/ && \
	THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(PIN) gatesyn tools/synth.tcl $(1) $(2) $(3) $(addprefix $(3)/sources/,$(notdir $(4))) > $(3)/synth.log 2>&1 \
	|| (tail -20 $(3)/synth.log; false)

# $(call layout,design,steps,folder): the flow's steps in one session, log in the folder
layout = mkdir -p $(3) && \
	DESIGN=$(1) STEPS="$(2)" OUT=$(3) PNR_HOOKS=tools/laypnr_hooks.tcl \
	$(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit flow/common/run.tcl > $(3)/$(subst $() ,_,$(2)).log 2>&1 \
	|| (tail -20 $(3)/$(subst $() ,_,$(2)).log; false)

# $(call block_equivalence,top,folder,sources,netlist,clocks,clock gates): a block without scan or macros
# against its RTL, as above; an x of the RTL, such as a memory's read of the row written at the same edge,
# may be any value
block_equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	$(PIN) gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY)) -o $(2)/in/reference.v $(3) > $(2)/reference.log 2>&1 && \
	cp $(4) $(2)/in/netlist.v && \
	tools/eqcheck_job.sh $(1) $(2) "$(SLOW_LIBERTY)" $(THREADS) "$(5)" "$(6)" none dont_care > $(2)/job.yaml && \
	cd $(2) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $(2)/eqcheck.log; exit $$status

# $(call equivalence,top,folder,sources,netlist,macros[,block Liberty[,clocks[,clock gates]]]): netlist against
# the RTL with scan_en held low and the scan outputs taken off both; eqcheck refuses links, so the folder is
# given as a real path. Clock gates as_enables lets a gated register stand for an enabled one.
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
	$(PIN) gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBERTY) $(call macro_liberty,$(5)) $(6)) \
		--remove-port scan_out -o $(2)/in/reference.v $(3) > $(2)/reference.log 2>&1 && \
	tools/strip_ports.py $(1) $(4) $(2)/in/netlist.v scan_out && \
	tools/eqcheck_job.sh $(1) $(2) "$(SLOW_LIBERTY) $(call macro_liberty,$(5)) $(abspath $(6))" $(THREADS) "$(7)" "$(8)" > $(2)/job.yaml && \
	cd $(2) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $(2)/eqcheck.log; exit $$status
