# Layout of the late change on the signed-off partition, included by the Makefile

ECO_LEVEL := eco/$(PARTITION)
ECO := $(BUILD)/$(ECO_LEVEL)
ECO_VIEWS := $(ECO)/views
eco_common = flow/open.tcl $(LAYOUT_HOOK) flow/eco/$(PARTITION).cfg.tcl $(call level_settings,$(PARTITION)) \
	$(call sdc,$(PARTITION))

# Content stamp of files that no rule here may remake: $(call eco_stamp,FILES)
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Start
# The signed-off database, its DEF and the synthesis it was built from are copied and
# never remade from here, since sign-off judges them where they stand.
SIGNED_OFF := $(BUILD)/$(PARTITION)/final.odb $(BUILD)/$(PARTITION)/final.def $(BUILD)/$(PARTITION)/synth.v

$(ECO)/eco_start.stamp: FORCE
	$(call eco_stamp,$(SIGNED_OFF))

$(ECO)/start.odb $(ECO)/start.def $(ECO)/frozen_synth.v &: $(ECO)/eco_start.stamp
	cp $(BUILD)/$(PARTITION)/final.odb $(ECO)/start.odb
	cp $(BUILD)/$(PARTITION)/final.def $(ECO)/start.def
	cp $(BUILD)/$(PARTITION)/synth.v $(ECO)/frozen_synth.v

# Stage inputs
$(ECO)/eco_patch.stamp: $(ECO)/start.odb $(ECO)/frozen_synth.v $(ECO)/synth.v flow/eco/patch.tcl flow/eco/netlist.tcl \
	$(eco_common) FORCE
	$(stamp)
$(ECO)/eco_place.stamp: $(ECO)/1_patch.odb flow/eco/place.tcl $(eco_common) FORCE
	$(stamp)
$(ECO)/eco_route.stamp: $(ECO)/2_place.odb $(ECO)/synth.v flow/eco/route.tcl flow/eco/netlist.tcl $(eco_common) FORCE
	$(stamp)
$(ECO)/eco_final.stamp: $(ECO)/3_route.odb flow/finish.tcl $(eco_common) FORCE
	$(stamp)
$(ECO)/eco_views.stamp: $(ECO)/final.odb flow/abstract.tcl $(eco_common) FORCE
	$(stamp)

# Stages
$(ECO)/1_patch.odb: $(ECO)/eco_patch.stamp
	$(call layout,$(ECO_LEVEL),eco/patch.tcl,$(ECO)/start.odb,1_patch)
	@tail -1 $(ECO)/1_patch.log

$(ECO)/2_place.odb: $(ECO)/eco_place.stamp
	$(call layout,$(ECO_LEVEL),eco/place.tcl,$(ECO)/1_patch.odb,2_place)

$(ECO)/3_route.odb: $(ECO)/eco_route.stamp
	$(call layout,$(ECO_LEVEL),eco/route.tcl,$(ECO)/2_place.odb,3_route)
	@cat $(ECO)/3_route.rpt

# Fill, checks, DEF, netlist and SPEF, by the flow's own finishing script
$(ECO)/final.odb: $(ECO)/eco_final.stamp
	$(call layout,$(ECO_LEVEL),finish.tcl,$(ECO)/3_route.odb,final)
	@cat $(ECO)/final.checks.rpt

# Views, one corner a session
$(ECO_VIEWS)/$(PARTITION).lef $(ECO_VIEWS)/$(PARTITION)_SS.latency: $(ECO_VIEWS)/$(PARTITION)_SS.lib ;

$(ECO_VIEWS)/$(PARTITION)_%.lib: $(ECO)/eco_views.stamp
	$(call layout,$(ECO_LEVEL),abstract.tcl,$(ECO)/final.odb,abstract_$*,CORNER=$*)

# Targets
# The GDS comes from the Makefile's rule for a level's final.gds.
eco-start: $(ECO)/start.odb
eco-patch: $(ECO)/1_patch.odb
eco-place: $(ECO)/2_place.odb
eco-route: $(ECO)/3_route.odb
eco-final: $(ECO)/final.odb
eco-views: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/$(PARTITION)_$(corner).lib)
eco-gds: $(ECO)/final.gds
eco-layout: eco-final eco-views eco-gds
.PHONY: eco-start eco-patch eco-place eco-route eco-final eco-views eco-gds eco-layout
