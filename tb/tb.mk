# Row testbench: Verilator builds and runs every run, the simulator repeats them in four states

TB_BUILD := $(BUILD)/tb
TB_TOP := rtr_row_tb
TB_THREADS ?= 4
TB_SEED ?= 1

# one entry per run, as the bench list in design.json gives them
TB_RUNS := ports loops modes backpressure ring core_reset ring_reset sweep_ring sweep_core test_mode random workload
tb_plusargs = +test=$(1) $(if $(filter random,$(1)),+seed=$(TB_SEED))

TB_DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('$(ROOT)/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
TB_CELLS := $(wildcard $(ROOT)/tb/cells/*.v)

TB_PERIOD_NS := 0.952

.PHONY: bench bench-build bench-four-state $(addprefix bench-,$(TB_RUNS))

bench-build: $(TB_BUILD)/verilator/$(TB_TOP)

$(TB_BUILD)/verilator/$(TB_TOP): $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/tb/*.sv) $(TB_CELLS) $(ROOT)/design.json
	mkdir -p $(TB_BUILD)/verilator
	cd $(ROOT) && verilator --binary --timing -j $(TB_THREADS) --build-jobs $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(TB_TOP) -Mdir $(TB_BUILD)/verilator -o $(TB_TOP) $(TB_CELLS) $(TB_DESIGN_FILES) \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -30 $(TB_BUILD)/verilator/build.log; exit 1)

# a run passes when its last line is BENCH PASS
$(addprefix bench-,$(TB_RUNS)): bench-%: bench-build
	@mkdir -p $(TB_BUILD)/logs
	@cd $(ROOT) && start=$$(date +%s.%N) && \
	  $(TB_BUILD)/verilator/$(TB_TOP) $(call tb_plusargs,$*) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$*.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/logs/$*.log | tail -1); \
	  printf '%-14s %6.1f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	  [ "$$last" = "BENCH PASS" ]

bench: bench-build
	@status=0; for run in $(TB_RUNS); do $(MAKE) --no-print-directory bench-$$run || status=1; done; exit $$status

# The same runs in the team's simulator, which is four-state. SIM_BENCH comes
# from tools/tools.mk and takes a file list, the top and the plusargs.
bench-four-state:
	@test -n "$(SIM_BENCH)" || (echo "tools/tools.mk defines no SIM_BENCH for the four-state runs"; exit 1)
	mkdir -p $(TB_BUILD)/four_state
	printf '%s\n' $(TB_CELLS) $(addprefix $(ROOT)/,$(TB_DESIGN_FILES)) > $(TB_BUILD)/four_state/files.f
	@status=0; cd $(ROOT) && for run in $(TB_RUNS); do \
	  args="+test=$$run"; [ $$run = random ] && args="$$args +seed=$(TB_SEED)"; \
	  $(call SIM_BENCH,$(TB_BUILD)/four_state/files.f,$(TB_TOP),$$args +period_ns=$(TB_PERIOD_NS)) \
	    > $(TB_BUILD)/four_state/$$run.log 2>&1; \
	  last=$$(tail -1 $(TB_BUILD)/four_state/$$run.log); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Scan shift of the routed row at gate level. ROW_NETLIST and TILE_NETLIST on
# the command line name other netlists.
SCAN_BUILD := $(TB_BUILD)/scan
SCAN_ROW_NETLIST = $(or $(ROW_NETLIST),$(BUILD)/flow/row/results/asap7/rtr_row/base/6_final.v)
SCAN_TILE_NETLIST = $(or $(TILE_NETLIST),$(BUILD)/flow/tile/results/asap7/rtr_tile/base/6_final.v)
SCAN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_TIMEOUT_S ?= 600

.PHONY: scan-shift
scan-shift:
	@test -n "$(SIM_GATES)" || (echo "scan-shift: tools/tools.mk defines no SIM_GATES"; exit 1)
	@for netlist in $(SCAN_ROW_NETLIST) $(SCAN_TILE_NETLIST); do \
	  test -s $$netlist || { echo "scan-shift: no netlist $$netlist"; exit 1; }; done
	@test -d $(SCAN_CELL_MODELS) || (echo "scan-shift: no cell models in $(SCAN_CELL_MODELS)"; exit 1)
	rm -rf $(SCAN_BUILD)/run
	mkdir -p $(SCAN_BUILD)/run/cells
	@# The kit models its cells at one threshold voltage only, so the other two
	@# are renamed copies. dff.v holds a second, two-state flop for Verilator.
	for vt in L SL R; do \
	  for model in $(filter-out %/dff.v,$(wildcard $(SCAN_CELL_MODELS)/*.v)); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; \
	  done > $(SCAN_BUILD)/run/cells/asap7_$$vt.v; \
	done
	python3 $(ROOT)/tb/scan/scan_flops.py --row $(SCAN_ROW_NETLIST) --tile $(SCAN_TILE_NETLIST) \
	  --models $(SCAN_CELL_MODELS) --out $(SCAN_BUILD)/run/scan_flops.svh
	printf '%s\n' +incdir+$(SCAN_BUILD)/run $(ROOT)/tb/scan/scan_shift_tb.sv \
	  $(SCAN_ROW_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_BUILD)/run/cells/asap7_*.v > $(SCAN_BUILD)/run/files.f
	@start=$$(date +%s); \
	  timeout $(SCAN_TIMEOUT_S) $(call SIM_GATES,$(SCAN_BUILD)/run/files.f,scan_shift_tb,) \
	    > $(SCAN_BUILD)/run/scan_shift.log 2>&1; status=$$?; \
	  grep -E '^(CHAIN|FLOPS|CASE) ' $(SCAN_BUILD)/run/scan_shift.log; \
	  last=$$(tail -1 $(SCAN_BUILD)/run/scan_shift.log); \
	  chains=$$(grep -c '^CHAIN ' $(SCAN_BUILD)/run/scan_shift.log); \
	  echo "scan-shift: $$last in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] && [ "$$last" = "SCAN PASS" ] && [ $$chains -eq 8 ] || \
	    { [ $$status -eq 124 ] && echo "scan-shift: time-out after $(SCAN_TIMEOUT_S) s"; \
	      echo "scan-shift: see $(SCAN_BUILD)/run/scan_shift.log"; exit 1; }

# Four-state reset of the row's RTL: no control output may be unknown after
# reset. FOUR_STATE_RTL_ROOT on the command line reads design.json's files
# from another copy of the sources.
# One four-state run of the reset check from a file list, which passes on its
# last line and the count of passed CHECK lines.
# $(1) build folder with files.f, $(2) name in messages, $(3) CHECK lines,
# $(4) time-out in s, $(5) a pattern of further lines to print
define four_state_run
	@start=$$(date +%s); \
	  timeout $(4) $(call SIM_BENCH,$(1)/files.f,four_state_reset_tb,) \
	    > $(1)/four_state_reset.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|CREDITS|SAMPLES) ' $(1)/four_state_reset.log; \
	  $(if $(5),grep -E '$(5)' $(1)/four_state_reset.log | head -8;) \
	  last=$$(tail -1 $(1)/four_state_reset.log); \
	  checks=$$(grep -c '^CHECK .*, pass$$' $(1)/four_state_reset.log); \
	  echo "$(2): $$last in $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] && [ "$$last" = "FOUR STATE PASS" ] && [ $$checks -eq $(3) ] || \
	    { [ $$status -eq 124 ] && echo "$(2): time-out after $(4) s"; \
	      echo "$(2): see $(1)/four_state_reset.log"; exit 1; }
endef

FOUR_STATE_BUILD := $(TB_BUILD)/four_state/reset
FOUR_STATE_RTL_ROOT ?= $(ROOT)
FOUR_STATE_TIMEOUT_S ?= 300

.PHONY: four-state-reset
four-state-reset:
	@test -n "$(SIM_BENCH)" || (echo "four-state-reset: tools/tools.mk defines no SIM_BENCH"; exit 1)
	rm -rf $(FOUR_STATE_BUILD)
	mkdir -p $(FOUR_STATE_BUILD)
	@python3 -c "import json, os, sys; \
	  files = [os.path.join('$(FOUR_STATE_RTL_ROOT)', f) for f in json.load(open('$(ROOT)/design.json'))['files']]; \
	  missing = [f for f in files if not os.path.isfile(f)]; \
	  sys.exit('four-state-reset: missing ' + ' '.join(missing)) if missing or not files else \
	  print('\n'.join(files))" > $(FOUR_STATE_BUILD)/rtl.f
	printf '%s\n' $(TB_CELLS) $$(cat $(FOUR_STATE_BUILD)/rtl.f) $(ROOT)/tb/four_state/four_state_reset_tb.sv \
	  > $(FOUR_STATE_BUILD)/files.f
	$(call four_state_run,$(FOUR_STATE_BUILD),four-state-reset,3,$(FOUR_STATE_TIMEOUT_S))
