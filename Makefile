SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := help
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4
# Cores of each sign-off run, and flags for it (the release run gives --record)
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
PROJECT_ROOT := $(CURDIR)
BUILD := build
STAMP := flow/common/stamp.sh
STAGE := flow/common/stage.sh

.PHONY: help FORCE
help:
	@echo "platform          run-time copy of the kit without SLVT"
	@echo "pcs_lane-synth    lane synthesis"
	@echo "pcs_lane-floorplan, pcs_lane-place"
	@echo "pcs_lane-report   slow-corner timing of the placed lane"
	@echo "pcs_lane-cts, pcs_lane-grt, pcs_lane-route, pcs_lane-final"
	@echo "pcs_lane-route-report  timing and congestion excerpts and picture of the routed lane"
	@echo "pcs_lane-views    lane abstract, GDS and Liberty views"
	@echo "pcs_lane-signoff  sign-off run of the final lane"
	@echo "ci-pcs_lane       lane through global placement with its checks"
	@echo "empoli_pcs-synth, empoli_pcs-floorplan, empoli_pcs-place, empoli_pcs-report"
	@echo "empoli_pcs-cts, empoli_pcs-grt, empoli_pcs-route, empoli_pcs-final, empoli_pcs-route-report"
	@echo "empoli_pcs-signoff  sign-off run of the final top"
	@echo "ci                the test command (scripts/ci.sh)"
	@echo "signoff           both levels to GDS, both sign-off runs and the own checks"
	@echo "own-checks        the project's own checks on the final netlists"
	@echo "pcs_lane-eco, empoli_pcs-lane-eco  the functional ECO of release 1.3 at each level"
	@echo "pcs_lane-eco-signoff, empoli_pcs-eco-signoff  sign-off runs of the ECO configurations"
	@echo "own-checks-eco    the project's own checks on the edited design"
	@echo "handoff           views, netlists, parasitics and constraints of both levels for chip integration"
	@echo "release           the release run: the stages of signoff with release sign-off runs, then handoff"
FORCE:

# PLATFORM
PLATFORM_COPY := $(BUILD)/platform/asap7_noslvt

.PHONY: platform
platform: $(PLATFORM_COPY)/ready

$(BUILD)/platform/inputs.sha: FORCE
	@$(STAMP) $@ flow/common/platform.sh

$(PLATFORM_COPY)/ready: $(BUILD)/platform/inputs.sha
	flow/common/platform.sh $(PLATFORM_COPY)
	cp $< $@

# LANE PARTITION
# ORFS runs each stage unconditionally (its do- targets). The content hashes of the inputs
# (flow/common/stamp.sh) decide what is redone, and flow/common/stage.sh keeps concurrent
# runs on one level apart.
include flow/pcs_lane/sources.mk

LANE := $(BUILD)/pcs_lane
LANE_RESULTS := $(LANE)/results/asap7/pcs_lane/base
LANE_REPORTS := $(LANE)/reports/asap7/pcs_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

LANE_SETTINGS := flow/common/platform.mk flow/common/synth.mk flow/pcs_lane/config.mk \
  flow/pcs_lane/sources.mk
LANE_SDC := flow/pcs_lane/flow.sdc constraints/pcs_lane.func.sdc constraints/pcs_lane.shift.sdc

.PHONY: pcs_lane-synth pcs_lane-floorplan pcs_lane-place pcs_lane-report
pcs_lane-synth: $(LANE)/synth.done
pcs_lane-floorplan: $(LANE)/floorplan.done
pcs_lane-place: $(LANE)/place.done
pcs_lane-report: $(LANE)/report.done

$(LANE)/synth.sha: $(PLATFORM_COPY)/ready FORCE
	@test -n "$(LANE_RTL)" || { echo "pcs_lane: no RTL found" >&2; exit 1; }
	@$(STAMP) $@ $(PLATFORM_COPY)/ready $(LANE_SETTINGS) $(LANE_SDC) flow/common/synth.tcl \
	  $(patsubst $(PROJECT_ROOT)/%,%,$(LANE_RTL))

