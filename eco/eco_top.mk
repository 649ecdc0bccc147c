# The signed-off top on the partition after the late change, and the hand-off of both levels

ECO_TOP_LEVEL := eco/$(TOP)
ECO_TOP := $(BUILD)/$(ECO_TOP_LEVEL)
ECO_TOP_VIEWS := $(ECO_TOP)/views
ECO_PARTITION_DIR := $(BUILD)/eco/$(PARTITION)
ECO_PARTITION_VIEWS := $(ECO_PARTITION_DIR)/views
eco_top_common = flow/open.tcl $(LAYOUT_HOOK) flow/eco/$(TOP).cfg.tcl $(call level_settings,$(TOP)) $(call sdc,$(TOP))
eco_partition_views = $(ECO_PARTITION_VIEWS)/$(PARTITION).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO_PARTITION_VIEWS)/$(PARTITION)_$(corner).lib)

# Content stamp of files that no rule here may remake: $(call frozen_stamp,FILES)
define frozen_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Start
# The signed-off top and the partition abstract it was laid out with are copied, and
# never remade from here.
TOP_SIGNED_OFF := $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/synth.v \
	$(VIEWS)/$(PARTITION).lef

$(ECO_TOP)/eco_start.stamp: FORCE
	$(call frozen_stamp,$(TOP_SIGNED_OFF))

$(ECO_TOP)/start.odb $(ECO_TOP)/start.def $(ECO_TOP)/start.v $(ECO_TOP)/synth.v $(ECO_TOP)/start_partition.lef &: \
	$(ECO_TOP)/eco_start.stamp
	cp $(BUILD)/$(TOP)/final.odb $(ECO_TOP)/start.odb
	cp $(BUILD)/$(TOP)/final.def $(ECO_TOP)/start.def
	cp $(BUILD)/$(TOP)/final.v $(ECO_TOP)/start.v
	cp $(BUILD)/$(TOP)/synth.v $(ECO_TOP)/synth.v
	cp $(VIEWS)/$(PARTITION).lef $(ECO_TOP)/start_partition.lef

# Partition abstract
# The top's database holds the partition's outline, pins and obstructions as they were at
# sign-off. The change must leave them as they were, since the top is not laid out again.
$(ECO_TOP)/partition_lef.checked: $(ECO_PARTITION_VIEWS)/$(PARTITION).lef $(ECO_TOP)/start_partition.lef
	@grep -v '^#' $(ECO_TOP)/start_partition.lef > $@.frozen
	@if ! grep -v '^#' $< | cmp -s - $@.frozen; then \
		echo "eco: $< differs from the abstract in the top's database; the top must be laid out again"; \
		rm -f $@.frozen; exit 1; \
	fi
	@rm -f $@.frozen
	@touch $@

