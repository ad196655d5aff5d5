# flat timing across both levels with laypnr, on three cores of its own

FLAT_CPUS = 4-6
FLAT_THREADS = 3

# $(call flat_timer,script,log): one session of the timer, run from the project's root
flat_timer = taskset -c $(FLAT_CPUS) laypnr -threads $(FLAT_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| (tail -5 $(2); false)
