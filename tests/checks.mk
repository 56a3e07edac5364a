# CHECKS
# Four-state start-up check of the RTL in Icarus, and a shift through every scan chain of the
# placed lane and top in Verilator with the kit's cell models. Each ends on 'N passed, M failed'.
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build

.PHONY: check-xprop check-scan check-scan-final

XPROP_ROOT ?= .
XPROP_BUILD ?= $(BUILD)/xprop

check-xprop:
	tests/xprop/run_xprop.sh $(XPROP_ROOT) $(XPROP_BUILD)

SCAN_LANE_RESULTS ?= $(BUILD)/pcs_lane/results/asap7/pcs_lane/base
SCAN_TOP_RESULTS ?= $(BUILD)/empoli_pcs/results/asap7/empoli_pcs/base
SCAN_BUILD ?= $(BUILD)/scan_sim

check-scan:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run_scan.sh $(SCAN_LANE_RESULTS) $(SCAN_TOP_RESULTS) $(SCAN_BUILD)

# The same shift through the final netlists of both levels, the top's after its ECO
SCAN_TOP_FINAL_RESULTS ?= $(BUILD)/empoli_pcs/results/asap7/empoli_pcs/eco

check-scan-final:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run_scan.sh $(SCAN_LANE_RESULTS) $(SCAN_TOP_FINAL_RESULTS) $(SCAN_BUILD)_final 6_final
