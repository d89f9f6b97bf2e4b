# ----------------------------------------------------------------------------
# bench.mk                 Simulator and lint commands of the bench
# ----------------------------------------------------------------------------

POPPY ?= poppy

# The simulator compiles and runs in one step, one thread a run. It exits
# 0 after BENCH FAIL, so the caller judges the log.
# $(1) plusargs, $(2) log
define bench_sim
	$(POPPY) sim --threads 1 --timescale 1ns/1ps --top tsu_tb -D$(BENCH_DEFINE) \
	  $(BENCH_SOURCES) $(1) > $(2) 2>&1
endef

# The one-line build. Start x runs the whole bench in four states, and a
# number runs the block in two states from the random start of that seed,
# so that an undriven net reads X in one and a drawn value in the other.
# $(1) plusargs, $(2) log, $(3) start
define bench_sim_one_line
	$(POPPY) sim --threads 1 --timescale 1ns/1ps --top tsu_tb -D$(BENCH_DEFINE) -D$(ONE_LINE_DEFINE) \
	  $(if $(filter x,$(3)),,--two-state=random:$(3) --two-state-module tsu) \
	  $(BENCH_SOURCES) $(1) > $(2) 2>&1
endef

# Lint of the RTL with LINES = 1 that refuses latches and undriven or
# multiply driven nets. The cell and SRAM models are read as trusted, and
# the clock gate and the SRAMs stay black boxes.
# $(1) log
define lint_one_line
	$(GATESYN) lint --top tsu -G LINES=1 --rules chip --no-latches \
	  --blackbox tsu_clock_gate $(addprefix --blackbox ,$(SRAMS)) \
	  $(addprefix --ours ,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) $(wildcard $(TSU_ROOT)/tb/models/*.v)) \
	  $(CHECK_RTL) > $(1) 2>&1
endef

# The refusals of a lint log
lint_refusals = grep -E '^ERROR|^Warning: \[LINT-' $(1) || true