# Partition GDS, named as the top's sign-off takes it
$(ECO_PARTITION_VIEWS)/$(PARTITION).gds: $(ECO_PARTITION_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# DEF and netlist of a top against the signed-off ones: $(call eco_top_same,START,FINAL),
# each a path without its .def or .v. The sign-off command's frozen check refuses a start
# layout equal to the final one, which is what the top after the change is, so this
# comparison stands in for it; eco-top-fault shows that it fails on a moved cell.
eco_top_same = for kind in def v; do \
		if ! cmp -s $(1).$$kind $(2).$$kind; then \
			echo "eco: $(2).$$kind differs from the signed-off top's"; exit 1; \
		fi; \
	done

# Timing, DEF, netlist and SPEF
# The database itself is the signed-off one. The DEF and netlist written from it must
# equal the signed-off files, which shows that no cell, net or wire has moved.
$(ECO_TOP)/eco_final.stamp: $(ECO_TOP)/start.odb $(ECO_TOP)/start.def $(ECO_TOP)/start.v $(ECO_TOP)/partition_lef.checked \
	flow/eco/retime.tcl $(eco_top_common) $(eco_partition_views) FORCE
	$(stamp)

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef &: $(ECO_TOP)/eco_final.stamp
	$(call layout,$(ECO_TOP_LEVEL),eco/retime.tcl,$(ECO_TOP)/start.odb,final)
	@$(call eco_top_same,$(ECO_TOP)/start,$(ECO_TOP)/final)
	cp $(ECO_TOP)/start.odb $(ECO_TOP)/final.odb
	@echo "signed-off top: $$(head -1 $(BUILD)/$(TOP)/final.timing.rpt), $$(sed -n 3p $(BUILD)/$(TOP)/final.timing.rpt)"
	@echo "on the new views: $$(cat $(ECO_TOP)/final.rpt)"

# Views, one corner a session
$(ECO_TOP)/eco_views.stamp: $(ECO_TOP)/final.odb flow/abstract.tcl $(eco_top_common) $(eco_partition_views) FORCE
	$(stamp)

$(ECO_TOP_VIEWS)/$(TOP).lef: $(ECO_TOP_VIEWS)/$(TOP)_SS.lib ;

$(ECO_TOP_VIEWS)/$(TOP)_%.lib: $(ECO_TOP)/eco_views.stamp
	$(call layout,$(ECO_TOP_LEVEL),abstract.tcl,$(ECO_TOP)/final.odb,abstract_$*,CORNER=$*)

# GDS, merged as the frozen top's, with the partition's new layout
$(ECO_TOP)/eco_gds.stamp: $(ECO_TOP)/final.def flow/gds_merge.py $(ECO_PARTITION_VIEWS)/$(PARTITION).lef \
	$(ECO_PARTITION_VIEWS)/$(PARTITION).gds FORCE
	$(stamp)

$(ECO_TOP)/final.gds: $(ECO_TOP)/eco_gds.stamp
	@echo "gds: $(ECO_TOP_LEVEL)"
	@$(PYTHON_EXE) flow/gds_merge.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $(ECO_TOP)/final.def \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach tag,R L SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
		--lef $(ECO_PARTITION_VIEWS)/$(PARTITION).lef --gds $(ECO_PARTITION_VIEWS)/$(PARTITION).gds \
		$(foreach tag,R L SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) \
		--allow-empty 'fake(ram|regfile).*' --output $@ > $(ECO_TOP)/final_gds.log 2>&1 \
		|| { tail -20 $(ECO_TOP)/final_gds.log; exit 1; }

# Flat timing
# The runs of scripts/checks_flat.mk, on both levels' netlists and OpenRCX parasitics
# after the change
eco_flat_spefs = $(ECO_PARTITION_DIR)/final.rcx.spef $(ECO_TOP)/final.rcx.spef
eco_flat_inputs = FLAT_DIR=$(ECO_TOP)/flat FLAT_TOP=extracted \
	FLAT_PARTITION_NETLIST=$(ECO_PARTITION_DIR)/final.v FLAT_PARTITION_SPEF=$(ECO_PARTITION_DIR)/final.rcx.spef \
	FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.rcx.spef

eco-flat-timing: $(ECO_PARTITION_DIR)/final.odb $(ECO_TOP)/final.odb $(eco_flat_spefs)
	@$(MAKE) --no-print-directory flat-timing $(eco_flat_inputs)

$(FLAT_RUNS:%=eco-flat-timing-%): eco-flat-timing-%: $(ECO_PARTITION_DIR)/final.odb $(ECO_TOP)/final.odb $(eco_flat_spefs)
	@$(MAKE) --no-print-directory flat-timing-$* $(eco_flat_inputs)

# Targets
eco-top-start: $(ECO_TOP)/start.odb
eco-top-final: $(ECO_TOP)/final.odb
eco-top-views: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_TOP_VIEWS)/$(TOP)_$(corner).lib)
eco-top-gds: $(ECO_TOP)/final.gds
eco-top: eco-top-final eco-top-views eco-top-gds $(ECO_SRC)/applied
.PHONY: eco-top-start eco-top-final eco-top-views eco-top-gds eco-top eco-flat-timing $(FLAT_RUNS:%=eco-flat-timing-%)

# Hand-off of both levels after the change
# Sign-off extracts each corner afresh with OpenRCX, but ASAP7 has one set of extraction
# rules (rcx_patterns.rules) for every corner, so a level's single OpenRCX SPEF serves SS,
# TT and FF. The router's own extraction reads the top's clock trunks faster and is not
# handed over.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift

# One level: $(call eco_handoff_rule,LEVEL,FOLDER)
define eco_handoff_rule
eco-handoff-$(1): $(2)/final.odb $(2)/final.gds $(2)/final.rcx.spef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib)
	@rm -rf $(HANDOFF)/$(1)
	@mkdir -p $(HANDOFF)/$(1)
	cp $(2)/final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/final.rcx.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(2)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/
	@ls -l $(HANDOFF)/$(1)
endef
$(eval $(call eco_handoff_rule,$(PARTITION),$(ECO_PARTITION_DIR)))
$(eval $(call eco_handoff_rule,$(TOP),$(ECO_TOP)))

handoff: eco-handoff-$(PARTITION) eco-handoff-$(TOP)
.PHONY: handoff eco-handoff-$(PARTITION) eco-handoff-$(TOP)

# The comparison must fail on the top's DEF with one logic cell moved to the left edge
eco-top-fault: $(ECO_TOP)/final.def $(ECO_TOP)/final.v
	@mkdir -p $(ECO_TOP)/fault
	@cp $(ECO_TOP)/final.v $(ECO_TOP)/fault/moved.v
	@awk '!done && /PLACED \( [0-9]+ [0-9]+ \)/ && !/FILLER|TAPCELL|DECAP/ { \
		print "moved: " $$2 > "/dev/stderr"; sub(/PLACED \( [0-9]+/, "PLACED ( 0"); done = 1 } 1' \
		$(ECO_TOP)/final.def > $(ECO_TOP)/fault/moved.def
	@if ( $(call eco_top_same,$(ECO_TOP)/start,$(ECO_TOP)/fault/moved) ) > $(ECO_TOP)/fault/moved.log 2>&1; then \
		echo "eco-top-fault: a top with one cell moved passed the comparison"; exit 1; \
	fi
	@cat $(ECO_TOP)/fault/moved.log
	@echo "eco-top-fault: a top with one cell moved fails the comparison"
.PHONY: eco-top-fault
