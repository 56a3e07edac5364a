# DORMANT POWER
# Standard-cell power of the final netlists from the bench's dormant run, against full load from its
# workload run, judged against 12% at the slow corner. The typical corner is reported beside it.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
# Sign-off writes the parasitics of the timing corners. The kit has one set of extraction rules, so
# the slow corner's file serves the typical corner too.
DORMANT_POWER_TOP ?= $(BUILD)/signoff/empoli_pcs/layout/final.v
DORMANT_POWER_TOP_SPEF ?= $(BUILD)/signoff/empoli_pcs/parasitics/SS.spef
DORMANT_POWER_LANE ?= $(BUILD)/signoff/pcs_lane/layout/final.v
DORMANT_POWER_LANE_SPEF ?= $(BUILD)/signoff/pcs_lane/parasitics/SS.spef
DORMANT_POWER_PLATFORM ?= $(BUILD)/platform/asap7_noslvt
DORMANT_POWER_BUILD ?= $(BUILD)/dormant_power
DORMANT_POWER_JOBS ?= 4
# The --build folder of an earlier check on the same netlists, whose bench runs are then reused
DORMANT_POWER_ACTIVITY ?=

DORMANT_POWER_INPUTS = --top-spef $(DORMANT_POWER_TOP_SPEF) --lane $(DORMANT_POWER_LANE) \
  --lane-spef $(DORMANT_POWER_LANE_SPEF) --platform $(DORMANT_POWER_PLATFORM) --jobs $(DORMANT_POWER_JOBS)

.PHONY: check-dormant-power check-dormant-power-tied

check-dormant-power:
	FLOW_HOME=$(FLOW_HOME) tests/power/run_dormant_power.sh --top $(DORMANT_POWER_TOP) $(DORMANT_POWER_INPUTS) \
	  $(if $(DORMANT_POWER_ACTIVITY),--activity $(DORMANT_POWER_ACTIVITY)) --build $(DORMANT_POWER_BUILD)/final

# The same check on a copy of the top with the lane clock gates' enables tied high, so that dormant
# lanes keep their clocks. It passes when the check fails on the power figure.
check-dormant-power-tied:
	mkdir -p $(DORMANT_POWER_BUILD)/tied_gates
	python3 tests/power/tie_lane_gates.py $(DORMANT_POWER_TOP) $(DORMANT_POWER_BUILD)/tied_gates/top.v
	FLOW_HOME=$(FLOW_HOME) tests/power/run_dormant_power.sh --top $(DORMANT_POWER_BUILD)/tied_gates/top.v \
	  $(DORMANT_POWER_INPUTS) --build $(DORMANT_POWER_BUILD)/tied_gates/run \
	  > $(DORMANT_POWER_BUILD)/tied_gates/check.log 2>&1 || true
	cat $(DORMANT_POWER_BUILD)/tied_gates/check.log
	grep -q '^FAIL dormant standard-cell power' $(DORMANT_POWER_BUILD)/tied_gates/check.log
