# ----------------------------------------------------------------------------
# bench.mk                 Simulator command of the probe runs
# ----------------------------------------------------------------------------

POPPY ?= poppy

# The simulator compiles and runs in one step, one thread a run. It exits
# 0 after BENCH FAIL, so the caller judges the log.
# $(1) plusargs, $(2) log
define bench_sim
	$(POPPY) sim --threads 1 --timescale 1ns/1ps --top tsu_tb -D$(BENCH_DEFINE) \
	  $(BENCH_SOURCES) $(1) > $(2) 2>&1
endef
