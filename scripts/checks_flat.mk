# Flat timing of the top with every partition copy (make flat-timing, flat-timing-MODE-CORNER)

BUILD ?= build
PYTHON_EXE ?= python3
FLAT_TOP_LEVEL := liard_ord
FLAT_PARTITION := ord_channel
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_DIR ?= $(BUILD)/$(FLAT_TOP_LEVEL)/flat
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))

# Runs go one after another, each holding the whole flat design (about 2.6 GB).
FLAT_THREADS ?= 4

# Inputs, with % standing for the corner
# FLAT_TOP=extracted is the sign-off reading, from the routed top. FLAT_TOP=estimated
# takes the top's clock-tree database with wires estimated from its placement instead,
# and every report and summary line says so.
FLAT_TOP ?= extracted
FLAT_PARTITION_NETLIST ?= $(BUILD)/$(FLAT_PARTITION)/final.v
# Parasitics come from OpenRCX, as sign-off's do: the router's own extraction read the
# top's clock trunks faster, and a hold path 45 ps better than sign-off.
FLAT_PARTITION_SPEF ?= $(BUILD)/$(FLAT_PARTITION)/final.rcx.spef
FLAT_ESTIMATE_SOURCE ?= $(BUILD)/$(FLAT_TOP_LEVEL)/3_cts.odb
ifeq ($(FLAT_TOP),estimated)
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/estimated/$(FLAT_TOP_LEVEL).v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/estimated/$(FLAT_TOP_LEVEL)_%.spef
else
FLAT_TOP_NETLIST ?= $(BUILD)/$(FLAT_TOP_LEVEL)/final.v
FLAT_TOP_SPEF ?= $(BUILD)/$(FLAT_TOP_LEVEL)/final.rcx.spef
endif

# One run: $(call flat_run,MODE,CORNER,FOLDER[,PARTITION_SPEF]), leaving FOLDER/MODE_CORNER.rpt,
# .log and .summary
flat_run = MODE=$(1) CORNER=$(2) LEVEL=$(FLAT_TOP_LEVEL) FLAT_TOP_SOURCE=$(FLAT_TOP) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_PARTITION_SPEF=$(if $(4),$(4),$(subst %,$(2),$(FLAT_PARTITION_SPEF))) \
	FLAT_REPORT=$(3)/$(1)_$(2).rpt $(PNR_RUN) scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

# A run named MODE-CORNER, with its summary line printed
flat_report = { echo "flat timing: $(1), top $(FLAT_TOP)"; \
	$(call flat_run,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))),$(FLAT_DIR)); \
	status=$$?; cat $(FLAT_DIR)/$(subst -,_,$(1)).summary 2>/dev/null || tail -3 $(FLAT_DIR)/$(subst -,_,$(1)).log; \
	[ $$status = 0 ]; }
flat_estimate = $(if $(filter estimated,$(FLAT_TOP)),flat-timing-estimate)

.PHONY: flat-timing $(FLAT_RUNS:%=flat-timing-%) flat-timing-estimate flat-timing-fault

flat-timing: private THREADS := $(FLAT_THREADS)
flat-timing-%: private THREADS := $(FLAT_THREADS)

# Every run goes ahead whatever the others give, and the summary lists them all.
flat_spefs = $(if $(filter estimated,$(FLAT_TOP)),,$(FLAT_TOP_SPEF)) $(FLAT_PARTITION_SPEF)

flat-timing: $(flat_estimate) $(flat_spefs)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach run,$(FLAT_RUNS),$(call flat_report,$(run)) || failed=1;) \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(subst -,_,$(run)).summary) > $(FLAT_DIR)/summary.txt; \
	echo "== flat timing, $(FLAT_DIR)/summary.txt"; cat $(FLAT_DIR)/summary.txt; \
	exit $$failed

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%: $(flat_estimate) $(flat_spefs)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_report,$*)

# The top's netlist and estimated wires, one file a corner
flat-timing-estimate:
	@mkdir -p $(FLAT_DIR)/estimated
	@for corner in $(FLAT_CORNERS); do \
		LEVEL=$(FLAT_TOP_LEVEL) STAGE_INPUT=$(FLAT_ESTIMATE_SOURCE) CORNER=$$corner ESTIMATE_DIR=$(FLAT_DIR)/estimated \
			$(PNR_RUN) scripts/flat_timing_estimate.tcl > $(FLAT_DIR)/estimated/estimate_$$corner.log 2>&1 \
			|| { tail -20 $(FLAT_DIR)/estimated/estimate_$$corner.log; exit 1; }; \
	done

# Bad partition SPEFs: each case must end the run with exit 1, for its own cause
FLAT_FAULT_DIR ?= $(FLAT_DIR)/fault
flat-timing-fault: $(flat_estimate)
	@mkdir -p $(FLAT_FAULT_DIR)
	@$(PYTHON_EXE) tests/cases/flat_bad_spef.py --spef $(subst %,SS,$(FLAT_PARTITION_SPEF)) --out $(FLAT_FAULT_DIR)
	@rm -f $(FLAT_FAULT_DIR)/missing.spef
	@for case in missing dropped renamed; do \
		spef=$(FLAT_FAULT_DIR)/$$case.spef; \
		case $$case in \
			missing) cause="FAIL missing or empty input $$spef" ;; \
			dropped) cause="FAIL u_channel_0: drivers without parasitics 1," ;; \
			renamed) cause="FAIL read_spef -path u_channel_0: " ;; \
		esac; \
		mkdir -p $(FLAT_FAULT_DIR)/$$case; \
		if $(call flat_run,func,SS,$(FLAT_FAULT_DIR)/$$case,$$spef); then \
			echo "flat timing passed with a $$case partition SPEF"; exit 1; \
		fi; \
		if ! grep -qF "$$cause" $(FLAT_FAULT_DIR)/$$case/func_SS.rpt; then \
			echo "$$case partition SPEF: the run failed, but not with '$$cause'"; exit 1; \
		fi; \
		echo "$$case: $$(grep -F "$$cause" $(FLAT_FAULT_DIR)/$$case/func_SS.rpt | head -1 | cut -c1-160)"; \
	done
	@echo "flat timing fault cases: all caught"
