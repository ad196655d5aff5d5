# Sign-off reads the clock gates without the condition on their clock arcs, which with scan_en held at 1 stops
# the clock in the timer and leaves the gated registers untimed in shift. Flat timing and the hand-off sessions
# read the same sequential libraries, made here from the kit's.
GATE_LIBERTY = $(BUILD)/liberty
GATE_SEQUENTIAL = $(foreach vt,RVT LVT SLVT,$(foreach process,SS FF TT,asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))

$(GATE_LIBERTY)/stamp: $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(GATE_SEQUENTIAL)) scripts/liberty.mk
	mkdir -p $(@D) && for library in $(GATE_SEQUENTIAL); do \
		sed '/timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' \
			$(PLATFORM_DIR)/lib/NLDM/$$library > $(@D)/$$library || exit 1; \
	done && touch $@
