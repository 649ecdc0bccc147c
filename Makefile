# Synthesis and layout of the partition and the top, through placement

include tools/tools.mk
include model/model.mk
include scripts/checks_scan.mk
include scripts/checks_flat.mk
include scripts/checks_power.mk
-include .ci/ci.mk

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
PYTHON_EXE ?= python3

BUILD := build
PARTITION := ord_channel
TOP := liard_ord
VIEWS := $(BUILD)/$(PARTITION)/views
RTL := rtl/ord_pkg.sv $(filter-out rtl/ord_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE versions

# Inputs of each stage, by level
level_settings = flow/$(1).cfg.tcl flow/kit.tcl
sdc = constraints/$(1)_func.sdc
layout_common = flow/open.tcl $(LAYOUT_HOOK) $(call level_settings,$(1)) $(call sdc,$(1))
partition_views = $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION)_SS.lib)
partition_lef = $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION).lef)

synth_inputs = $(RTL) $(SYNTH_SCRIPT) $(call level_settings,$(1)) $(call sdc,$(1)) $(call partition_views,$(1))
floorplan_inputs = $(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/floorplan_top.tcl flow/floorplan_spine.tcl $(call layout_common,$(1)) \
	$(call partition_views,$(1)) $(call partition_lef,$(1))
pdn_inputs = $(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl $(call layout_common,$(1)) $(call partition_views,$(1))
scan_inputs = $(BUILD)/$(1)/1_pdn.odb flow/scan_swap.tcl $(call layout_common,$(1)) $(call partition_views,$(1))
place_inputs = $(BUILD)/$(1)/1_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/spare_cells.tcl \
	$(call layout_common,$(1)) \
	$(call partition_views,$(1))
routed_views = $(if $(filter $(TOP),$(1)),$(foreach corner,SS FF,$(VIEWS)/$(PARTITION)_$(corner).lib) \
	$(VIEWS)/$(PARTITION)_SS.latency)
cts_inputs = $(BUILD)/$(1)/2_place.odb flow/cts.tcl flow/clock_balance.tcl $(call layout_common,$(1)) \
	$(call routed_views,$(1))
groute_inputs = $(BUILD)/$(1)/3_cts.odb flow/global_route.tcl flow/clock_balance.tcl $(call layout_common,$(1)) \
	$(call routed_views,$(1))
route_inputs = $(BUILD)/$(1)/4_groute.odb flow/detail_route.tcl $(call layout_common,$(1)) $(call routed_views,$(1))
rcx_route_inputs = $(BUILD)/$(1)/5_route.def flow/rcx_extract.tcl $(call level_settings,$(1)) $(call partition_lef,$(1))
eco_inputs = $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/5_route.rcx.spef flow/hold_eco.tcl $(call layout_common,$(1)) \
	$(call routed_views,$(1))
final_inputs = $(BUILD)/$(1)/5_eco.odb flow/finish.tcl $(call layout_common,$(1)) $(call routed_views,$(1))
rcx_final_inputs = $(BUILD)/$(1)/final.def flow/rcx_extract.tcl $(call level_settings,$(1)) $(call partition_lef,$(1))
gds_inputs = $(BUILD)/$(1)/final.def flow/gds_merge.py $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION).gds)
# The partition's views come from its routed database after the routed stage's changes
# (the flavour of late port registers' clock buffers), or from its placement before that
abstract_source = $(if $(wildcard $(BUILD)/$(PARTITION)/5_eco.odb),5_eco,$(if $(wildcard $(BUILD)/$(PARTITION)/5_route.odb),5_route,2_place))
abstract_inputs = $(BUILD)/$(1)/$(abstract_source).odb flow/abstract.tcl $(call layout_common,$(1))
picture_inputs = $(BUILD)/$(1)/2_place.def flow/picture.tcl $(call level_settings,$(1)) $(call partition_lef,$(1))

# Stamps
# A stage runs again when the content of its inputs changes, not their dates. Each
# stamp holds a hash of its inputs' names and content and is rewritten only when
# that hash moves, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(BUILD)/%/synth.stamp: $$(call synth_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/floorplan.stamp: $$(call floorplan_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/pdn.stamp: $$(call pdn_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/scan.stamp: $$(call scan_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/place.stamp: $$(call place_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/abstract.stamp: $$(call abstract_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/picture.stamp: $$(call picture_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/cts.stamp: $$(call cts_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/groute.stamp: $$(call groute_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/route.stamp: $$(call route_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/rcx_route.stamp: $$(call rcx_route_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/eco.stamp: $$(call eco_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/final.stamp: $$(call final_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/rcx_final.stamp: $$(call rcx_final_inputs,$$*) FORCE
	$(stamp)
