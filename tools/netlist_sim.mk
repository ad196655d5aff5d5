# simulator of the netlist checks: four states from X, the cell models without their specify blocks
NETSIM_CACHE ?= $(BUILD)/netsim/cache
NETSIM = poppy sim --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 --cache $(NETSIM_CACHE) \
	--top {top} -f {files} {plusargs}
