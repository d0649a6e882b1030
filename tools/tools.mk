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