$(BUILD)/%/gds.stamp: $$(call gds_inputs,$$*) FORCE
	$(stamp)

# One layout stage: $(call layout,LEVEL,SCRIPT,INPUT,LOG[,ENVIRONMENT])
define layout
	@echo "$(4): $(1)"
	@start=$$(date +%s); \
	$(5) LEVEL=$(1) STAGE_INPUT=$(3) $(PNR_RUN) flow/$(2) > $(BUILD)/$(1)/$(4).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/$(4).log; exit 1; }; \
	echo "$(4) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/runtimes.txt
endef

# Synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@echo "synthesis: $*"
	@printf '%s\n' $(RTL) > $(BUILD)/$*/synth.f
	@start=$$(date +%s); \
	$(SYNTH_RUN) $* $(THREADS) > $(BUILD)/$*/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/$*/runtimes.txt
	@grep -h 'FLOW-040' $(BUILD)/$*/synth.log || true

# Layout stages
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call layout,$*,floorplan.tcl,$(BUILD)/$*/synth.v,1_floorplan)
	@cat $(BUILD)/$*/1_floorplan.rpt

$(BUILD)/%/1_pdn.odb: $(BUILD)/%/pdn.stamp
	$(call layout,$*,pdn.tcl,$(BUILD)/$*/1_floorplan.odb,1_pdn)

$(BUILD)/%/1_scan.odb: $(BUILD)/%/scan.stamp
	$(call layout,$*,scan_swap.tcl,$(BUILD)/$*/1_pdn.odb,1_scan)

$(BUILD)/%/2_place.odb: $(BUILD)/%/place.stamp
	$(call layout,$*,place.tcl,$(BUILD)/$*/1_scan.odb,2_place)
	@sed -n '/GRT-0096/,/GRT-0018/p' $(BUILD)/$*/2_place.log > $(BUILD)/$*/2_place.congestion.rpt
	@head -2 $(BUILD)/$*/2_place.timing.rpt

$(BUILD)/%/2_place.def: $(BUILD)/%/2_place.odb ;

$(BUILD)/%/3_cts.odb: $(BUILD)/%/cts.stamp
	$(call layout,$*,cts.tcl,$(BUILD)/$*/2_place.odb,3_cts)
	@head -4 $(BUILD)/$*/3_cts.timing.rpt

$(BUILD)/%/4_groute.odb: $(BUILD)/%/groute.stamp
	$(call layout,$*,global_route.tcl,$(BUILD)/$*/3_cts.odb,4_groute)
	@sed -n '/GRT-0096/,/GRT-0018/p' $(BUILD)/$*/4_groute.log > $(BUILD)/$*/4_groute.congestion.rpt
	@head -4 $(BUILD)/$*/4_groute.timing.rpt

$(BUILD)/%/4_groute.def: $(BUILD)/%/4_groute.odb ;

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.stamp
	$(call layout,$*,detail_route.tcl,$(BUILD)/$*/4_groute.odb,5_route)
	@head -4 $(BUILD)/$*/5_route.timing.rpt

$(BUILD)/%/5_route.def: $(BUILD)/%/5_route.odb ;

# Parasitics by OpenRCX, which sign-off uses, in OpenROAD: $(call rcx,LEVEL,DEF,SPEF,LOG)
define rcx
	@echo "$(4): $(1)"
	@LEVEL=$(1) STAGE_INPUT=$(2) RCX_SPEF=$(3) openroad -exit -no_init -no_splash -threads $(THREADS) \
		flow/rcx_extract.tcl > $(BUILD)/$(1)/$(4).log 2>&1 || { tail -20 $(BUILD)/$(1)/$(4).log; exit 1; }
endef

$(BUILD)/%/5_route.rcx.spef: $(BUILD)/%/rcx_route.stamp
	$(call rcx,$*,$(BUILD)/$*/5_route.def,$@,5_route_rcx)

$(BUILD)/%/5_eco.odb: $(BUILD)/%/eco.stamp
	$(call layout,$*,hold_eco.tcl,$(BUILD)/$*/5_route.odb,5_eco,RCX_SPEF=$(BUILD)/$*/5_route.rcx.spef)
	@cat $(BUILD)/$*/5_eco.rpt