$(LANE)/synth.done: $(LANE)/synth.sha
	$(STAGE) $@ $< $(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' $(LANE_REPORTS)/synth_stat.txt | tail -2

$(LANE)/floorplan.sha: $(LANE)/synth.done FORCE
	@$(STAMP) $@ $(LANE)/synth.done $(LANE_RESULTS)/1_2_yosys.v flow/common/scan.tcl \
	  $(addprefix flow/pcs_lane/,outline.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl pdn.tcl)

$(LANE)/floorplan.done: $(LANE)/floorplan.sha
	$(STAGE) $@ $< $(LANE_ORFS) do-floorplan

$(LANE)/place.sha: $(LANE)/floorplan.done FORCE
	@$(STAMP) $@ $(LANE)/floorplan.done flow/common/scan_groups.tcl flow/pcs_lane/scan_stitch.tcl \
	  flow/pcs_lane/supplies.tcl

$(LANE)/place.done: $(LANE)/place.sha
	$(STAGE) $@ $< $(LANE_ORFS) do-place

# Slow-corner timing of the placed lane, and its picture for the runs record
$(LANE)/report.sha: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(LANE)/place.done flow/pcs_lane/report_place.tcl flow/pcs_lane/picture.tcl

$(LANE)/report.done: $(LANE)/report.sha
	$(STAGE) $@ $< bash -c '\
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/report_place.tcl RUN_LOG_NAME_STEM=3_report && \
	  QT_QPA_PLATFORM=offscreen $(LANE_ORFS) run OPENROAD_CMD="openroad -gui -exit" \
	    RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	    PICTURE=$(CURDIR)/runs/pcs_lane_place.png && \
	  flow/common/shrink_picture.sh runs/pcs_lane_place.png'

# Clock tree, routing and finishing read the placement settings and the back-end settings on top.
LANE_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/backend.mk WORK_HOME=$(CURDIR)/$(LANE) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)
LANE_VIEWS := $(LANE)/views

.PHONY: pcs_lane-cts pcs_lane-grt pcs_lane-route pcs_lane-final pcs_lane-route-report pcs_lane-views \
  pcs_lane-signoff
pcs_lane-cts: $(LANE)/cts.done
pcs_lane-grt: $(LANE)/grt.done
pcs_lane-route: $(LANE)/route.done
pcs_lane-final: $(LANE)/final.done
pcs_lane-route-report: $(LANE)/route_report.done
pcs_lane-views: $(LANE)/views.done
pcs_lane-signoff: $(LANE)/final.done
	signoff run signoff/pcs_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pcs_lane

$(LANE)/cts.sha: $(LANE)/place.done FORCE
	@$(STAMP) $@ $(LANE)/place.done flow/common/clock_groups.tcl flow/common/scan.tcl flow/common/scan_groups.tcl \
	  flow/pcs_lane/backend.mk flow/pcs_lane/cts_prepare.tcl flow/pcs_lane/cts_repair.tcl

$(LANE)/cts.done: $(LANE)/cts.sha
	$(STAGE) $@ $< $(LANE_BACKEND_ORFS) do-cts

# Global route ends the run when it overflows, before any detailed routing.
$(LANE)/grt.sha: $(LANE)/cts.done FORCE
	@$(STAMP) $@ $(LANE)/cts.done flow/pcs_lane/route_layers.tcl

$(LANE)/grt.done: $(LANE)/grt.sha
	$(STAGE) $@ $< $(LANE_BACKEND_ORFS) do-5_1_grt

$(LANE)/route.sha: $(LANE)/grt.done FORCE
	@$(STAMP) $@ $(LANE)/grt.done

