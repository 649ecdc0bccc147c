# Tool commands for the flow, included by the Makefile

# Runs repeat exactly only at a fixed thread count
THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: OpenROAD scripts, run in batch
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM := poppy
SIM_RUN = $(SIM) sim
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Versions, as README.rst records them
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# Equivalence, and single bench runs with waves
include tools/equiv.mk
SIM_WAVES := tools/sim_waves.sh