$(BUILD)/%/final.odb: $(BUILD)/%/final.stamp
	$(call layout,$*,finish.tcl,$(BUILD)/$*/5_eco.odb,final)
	@cat $(BUILD)/$*/final.checks.rpt

$(BUILD)/%/final.def $(BUILD)/%/final.v: $(BUILD)/%/final.odb ;

$(BUILD)/%/final.rcx.spef: $(BUILD)/%/rcx_final.stamp
	$(call rcx,$*,$(BUILD)/$*/final.def,$@,final_rcx)

# Slack on those parasitics and the budgets alone, as sign-off reads it
$(BUILD)/%/final.rcx.timing.rpt: $(BUILD)/%/final.rcx.spef $(BUILD)/%/final.odb flow/rcx_timing.tcl
	$(call layout,$*,rcx_timing.tcl,$(BUILD)/$*/final.odb,final_rcx_timing, \
		RCX_SPEF=$(BUILD)/$*/final.rcx.spef RCX_REPORT=$@)
	@head -4 $@

# GDS, by KLayout from the DEF and the cells' own layouts. The memories have none.
$(BUILD)/%/final.gds: $(BUILD)/%/gds.stamp
	@echo "gds: $*"
	@$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(BUILD)/$*/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		$(if $(filter $(TOP),$*),--lef $(VIEWS)/$(PARTITION).lef --gds $(VIEWS)/$(PARTITION).gds, \
			--lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef) \
		$(foreach tag,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $@ > $(BUILD)/$*/final_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/final_gds.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.def flow/picture.tcl
	@LEVEL=$* STAGE_INPUT=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/final_picture.log; exit 1; }

# The spare gates marked on the finished layout
$(BUILD)/%/spares.png: $(BUILD)/%/final.def flow/picture.tcl
	@LEVEL=$* STAGE_INPUT=$< PICTURE=$@ HIGHLIGHT='spare_*' QT_QPA_PLATFORM=offscreen \
		openroad -gui -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/spares_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/spares_picture.log; exit 1; }

# Picture, by OpenROAD's viewer since the layout tool draws none
$(BUILD)/%/2_place.png: $(BUILD)/%/picture.stamp
	@LEVEL=$* STAGE_INPUT=$(BUILD)/$*/2_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/2_place_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/2_place_picture.log; exit 1; }

# Congestion map of the global route
$(BUILD)/%/4_groute.png: $(BUILD)/%/4_groute.odb flow/picture.tcl
	@LEVEL=$* STAGE_INPUT=$(BUILD)/$*/4_groute.def CONGESTION=1 PICTURE=$@ \
		QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl \
		> $(BUILD)/$*/4_groute_picture.log 2>&1 || { tail -20 $(BUILD)/$*/4_groute_picture.log; exit 1; }

# Views of the placed partition, one corner a session
$(VIEWS)/$(PARTITION).lef $(VIEWS)/$(PARTITION)_SS.latency: $(VIEWS)/$(PARTITION)_SS.lib ;

$(VIEWS)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/abstract.stamp
	$(call layout,$(PARTITION),abstract.tcl,$(BUILD)/$(PARTITION)/$(abstract_source).odb,abstract_$*,CORNER=$*)

$(VIEWS)/$(PARTITION).gds: $(BUILD)/$(PARTITION)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Views of the routed top for chip integration, one corner a session
TOP_VIEWS := $(BUILD)/$(TOP)/views
$(BUILD)/$(TOP)/views.stamp: $(BUILD)/$(TOP)/final.odb flow/abstract.tcl $(call layout_common,$(TOP)) \
	$(call routed_views,$(TOP)) FORCE
	$(stamp)

$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEWS)/$(TOP)_SS.lib ;

$(TOP_VIEWS)/$(TOP)_%.lib: $(BUILD)/$(TOP)/views.stamp
	$(call layout,$(TOP),abstract.tcl,$(BUILD)/$(TOP)/final.odb,abstract_$*,CORNER=$*)

