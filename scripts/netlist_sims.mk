# scan shift through every chain and a four-state run through the resets, on the slice and on the engine

include tools/netlist_sim.mk

NETSIM_OUT = $(BUILD)/netsim
NETSIM_CPUS ?= 0-3
NETSIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SLICE_NETLIST ?= $(SLICE)/final/mre_slice.v
TOP_NETLIST ?= $(TOP)/final/mre_top.v
SLICE_MODELS = rtl/macros/fakeregfile_128x64.sv
TOP_MODELS = rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeram_256x128.sv

# $(call netsim,script,level,netlists,models): one check, pinned, its output in the level's folder
netsim = taskset -c $(NETSIM_CPUS) python3 scripts/$(1).py --top $(2) $(addprefix --netlist ,$(3)) \
	--kit $(NETSIM_CELLS) $(addprefix --macro ,$(4)) --testbench tb/netlist/$(2)_netlist_tb.sv \
	--simulator "$(NETSIM)" --out $(NETSIM_OUT)/$(1)/$(2)

.PHONY: scan-shift-slice scan-shift-top xcheck-slice xcheck-top netlist-sims netlist-sim-faults

scan-shift-slice: $(SLICE_NETLIST)
	$(call netsim,scan_shift,mre_slice,$(SLICE_NETLIST),$(SLICE_MODELS))

scan-shift-top: $(TOP_NETLIST) $(SLICE_NETLIST)
	$(call netsim,scan_shift,mre_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_MODELS))

xcheck-slice: $(SLICE_NETLIST)
	$(call netsim,reset_xcheck,mre_slice,$(SLICE_NETLIST),$(SLICE_MODELS))

xcheck-top: $(TOP_NETLIST) $(SLICE_NETLIST)
	$(call netsim,reset_xcheck,mre_top,$(TOP_NETLIST) $(SLICE_NETLIST),$(TOP_MODELS))

netlist-sims: scan-shift-slice scan-shift-top xcheck-slice xcheck-top

# each check run on netlists with a planted fault, which it must fail
netlist-sim-faults: $(SLICE_NETLIST) $(TOP_NETLIST)
	taskset -c $(NETSIM_CPUS) python3 tests/netlist_sim_faults.py --slice $(SLICE_NETLIST) --top $(TOP_NETLIST) \
		--kit $(NETSIM_CELLS) --simulator "$(NETSIM)" --out $(NETSIM_OUT)/faults
