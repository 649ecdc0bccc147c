# Tool commands for the flow, included by the Makefile

# Runs repeat exactly only at a fixed thread count
THREADS := 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: OpenROAD scripts, run in batch
PNR := laypnr
LAYOUT_HOOK := tools/layout_hook.tcl
PNR_RUN = LAYOUT_HOOK=$(LAYOUT_HOOK) $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM := poppy
SIM_RUN = $(SIM) sim
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# Versions, as README.rst records them
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version

# Gate-level runs for the scan shift test and for power
SCAN_SIM := tools/scan_sim.sh
POWER_SIM := tools/power_sim.sh

# Equivalence, and single bench runs with waves
include tools/equiv.mk
SIM_WAVES := tools/sim_waves.sh
