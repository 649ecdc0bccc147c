# Synthesis and layout of the partition and the top, through placement

include tools/tools.mk
include model/model.mk
-include .ci/ci.mk

.DEFAULT_GOAL := all

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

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
layout_common = flow/open.tcl $(call level_settings,$(1)) $(call sdc,$(1))
partition_views = $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION)_SS.lib)
partition_lef = $(if $(filter $(TOP),$(1)),$(VIEWS)/$(PARTITION).lef)

synth_inputs = $(RTL) $(SYNTH_SCRIPT) $(call level_settings,$(1)) $(call sdc,$(1)) $(call partition_views,$(1))
floorplan_inputs = $(BUILD)/$(1)/synth.v flow/floorplan.tcl flow/floorplan_top.tcl flow/floorplan_spine.tcl $(call layout_common,$(1)) \
	$(call partition_views,$(1)) $(call partition_lef,$(1))
pdn_inputs = $(BUILD)/$(1)/1_floorplan.odb flow/pdn.tcl $(call layout_common,$(1)) $(call partition_views,$(1))
scan_inputs = $(BUILD)/$(1)/1_pdn.odb flow/scan_swap.tcl $(call layout_common,$(1)) $(call partition_views,$(1))
place_inputs = $(BUILD)/$(1)/1_scan.odb flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl $(call layout_common,$(1)) \
	$(call partition_views,$(1))
abstract_inputs = $(BUILD)/$(1)/2_place.odb flow/abstract.tcl $(call layout_common,$(1))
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

# Picture, by OpenROAD's viewer since the layout tool draws none
$(BUILD)/%/2_place.png: $(BUILD)/%/picture.stamp
	@LEVEL=$* STAGE_INPUT=$(BUILD)/$*/2_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init -no_splash flow/picture.tcl > $(BUILD)/$*/2_place_picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/2_place_picture.log; exit 1; }

# Views of the placed partition, one corner a session
$(VIEWS)/$(PARTITION).lef: $(VIEWS)/$(PARTITION)_SS.lib ;

$(VIEWS)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/abstract.stamp
	$(call layout,$(PARTITION),abstract.tcl,$(BUILD)/$(PARTITION)/2_place.odb,abstract_$*,CORNER=$*)

# Targets by level
synth-%: $(BUILD)/%/synth.v ;
floorplan-%: $(BUILD)/%/1_floorplan.odb ;
place-%: $(BUILD)/%/2_place.odb $(BUILD)/%/2_place.png ;
abstract-$(PARTITION): $(foreach corner,SS TT FF,$(VIEWS)/$(PARTITION)_$(corner).lib) ;

check-%: $(BUILD)/%/2_place.odb
	LEVEL=$* STAGE_INPUT=$< $(PNR_RUN) flow/check_floorplan.tcl

# The top's chain lengths add the partition's, from its check
check-$(TOP): check-$(PARTITION)

versions:
	@$(TOOL_VERSIONS)

# Both levels through placement
all: place-ord_channel abstract-ord_channel place-liard_ord
.PHONY: all
