# Tools behind each step of the flow

SYNTH ?= gatesyn
SYNTH_SCRIPT := $(ROOT)/tools/synth.tcl
PNR_EXE ?= /usr/local/bin/laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# synthesis reads its settings from SYNTH_* in the environment
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route runs the flow's Tcl in the router
PNR_RUN = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit

# equivalence of a netlist against the reference of its synthesis
EQUIV_RUN = $(EQUIV) --config

TOOL_VERSIONS = $(SYNTH) $(PNR_EXE) $(SIM) $(EQUIV)

.PHONY: tool-versions
tool-versions:
	@$(SYNTH) --version
	@$(PNR_EXE) --version
	@$(SIM) --version
	@$(EQUIV) --version

# four-state runs of the bench: file list, top and plusargs
SIM_THREADS ?= 4
SIM_BENCH = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) $(3)

# Equivalence of a level's last netlist against its RTL
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder under build/ with its inputs in in/.
EQUIV_BUILD = $(realpath $(BUILD))/equiv
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(call kit_libs,SS)
comma := ,
space := $(empty) $(empty)

# The last stage whose stamp matches the current sources gives the netlist:
# the final one, else a stage's database, else synthesis. TILE_NETLIST or
# ROW_NETLIST on the command line names another.
equiv_source = $(or $($(1)_NETLIST),$(firstword \
	$(if $(wildcard $($(1)_DIR)/stamps/final.$($(1)_FINAL_KEY)),$($(1)_RESULTS)/6_final.v) \
	$(if $(wildcard $($(1)_DIR)/stamps/route.$($(1)_ROUTE_KEY)),$($(1)_RESULTS)/5_route.odb) \
	$(if $(wildcard $($(1)_DIR)/stamps/cts.$($(1)_CTS_KEY)),$($(1)_RESULTS)/4_cts.odb) \
	$(if $(wildcard $($(1)_DIR)/stamps/place.$($(1)_PLACE_KEY)),$($(1)_RESULTS)/3_place.odb) \
	$(if $(wildcard $($(1)_DIR)/stamps/synth.$($(1)_SYNTH_KEY)),$($(1)_RESULTS)/1_2_yosys.v)))

# Scan is compared in functional mode: scan_en and test_mode held at 0, and
# scan_out, which the RTL ties low and the layout drives from the chains,
# taken off the reference and off a copy of the netlist. The layout rewires
# the chains between black boxes, so their scan_in pins are left open on both
# sides; with scan_en at 0 no tile reads them.
# $(1) level prefix, $(2) top, $(3) RTL, $(4) black boxes, $(5) clocks, $(6) inputs held at 0
define equiv_run
	@test -n "$(call equiv_source,$(1))" || (echo "$(2): no netlist of the current sources; run the flow first"; exit 1)
	rm -rf $(EQUIV_BUILD)/$(2)
	mkdir -p $(EQUIV_BUILD)/$(2)/in
	@echo "$(2): netlist $(call equiv_source,$(1))"
	$(if $(filter %.odb,$(call equiv_source,$(1))), \
	  NETLIST_DB=$(call equiv_source,$(1)) NETLIST_V=$(EQUIV_BUILD)/$(2)/in/netlist.v \
	    $(PNR_RUN) $(ROOT)/flow/scripts/netlist.tcl > $(EQUIV_BUILD)/$(2)/netlist.log, \
	  cp $(call equiv_source,$(1)) $(EQUIV_BUILD)/$(2)/in/netlist.v)
	perl -0pe 's/(module\s+$(2)\s*\()(.*?)(\);)/my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s{\s*\bscan_out\b\s*,}{}; $$p =~ s{,\s*\bscan_out\b\s*$$}{}; "$$h$$p$$t"/se; \
	  s/^(\s*)output\s+(\[[^\]]*\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m' \
	  $(EQUIV_BUILD)/$(2)/in/netlist.v > $(EQUIV_BUILD)/$(2)/in/net.v
	$(SYNTH) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	  --remove-port scan_out --threads $(NUM_CORES) --findings $(EQUIV_BUILD)/$(2)/in/findings.txt \
	  -o $(EQUIV_BUILD)/$(2)/in/ref.v $(3) > $(EQUIV_BUILD)/$(2)/ref.log 2>&1 || (tail $(EQUIV_BUILD)/$(2)/ref.log; exit 1)
	$(if $(4),perl -0pi -e 's/\.scan_in\s*\([^()]*\)/.scan_in()/g' $(EQUIV_BUILD)/$(2)/in/ref.v $(EQUIV_BUILD)/$(2)/in/net.v)
	cp -r $(realpath $($(1)_RESULTS))/synth_stages $(EQUIV_BUILD)/$(2)/in/stages
	( echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst @, ,$(subst $(space),$(comma) ,$(patsubst %,%:@0,$(6))))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log" ) > $(EQUIV_BUILD)/$(2)/job.yaml
	@cd $(EQUIV_BUILD)/$(2) && start=$$(date +%s) && \
	  $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; \
	  echo "$(2): $$(grep -o 'Verdict: [A-Z ]*(exit [0-9]*)' eqcheck.out || tail -1 eqcheck.out) in $$(( $$(date +%s) - start )) s"; \
	  exit $$status
endef

.PHONY: equiv-tile equiv-row
equiv-tile:
	$(call equiv_run,TILE,rtr_tile,$(TILE_RTL),,clk ring_clk,scan_en)

# the row's own logic, with the tiles as black boxes
equiv-row:
	$(call equiv_run,ROW,rtr_row,$(ROW_RTL),rtr_tile,clk ring_clk scan_clk,scan_en test_mode)

# Gate-level runs of routed netlists: file list, top and plusargs. The kit's
# cell models carry zero-delay specify blocks, which the run leaves out.
SIM_GATES = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) -nospecify $(3)
