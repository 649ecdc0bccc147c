# Late change: the frozen sources copied to build/eco/src and patched there
# These files lay the late change out as an ECO on the layouts of 7ea9966 and run only
# at that commit, whose Makefile includes them; the main sources now carry the change.

# The Makefile sets its own names after including this file, so the names here are
# the file's own.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/poison_rtl.patch eco/poison_bench.patch
ECO_THREADS := 4
ECO_SIM_THREADS := 3
ECO_PARTITION := ord_channel

# Frozen RTL for the runs that must fail, and the runs that carry the poison cases
ECO_FROZEN_RTL := rtl
ECO_POISON_RUNS := errors reset_core workload
ECO_MISSING_POISON := is not poisoned, but its operation retired with an error

.PHONY: eco-sources eco-bench eco-bench-unpatched eco-synth

eco-sources: $(ECO_SRC)/applied

# A hunk that needs an offset or fuzz fails too, since the frozen files must be the ones
# the patches were made against
$(ECO_SRC)/applied: $(wildcard rtl/* tb/* model/*.sv model/*.v designs/*.json) $(ECO_PATCHES) eco/eco.mk
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model designs $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1; \
		status=$$?; \
		cat $(ECO_SRC)/$$(basename $$patch).log; \
		if [ $$status -ne 0 ] || grep -q -e '^Hunk' -e 'FAILED' $(ECO_SRC)/$$(basename $$patch).log; then \
			echo "eco: $$patch does not apply cleanly"; \
			exit 1; \
		fi; \
	done
# Designs of the patched partition and top, for the change's sign-off configuration
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/designs/*.json
	sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/bench.f > $(ECO_SRC)/bench.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		$(ECO_SRC)/designs/liard_ord.json > $(ECO_SRC)/runs.txt
	@touch $@

# Every run of the patched bench on the patched RTL. Waves are kept for failed runs only.
eco-bench: $(ECO_SRC)/applied
	@rm -rf $(ECO_OUT)/bench
	@mkdir -p $(ECO_OUT)/bench
	@failed=""; \
	while read -r run; do \
		name=$$(echo $$run | tr -d '+' | tr ' =' '__'); \
		folder=$(ECO_OUT)/bench/$$name; \
		mkdir -p $$folder; \
		SIM_THREADS=$(ECO_SIM_THREADS) $(SIM_WAVES) $$folder four_state $(ECO_SRC)/bench.f liard_ord_tb liard_ord $$run < /dev/null; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ ! -s $$folder/errors.txt ] && grep -q '^BENCH PASS' $$folder/run.log; then \
			result=PASS; \
			rm -f $$folder/waves.vcd; \
		else \
			result=FAIL; \
			failed="$$failed $$name"; \
		fi; \
		printf '%-28s %s  %s\n' "$$run" $$result "$$(grep -m1 '^cycles' $$folder/run.log)" | tee -a $(ECO_OUT)/bench/summary.txt; \
	done < $(ECO_SRC)/runs.txt; \
	grep -h '^FIGURE' $(ECO_OUT)/bench/test_workload/run.log; \
	if [ -n "$$failed" ]; then echo "eco-bench failed:$$failed"; exit 1; fi

# The patched bench on the frozen RTL. It passes only if every poison run fails and
# reports a forward from a failed operation without poison.
eco-bench-unpatched: $(ECO_SRC)/applied
	@rm -rf $(ECO_OUT)/bench_unpatched
	@mkdir -p $(ECO_OUT)/bench_unpatched
	@sed -E 's#^(tb|model)/#$(ECO_SRC)/\1/#; s#^rtl/#$(ECO_FROZEN_RTL)/#' $(ECO_SRC)/tb/bench.f > $(ECO_OUT)/bench_unpatched/bench.f
	@caught=""; \
	missed=""; \
	for test in $(ECO_POISON_RUNS); do \
		folder=$(ECO_OUT)/bench_unpatched/$$test; \
		mkdir -p $$folder; \
		SIM_THREADS=$(ECO_SIM_THREADS) $(SIM_WAVES) $$folder four_state $(ECO_OUT)/bench_unpatched/bench.f liard_ord_tb liard_ord +test=$$test < /dev/null; \
		rm -f $$folder/waves.vcd; \
		errors=$$(grep -c '^BENCH ERROR' $$folder/run.log); \
		if grep -q '^BENCH FAIL' $$folder/run.log && grep -q "$(ECO_MISSING_POISON)" $$folder/run.log; then \
			caught="$$caught $$test"; \
			echo "+test=$$test fails as it must ($$errors bench errors), first:"; \
			grep -m1 "$(ECO_MISSING_POISON)" $$folder/run.log; \
		else \
			missed="$$missed $$test"; \
			echo "+test=$$test did not catch the missing poison bit ($$errors bench errors)"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "eco-bench-unpatched: not caught by$$missed"; exit 1; fi

# Synthesis of the patched partition by the flow's own script. The script works in
# build/LEVEL below its working folder, so it runs in a folder of links whose
# build/ord_channel is build/eco/ord_channel. Only the synthesis files there are
# removed first, since the layout of the change shares that folder.
ECO_SYNTH_HOME := $(ECO_OUT)/synth_run
ECO_RTL = $(ECO_SRC)/rtl/ord_pkg.sv $(filter-out $(ECO_SRC)/rtl/ord_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

eco-synth: $(ECO_OUT)/$(ECO_PARTITION)/synth.v

$(ECO_OUT)/$(ECO_PARTITION)/synth.v: $(ECO_SRC)/applied $(SYNTH_SCRIPT) flow/kit.tcl flow/$(ECO_PARTITION).cfg.tcl \
	constraints/$(ECO_PARTITION)_func.sdc
	@rm -rf $(ECO_SYNTH_HOME) $(ECO_OUT)/$(ECO_PARTITION)/synth*
	@mkdir -p $(ECO_SYNTH_HOME)/build $(ECO_OUT)/$(ECO_PARTITION)
	@ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/tools $(ECO_SYNTH_HOME)/
	@ln -s $(abspath $(ECO_OUT))/$(ECO_PARTITION) $(ECO_SYNTH_HOME)/build/$(ECO_PARTITION)
	@printf '%s\n' $(abspath $(ECO_RTL)) > $(ECO_OUT)/$(ECO_PARTITION)/synth.f
	@echo "synthesis: $(ECO_PARTITION) with the late change"
	@cd $(ECO_SYNTH_HOME) && $(SYNTH_RUN) $(ECO_PARTITION) $(ECO_THREADS) > $(abspath $(ECO_OUT))/$(ECO_PARTITION)/synth.log 2>&1 \
		|| { tail -20 $(abspath $(ECO_OUT))/$(ECO_PARTITION)/synth.log; exit 1; }
	@head -5 $(ECO_OUT)/$(ECO_PARTITION)/synth_cells.rpt
