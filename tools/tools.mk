# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE
THREADS ?= 4

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# SYNTHESIS
# Words: top, kit include, SDC, netlist, report folder, threads, reset ports,
# then the sources. Defines come in SYNTH_DEFINES, a list of NAME or
# NAME=VALUE.
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# LAYOUT
# A layout script runs as LAYOUT script.tcl, with its settings in the
# environment.
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit

# SIMULATION
SIMULATE = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS)

# EQUIVALENCE
# Options: -top -netlist -stages -kit -out -threads -budget -clocks -hold
# -remove -defines, then the sources.
EQUIVALENCE = tclsh tools/eqcheck.tcl -threads $(THREADS)

# VERSIONS
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: tool-versions
