# ECO stages with laypnr on a routed database: $(call eco_layout,design,steps,folder,corners)
eco_layout = mkdir -p $(3) && \
	DESIGN=$(1) STEPS="$(2)" OUT=$(3) CORNERS="$(4)" PNR_HOOKS=$(BACKEND_HOOKS) \
	$(PIN) laypnr -threads $(THREADS) -no_init -no_splash -exit eco/run.tcl > $(3)/$(subst $() ,_,$(2)).log 2>&1 \
	|| (tail -20 $(3)/$(subst $() ,_,$(2)).log; false)
