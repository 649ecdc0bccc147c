# SLVT share (make slvt-LEVEL) and idle power (make idle-power) of the final netlists

BUILD ?= build
PYTHON_EXE ?= python3
POWER_PARTITION := ord_channel
POWER_TOP := liard_ord
POWER_SIM ?= tools/power_sim.sh

# SLVT share
# The top's figure is for the whole die, with each placed partition copy counted.
SLVT_LIMIT := 32
SLVT_LEVELS := $(POWER_PARTITION) $(POWER_TOP)
SLVT_NETLIST_$(POWER_PARTITION) ?= $(BUILD)/$(POWER_PARTITION)/final.v
SLVT_NETLIST_$(POWER_TOP) ?= $(BUILD)/$(POWER_TOP)/final.v
SLVT_DESIGNS ?= designs
SLVT_DIR ?= $(BUILD)
slvt_partitions_$(POWER_TOP) = --partition $(POWER_PARTITION)=$(SLVT_NETLIST_$(POWER_PARTITION))
slvt_lefs = $(foreach tag,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

.PHONY: $(SLVT_LEVELS:%=slvt-%) slvt-fault idle-power idle-power-fault

$(SLVT_LEVELS:%=slvt-%): slvt-%:
	@mkdir -p $(SLVT_DIR)/$*
	@$(PYTHON_EXE) scripts/slvt_share.py --design $(SLVT_DESIGNS)/$*.json --limit $(SLVT_LIMIT) $(slvt_lefs) \
		--netlist $(SLVT_NETLIST_$*) $(slvt_partitions_$*) --out $(SLVT_DIR)/$*/slvt_share.rpt

# Bad netlists: each must fail for its own cause, and the good ones pass
slvt-fault:
	@$(PYTHON_EXE) tests/cases/slvt_cases.py --out $(BUILD)/slvt_fault --limit $(SLVT_LIMIT) $(slvt_lefs)

# Idle power
# Gate-level runs of the whole die give the activity of both windows. IDLE_TOP_STAGE=2_place
# reads the placed top, with wires estimated from placement, before the top is routed.
IDLE_LIMIT := 15
IDLE_CORNER ?= TT
IDLE_THREADS ?= 3
IDLE_TOP_STAGE ?= final
IDLE_TOP_NETLIST ?= $(BUILD)/$(POWER_TOP)/$(IDLE_TOP_STAGE).v
IDLE_TOP_DB ?= $(BUILD)/$(POWER_TOP)/$(IDLE_TOP_STAGE).odb
IDLE_PARTITION_NETLIST ?= $(BUILD)/$(POWER_PARTITION)/final.v
IDLE_PARTITION_DB ?= $(BUILD)/$(POWER_PARTITION)/final.odb
IDLE_DIR ?= $(BUILD)/$(POWER_TOP)/idle_power
IDLE_DESIGN ?= designs/$(POWER_TOP).json

# Where IDLE_LAYOUT_DIR is set, the power steps run in that folder, whose relative paths
# must lead to the same files as here.
IDLE_LAYOUT_DIR ?=
idle_top_wires = $(if $(filter final,$(IDLE_TOP_STAGE)),extract,placement)

idle-power: private THREADS := $(IDLE_THREADS)
idle-power: export SIM_THREADS := $(IDLE_THREADS)
idle-power:
	@mkdir -p $(IDLE_DIR)
	@$(PYTHON_EXE) scripts/idle_power.py --out $(IDLE_DIR) --limit $(IDLE_LIMIT) --design $(IDLE_DESIGN) \
		--partition $(POWER_PARTITION) --partition-netlist $(IDLE_PARTITION_NETLIST) --partition-db $(IDLE_PARTITION_DB) \
		--top-netlist $(IDLE_TOP_NETLIST) --top-db $(IDLE_TOP_DB) \
		--top-wires $(idle_top_wires) --corner $(IDLE_CORNER) --cell-models $(PLATFORM_DIR)/verilog/stdcell \
		--simulate $(POWER_SIM) --layout "$(if $(IDLE_LAYOUT_DIR),cd $(IDLE_LAYOUT_DIR) && )$(PNR_RUN)"

# Bad report sets, made from a good one: each must fail for its own cause
idle-power-fault:
	@$(PYTHON_EXE) tests/cases/idle_cases.py --out $(BUILD)/idle_fault --limit $(IDLE_LIMIT)