# Hand-off of a level: GDS, LEF, Liberty for each corner, netlist, OpenRCX SPEF (as
# sign-off extracts), the constraints of both modes and the finished database
HANDOFF_CORNERS := SS TT FF
define handoff_rule
handoff-$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.rcx.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
	@mkdir -p $(BUILD)/$(1)/handoff
	cp $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
		$(BUILD)/$(1)/handoff/
	cp $(BUILD)/$(1)/final.v $(BUILD)/$(1)/handoff/$(1).v
	cp $(BUILD)/$(1)/final.rcx.spef $(BUILD)/$(1)/handoff/$(1).spef
	cp $(call sdc,$(1)) constraints/$(1)_shift.sdc $(BUILD)/$(1)/handoff/
	cp $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/handoff/$(1).odb
	@ls -l $(BUILD)/$(1)/handoff
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call handoff_rule,$(level))))

# Targets by level
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
place-%: $(BUILD)/%/2_place.odb $(BUILD)/%/2_place.png ;
cts-%: $(BUILD)/%/3_cts.odb ;
groute-%: $(BUILD)/%/4_groute.odb $(BUILD)/%/4_groute.png ;
route-%: $(BUILD)/%/5_route.odb ;
final-%: $(BUILD)/%/final.gds $(BUILD)/%/final.png ;
abstract-$(PARTITION): $(foreach corner,SS TT FF,$(VIEWS)/$(PARTITION)_$(corner).lib) \
	$(if $(wildcard $(BUILD)/$(PARTITION)/final.gds),$(VIEWS)/$(PARTITION).gds) ;

check-%: $(BUILD)/%/2_place.odb
	LEVEL=$* STAGE_INPUT=$< $(PNR_RUN) flow/check_floorplan.tcl

# The top's chain lengths add the partition's, from its check
check-$(TOP): check-$(PARTITION)

versions:
	@$(TOOL_VERSIONS)

# Sign-off: both levels rebuilt to GDS with their hand-off views, the partition judged
# first, then the top, which reads the partition's report from its default folder, then
# the project's own checks. The sign-off command records the figures in runs/signoff.csv.
SIGNOFF := signoff
SIGNOFF_JOBS := 8
signoff:
	$(MAKE) handoff
	$(SIGNOFF) run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) --record
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) own-checks

handoff: handoff-$(PARTITION) handoff-$(TOP)

# The project's own checks, each run whatever the others give. The floorplan and scan
# check writes the chain lengths that the scan shift reads, so it goes first.
own-checks:
	@failed=""; \
	for check in flat-timing slvt-$(PARTITION) slvt-$(TOP) idle-power check-$(TOP) scan-shift four-state; do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
.PHONY: signoff handoff own-checks four-state four-state-fault

# No control output unknown after reset, from a four-state and a random start
four-state:
	$(PYTHON_EXE) scripts/check_x_outputs.py --design designs/$(TOP).json --run test=workload \
		--simulate $(SIM_WAVES) --start four_state --start random:5 \
		--scope dut=$(TOP) --scope 'dut.u_channel_*=$(PARTITION)' --out $(BUILD)/four_state

# It must fail on a copy of the RTL whose AXI4-Lite control flags miss their reset
FOUR_STATE_FAULT := $(BUILD)/four_state_fault
four-state-fault:
	@rm -rf $(FOUR_STATE_FAULT)
	@mkdir -p $(FOUR_STATE_FAULT)/src
	cp -r rtl tb model designs $(FOUR_STATE_FAULT)/src/
	sed -i -E 's#"(rtl|tb|model)/#"$(FOUR_STATE_FAULT)/src/\1/#' $(FOUR_STATE_FAULT)/src/designs/*.json
	sed -i '/u_state (/,/);/s/(axi_rst_n)/(1'"'"'b1)/' $(FOUR_STATE_FAULT)/src/rtl/ord_axi_slave.sv
	@grep -q "(1'b1)" $(FOUR_STATE_FAULT)/src/rtl/ord_axi_slave.sv || { echo "four-state fault: reset not removed"; exit 1; }
	@if $(PYTHON_EXE) scripts/check_x_outputs.py --design $(FOUR_STATE_FAULT)/src/designs/$(TOP).json \
		--run test=workload --simulate $(SIM_WAVES) --start four_state \
		--scope dut=$(TOP) --scope 'dut.u_channel_*=$(PARTITION)' --out $(FOUR_STATE_FAULT)/check \
		> $(FOUR_STATE_FAULT)/check.log 2>&1; then \
		echo "four-state check passed the RTL without the reset"; exit 1; \
	fi
	@grep -i -e 'axi_' $(FOUR_STATE_FAULT)/check.log | head -5
	@echo "four-state check fails on the RTL without the reset"

# Both levels through placement
all: place-ord_channel abstract-ord_channel place-liard_ord
.PHONY: all
