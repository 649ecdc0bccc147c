# Scan shift through every chain of a laid-out level (make scan-shift-LEVEL)

BUILD ?= build
PYTHON_EXE ?= python3
SCAN_LEVELS := ord_channel liard_ord
SCAN_SHIFT_DIR ?= $(BUILD)
SCAN_REPORT_DIR ?= $(BUILD)

# The partition's routed netlist, and the top's latest stage. The top reads the partition
# as a black box, so its run takes the partition's netlist too.
SCAN_NETLIST_ord_channel ?= $(BUILD)/ord_channel/final.v
SCAN_NETLIST_liard_ord ?= $(firstword $(wildcard $(BUILD)/liard_ord/final.v $(BUILD)/liard_ord/3_cts.v) \
	$(BUILD)/liard_ord/2_place.v)
scan_partitions_ord_channel :=
scan_partitions_liard_ord := --partition-netlist $(SCAN_NETLIST_ord_channel)

.PHONY: $(SCAN_LEVELS:%=scan-shift-%) scan-shift scan-shift-fault

$(SCAN_LEVELS:%=scan-shift-%): scan-shift-%:
	$(PYTHON_EXE) scripts/scan_shift.py --level $* --netlist $(SCAN_NETLIST_$*) $(scan_partitions_$*) --simulate $(SCAN_SIM) \
		--report $(SCAN_REPORT_DIR)/$*/scan_chains.rpt --out $(SCAN_SHIFT_DIR)/$*/scan_shift

scan-shift: $(SCAN_LEVELS:%=scan-shift-%)

# The test must fail on a partition whose chains 2 and 5 swap their tails, and on one
# that leaves a flop out of chain 3, and name exactly those chains.
scan_fault_dir = $(SCAN_SHIFT_DIR)/ord_channel/scan_fault
scan-shift-fault:
	@mkdir -p $(scan_fault_dir)
	@set -e; for fault in "cross --chain 2 --chain 5 --position 1000" "skip --chain 3 --position 100"; do \
		mode=$${fault%% *}; \
		$(PYTHON_EXE) tests/cases/scan_chain_fault.py --netlist $(SCAN_NETLIST_ord_channel) --mode $$fault \
			--output $(scan_fault_dir)/$$mode.v; \
		if $(PYTHON_EXE) scripts/scan_shift.py --level ord_channel --netlist $(scan_fault_dir)/$$mode.v \
			--report $(SCAN_REPORT_DIR)/ord_channel/scan_chains.rpt --out $(scan_fault_dir)/$$mode \
			> $(scan_fault_dir)/$$mode.log 2>&1; then \
			echo "scan shift passed a netlist with a $$mode fault"; exit 1; \
		fi; \
		failed=$$(sed -n 's/^chain \([0-9]*\): .*FAIL.*/\1/p' $(scan_fault_dir)/$$mode.log | sort -un | xargs); \
		expected=$$(echo $$fault | grep -o 'chain [0-9]*' | cut -d' ' -f2 | sort -un | xargs); \
		if [ "$$failed" != "$$expected" ]; then \
			echo "$$mode fault: chains {$$failed} failed, expected {$$expected}"; exit 1; \
		fi; \
		grep '^chain .*FAIL' $(scan_fault_dir)/$$mode.log | sort -u; \
	done
	@echo "scan shift fault cases: both caught"
