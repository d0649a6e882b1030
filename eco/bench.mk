# Patched testbench: random-start builds, the power-up sweep and the four-state reset check

# ECO_RTL=release runs the patched bench on release 1.0's rtl/ instead of the patched copy
ECO_RTL ?= patched
eco_bench_rtl = $(if $(filter release,$(ECO_RTL)),$(ROOT)/rtl,$(ECO_SRC)/rtl)
ECO_BENCH_BUILD = $(ECO_BUILD)/bench/$(ECO_RTL)
ECO_BENCH_JOBS ?= 4
ECO_SWEEP_SEEDS ?= 36
ECO_SWEEP_TIMEOUT_S ?= 60

eco_json_files = $(shell python3 -c "import json; d = json.load(open('$(ROOT)/design.json')); print(' '.join($(1)))")
eco_rtl_files = $(addprefix $(eco_bench_rtl)/,$(notdir $(call eco_json_files,d['files'])))
eco_bench_sources = $(wildcard $(ECO_SRC)/tb/cells/*.v) $(eco_rtl_files) \
  $(addprefix $(ECO_SRC)/,$(call eco_json_files,d['bench']['files']))

.PHONY: eco-bench-build eco-random-start eco-four-state-reset

# Flops and the bench's four-state variables start at random values only in a
# build with unique initial values, as the sign-off's bench build has.
eco-bench-build: eco-src
	@test "$(ECO_RTL)" = patched -o "$(ECO_RTL)" = release || (echo "ECO_RTL is patched or release, not $(ECO_RTL)"; exit 1)
	@mkdir -p $(ECO_BENCH_BUILD)
	@key=$$(cat $(eco_bench_sources) | sha256sum | cut -c1-16); \
	  if [ -x $(ECO_BENCH_BUILD)/rtr_row_tb ] && [ "$$(cat $(ECO_BENCH_BUILD)/key 2>/dev/null)" = "$$key" ]; then \
	    echo "patched bench on $(ECO_RTL) RTL is up to date"; exit 0; fi; \
	  echo "building the patched bench on $(ECO_RTL) RTL"; \
	  rm -f $(ECO_BENCH_BUILD)/key; \
	  verilator --binary --timing -j $(ECO_BENCH_JOBS) --build-jobs $(ECO_BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --x-initial unique --x-assign unique --top-module $(TB_TOP) -Mdir $(ECO_BENCH_BUILD)/obj \
	    -o ../rtr_row_tb $(eco_bench_sources) > $(ECO_BENCH_BUILD)/build.log 2>&1 || \
	    { tail -30 $(ECO_BENCH_BUILD)/build.log; exit 1; }; \
	  echo $$key > $(ECO_BENCH_BUILD)/key

# 36 seeds in each release order, each a power-up, a configuration and some traffic
eco-random-start: eco-bench-build
	bash $(ROOT)/eco/random_start_sweep.sh $(ECO_BENCH_BUILD)/rtr_row_tb $(ECO_BENCH_BUILD)/sweep \
	  $(ECO_SWEEP_SEEDS) $(ECO_BENCH_JOBS) $(ECO_SWEEP_TIMEOUT_S)

# The patched four-state reset check, which also reads every tile's shadow
# status before the first update.
ECO_FOUR_STATE_BUILD = $(ECO_BUILD)/four_state/$(ECO_RTL)
ECO_FOUR_STATE_TIMEOUT_S ?= 300

eco-four-state-reset: eco-src
	@test -n "$(SIM_BENCH)" || (echo "eco-four-state-reset: tools/tools.mk defines no SIM_BENCH"; exit 1)
	@test "$(ECO_RTL)" = patched -o "$(ECO_RTL)" = release || (echo "ECO_RTL is patched or release, not $(ECO_RTL)"; exit 1)
	rm -rf $(ECO_FOUR_STATE_BUILD)
	mkdir -p $(ECO_FOUR_STATE_BUILD)
	@for file in $(wildcard $(ECO_SRC)/tb/cells/*.v) $(eco_rtl_files) \
	    $(ECO_SRC)/tb/four_state/four_state_reset_tb.sv; do \
	  test -f $$file || { echo "eco-four-state-reset: missing $$file"; exit 1; }; echo $$file; \
	done > $(ECO_FOUR_STATE_BUILD)/files.f
	$(call four_state_run,$(ECO_FOUR_STATE_BUILD),eco-four-state-reset on $(ECO_RTL) RTL,4,$(ECO_FOUR_STATE_TIMEOUT_S),shadow status|no answer)