# Detailed routing is most of the lane's run time (74 minutes on four threads in release-3), and
# only the top's placement goes on beside it, so it takes eight threads, pinned as the top's does.
$(LANE)/route.done: $(LANE)/route.sha
	$(STAGE) $@ $< $(LANE_BACKEND_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS
$(LANE)/final.sha: $(LANE)/route.done FORCE
	@$(STAMP) $@ $(LANE)/route.done

$(LANE)/final.done: $(LANE)/final.sha
	$(STAGE) $@ $< $(LANE_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Timing and congestion excerpts of the routed lane, and its picture for the runs record
$(LANE)/route_report.sha: $(LANE)/final.done FORCE
	@$(STAMP) $@ $(LANE)/final.done flow/pcs_lane/report_route.tcl flow/pcs_lane/picture_route.tcl

$(LANE)/route_report.done: $(LANE)/route_report.sha
	$(STAGE) $@ $< bash -c '\
	  $(LANE_BACKEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/report_route.tcl RUN_LOG_NAME_STEM=6_route_report && \
	  QT_QPA_PLATFORM=offscreen $(LANE_BACKEND_ORFS) run OPENROAD_CMD="openroad -gui -exit" \
	    RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/picture_route.tcl RUN_LOG_NAME_STEM=6_picture \
	    PICTURE=$(CURDIR)/runs/pcs_lane_route.png && \
	  flow/common/shrink_picture.sh runs/pcs_lane_route.png && \
	  head -n 60 $(LANE_REPORTS)/6_route_timing.rpt > runs/pcs_lane_route_paths.txt && \
	  sed -n "/Routing resources analysis/,/Total wirelength/p" $(LANE)/logs/asap7/pcs_lane/base/5_1_grt.log \
	    > runs/pcs_lane_route_congestion.txt'

# Hand-off views: abstract, GDS and one Liberty view a corner, each corner in a session of its own
$(LANE)/views.sha: $(LANE)/final.done FORCE
	@$(STAMP) $@ $(LANE)/final.done flow/pcs_lane/views.tcl flow/pcs_lane/views.sdc \
	  flow/common/liberty_note.tcl

$(LANE)/views.done: $(LANE)/views.sha
	$(STAGE) $@ $< bash -c '\
	  for corner in slow fast typical; do \
	    $(LANE_BACKEND_ORFS) run VIEW_CORNER=$$corner LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) \
	      RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  done && cp $(LANE_RESULTS)/6_final.gds $(LANE_VIEWS)/pcs_lane.gds'

# CI
# The lane through global placement, then the checks on the placed database: constraints
# that match nothing, unconstrained endpoints, macro placement and supply connections in each
# mode, and sign-off's early run on constraints and taps.
.PHONY: ci-pcs_lane
ci-pcs_lane: $(LANE)/report.done
	for mode in flow func shift; do \
	  $(LANE_ORFS) run CHECK_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/check_place.tcl \
	    RUN_LOG_NAME_STEM=3_check_$$mode; \
	done
	signoff run signoff/pcs_lane.toml --early $(LANE_RESULTS)/3_place.odb

.PHONY: clean-pcs_lane
clean-pcs_lane:
	rm -rf $(LANE)/results $(LANE)/logs $(LANE)/reports $(LANE)/objects $(LANE)/views $(LANE)/*.sha \
	  $(LANE)/*.done $(LANE)/*.commit

# TOP
-include flow/empoli_pcs/block.mk

# FUNCTIONAL ECO
include flow/eco.mk

# MODEL, OWN CHECKS AND CI
include model/model.mk
include tests/checks.mk
include tests/flat/flat.mk
include tests/power/power.mk
include flow/ci.mk

# HAND-OFF
# flow/handoff.mk runs as a make of its own, so that it reads the stages' stamps as plain files and
# never runs a stage. LANE_RUN and TOP_RUN name the lane's final run and the top's ECO run in the
# manifest (for example top-eco-2).
HANDOFF_POWER ?= $(DORMANT_POWER_BUILD)/final

.PHONY: handoff handoff-frozen release
# The release run (scripts/release.sh): release 1.2's stages from a clean checkout, their netlists
# against the released ones, the functional ECO of release 1.3 at both levels, each ECO
# configuration's sign-off run with --record and then with --release, the own checks of the
# edited design and the hand-off.
release:
	scripts/release.sh

# The hand-off of release 1.3: the edited lane and the top on its views
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(BUILD) \
	  HANDOFF_LANE_ORFS='$(LANE_ECO_BACKEND_ORFS)' HANDOFF_TOP_ORFS='$(TOP_LANE_ECO_ORFS)' \
	  HANDOFF_POWER=$(BUILD)/dormant_power_eco/final LANE_RUN=$(LANE_RUN) TOP_RUN=$(TOP_RUN) \
	  LANE_VIEWS=$(LANE_ECO_VIEWS) LANE_VIEWS_STAGE=$(LANE)/eco_views.done \
	  FINAL_pcs_lane=$(LANE_ECO_RESULTS) STAGE_pcs_lane=$(LANE)/eco.done \
	  FINAL_empoli_pcs=$(TOP_LANE_ECO_RESULTS) STAGE_empoli_pcs=$(TOP)/lane_eco.done \
	  MANIFEST_STAGES="pcs_lane/views=eco_views pcs_lane/final=eco empoli_pcs/eco_check=lane_eco"

# The hand-off of release 1.2's databases
handoff-frozen:
	$(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(BUILD) \
	  HANDOFF_LANE_ORFS='$(LANE_BACKEND_ORFS)' HANDOFF_TOP_ORFS='$(TOP_BACKEND_ORFS) FLOW_VARIANT=eco' \
	  HANDOFF_POWER=$(HANDOFF_POWER) LANE_RUN=$(LANE_RUN) TOP_RUN=$(TOP_RUN)
