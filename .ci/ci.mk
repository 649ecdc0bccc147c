# Continuous integration

# The Makefile sets its own names after including this file, so targets and
# prerequisites here use names of their own.
CI_PARTITION := ord_channel
CI_TOP := liard_ord
CI_LEVELS := $(CI_PARTITION) $(CI_TOP)
CI_BUILD := build
CI_OUT := $(CI_BUILD)/ci

SIGNOFF := signoff
CI_CORES := 4
CI_CHECKS := lock,design,bench,coverage,mutants

# Two lists of steps run side by side: the sources, bench and mutants on CI_CORES, and
# the layout flow with the checks that read it. Each step runs even when an earlier one
# failed, except that a level's layout checks wait for its flow, and the top's flow for
# the partition's.
CI_SIDE_STEPS := $(CI_LEVELS:%=bench-%) sim4
CI_MAIN_STEPS := \
	$(CI_LEVELS:%=flow-%) \
	$(CI_LEVELS:%=slack-%) \
	$(CI_LEVELS:%=early-%) \
	$(CI_LEVELS:%=equiv-%) \
	$(CI_LEVELS:%=check-%) \
	$(CI_LEVELS:%=scan-%) \
	own-faults
CI_STEPS := $(CI_SIDE_STEPS) $(CI_MAIN_STEPS)

.PHONY: ci ci-steps sim4 own-faults $(foreach step,bench flow slack early equiv scan,$(CI_LEVELS:%=$(step)-%))

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt $(CI_OUT)/side.txt $(CI_OUT)/main.txt
	@$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_SIDE_STEPS)" CI_TIMES=$(CI_OUT)/side.txt \
		> $(CI_OUT)/side.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_LIST="$(CI_MAIN_STEPS)" CI_TIMES=$(CI_OUT)/main.txt; \
	wait $$side; \
	echo "== bench, coverage and mutants (run beside the flow)"; \
	cat $(CI_OUT)/side.log; \
	cat $(CI_OUT)/side.txt $(CI_OUT)/main.txt > $(CI_OUT)/steps.txt; \
	echo "== summary"; \
	cat $(CI_OUT)/steps.txt; \
	passed=$$(grep -c ' PASS ' $(CI_OUT)/steps.txt || true); \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ "$$passed" -eq $(words $(CI_STEPS)) ]

# One list of steps, in order, with each step's result and time in CI_TIMES
ci-steps:
	@failed=" "; \
	for step in $(CI_LIST); do \
		level=$${step#*-}; \
		case $$step in \
			flow-$(CI_TOP)) needed=flow-$(CI_PARTITION) ;; \
			early-*|equiv-*|check-*|slack-*) needed=flow-$$level ;; \
			scan-*) needed=check-$$level ;; \
			*) needed= ;; \
		esac; \
		echo "== $$step"; \
		start=$$(date +%s); \
		if [ -n "$$needed" ] && [ "$${failed#* $$needed }" != "$$failed" ]; then \
			echo "not run: $$needed failed"; \
			result=FAIL; \
		elif $(MAKE) --no-print-directory $$step; then \
			result=PASS; \
		else \
			result=FAIL; \
		fi; \
		[ $$result = PASS ] || failed="$$failed$$step "; \
		printf '%-22s %s %6d s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(CI_TIMES); \
	done

# Sources, bench and mutants
$(CI_LEVELS:%=bench-%): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(CI_CORES) --out $(CI_OUT)/signoff/$*

# No control output unknown after reset, from a four-state and a random start
sim4:
	python3 scripts/check_x_outputs.py --design designs/$(CI_TOP).json --run test=workload \
		--simulate $(SIM_WAVES) --start four_state --start random:5 \
		--scope dut=$(CI_TOP) --scope 'dut.u_channel_*=$(CI_PARTITION)' --out $(CI_OUT)/sim4

# Flow at full size, through detailed routing and the finishing checks (fill, router
# DRC, wiring, supplies), without the GDS merge
flow-$(CI_PARTITION): $(CI_BUILD)/$(CI_PARTITION)/final.odb abstract-$(CI_PARTITION)
flow-$(CI_TOP): $(CI_BUILD)/$(CI_TOP)/final.odb

# Negative slack of the finished layout, on OpenRCX parasitics and the budgets as sign-off
# reads them, fails unless signoff/pending lists it
$(CI_LEVELS:%=slack-%): slack-%:
	$(MAKE) --no-print-directory $(CI_BUILD)/$*/final.rcx.timing.rpt
	python3 scripts/check_flow_slack.py --level $* --report $(CI_BUILD)/$*/final.rcx.timing.rpt --pending signoff/pending

# Constraints and taps on the placed layout
$(CI_LEVELS:%=early-%): early-%: $(CI_BUILD)/%/2_place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(CI_BUILD)/$*/2_place.def -j $(CI_CORES) --out $(CI_OUT)/early/$*

# Finished netlist, with scan, against the RTL
$(CI_LEVELS:%=equiv-%): equiv-%: $(CI_BUILD)/%/final.odb
	$(EQUIV_CHECK) $* $(CI_OUT)/equiv/$* $(EQUIV_THREADS) $(EQUIV_SECONDS) $(EQUIV_HELD) $(EQUIV_REMOVED) $(EQUIV_BOX_PINS_$*)

# Scan shift through every chain, after the floorplan check has written the chain lengths
$(CI_LEVELS:%=scan-%): scan-%:
	$(MAKE) --no-print-directory scan-shift-$* SCAN_SHIFT_DIR=$(CI_OUT)

# The project's own checks fail on bad inputs
own-faults:
	$(MAKE) --no-print-directory scan-shift-fault SCAN_SHIFT_DIR=$(CI_OUT)
	$(MAKE) --no-print-directory slvt-fault idle-power-fault
	@for case in negative truncated; do \
		if python3 scripts/check_flow_slack.py --level $(CI_PARTITION) --pending signoff/pending \
			--report tests/cases/flow_slack_$$case.rpt; then \
			echo "the slack check passed a $$case report"; exit 1; \
		fi; \
	done
	@echo "slack check: both bad reports fail"
