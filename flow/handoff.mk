# HAND-OFF
# What chip integration receives, from each level's final database (the top's after its ECO).
# The Makefile runs this file as a make of its own, in which the stages' stamps are plain files:
# a missing one stops the hand-off with the command that makes it, and no stage is ever run.
SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
MAKEFLAGS += --no-builtin-rules
.SUFFIXES:
.DELETE_ON_ERROR:
.SECONDEXPANSION:

BUILD ?= build
HANDOFF := $(BUILD)/handoff
WORK := $(BUILD)/handoff_work
CORNERS := slow typical fast
MODES := func shift
RECORD = mkdir -p $(WORK) && echo "$$(git describe --always --dirty) $$(date -u '+%Y-%m-%d %H:%M') UTC" > $@

LANE := $(BUILD)/pcs_lane
TOP := $(BUILD)/empoli_pcs

# Each level's final database, the stamp of the stage that wrote it, the ORFS command that reads
# it, and the layer where the next level takes the supply. A functional ECO's hand-off names its
# own stages (flow/eco.mk).
LANE_VIEWS ?= $(LANE)/views
LANE_VIEWS_STAGE ?= $(LANE)/views.done
FINAL_pcs_lane ?= $(LANE)/results/asap7/pcs_lane/base
STAGE_pcs_lane ?= $(LANE)/final.done
ORFS_pcs_lane = $(HANDOFF_LANE_ORFS)
SUPPLY_pcs_lane := M5
CLOCKS_pcs_lane := clk

FINAL_empoli_pcs ?= $(TOP)/results/asap7/empoli_pcs/eco
STAGE_empoli_pcs ?= $(TOP)/eco_check.done
MANIFEST_STAGES ?=
ORFS_empoli_pcs = $(HANDOFF_TOP_ORFS)
SUPPLY_empoli_pcs := M9
CLOCKS_empoli_pcs := clk_lane clk_fabric

# The dormant power check's reports, one folder a corner, the slow corner first
HANDOFF_POWER ?= $(BUILD)/dormant_power/final
HANDOFF_POWER_CORNERS ?= slow=SS typical=TT
POWER_REPORTS := $(foreach corner,$(HANDOFF_POWER_CORNERS),$(foreach run,workload dormant,\
  $(HANDOFF_POWER)/$(lastword $(subst =, ,$(corner)))/$(run)/power.json))

LANE_VIEW_FILES := pcs_lane.gds pcs_lane.lef $(foreach corner,$(CORNERS),pcs_lane_$(corner).lib \
  pcs_lane_$(corner).latency)

.PHONY: all FORCE
all: $(HANDOFF)/manifest.txt
FORCE:

# MISSING INPUTS
$(STAGE_pcs_lane) $(LANE_VIEWS_STAGE) $(STAGE_empoli_pcs):
	@echo "handoff: $@ is missing: run the stage that writes it first" >&2; exit 1

$(FINAL_pcs_lane)/% $(FINAL_empoli_pcs)/% $(LANE_VIEWS)/%:
	@echo "handoff: $@ is missing: run the stage that writes it again" >&2; exit 1

$(POWER_REPORTS):
	@echo "handoff: $@ is missing: run make check-dormant-power first" >&2; exit 1

# LANE VIEWS
# The files that the top's flow reads, copied as they stand
$(WORK)/pcs_lane-views: $(LANE_VIEWS_STAGE) $(addprefix $(LANE_VIEWS)/,$(LANE_VIEW_FILES))
	mkdir -p $(HANDOFF)/pcs_lane
	for file in $(LANE_VIEW_FILES); do \
	  cp $(LANE_VIEWS)/$$file $(HANDOFF)/pcs_lane/$$file; \
	  cmp $(LANE_VIEWS)/$$file $(HANDOFF)/pcs_lane/$$file; \
	done
	$(RECORD)

# TOP VIEWS
# One Liberty view a corner, each in a session of its own and from the two clocks alone. The
# abstract comes from the slow corner's session.
$(WORK)/empoli_pcs-views: $(STAGE_empoli_pcs) $(addprefix $(FINAL_empoli_pcs)/,6_final.odb 6_final.spef 6_final.gds) \
  $(WORK)/pcs_lane-views flow/empoli_pcs/views.tcl flow/empoli_pcs/views.sdc flow/common/liberty_note.tcl
	mkdir -p $(HANDOFF)/empoli_pcs
	for corner in $(CORNERS); do \
	  $(ORFS_empoli_pcs) run VIEW_CORNER=$$corner TOP_VIEWS=$(CURDIR)/$(HANDOFF)/empoli_pcs \
	    RUN_SCRIPT=$(CURDIR)/flow/empoli_pcs/views.tcl RUN_LOG_NAME_STEM=8_handoff_views_$$corner; \
	done
	cp $(FINAL_empoli_pcs)/6_final.gds $(HANDOFF)/empoli_pcs/empoli_pcs.gds
	$(RECORD)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the final extraction.
$(WORK)/%-parasitics: $$(STAGE_$$*) $$(FINAL_$$*)/6_final.spef
	mkdir -p $(HANDOFF)/$*
	for corner in $(CORNERS); do cp $(FINAL_$*)/6_final.spef $(HANDOFF)/$*/$*_$$corner.spef; done
	$(RECORD)

# NETLISTS AND VT CENSUS
$(WORK)/%-netlists: $$(STAGE_$$*) $$(FINAL_$$*)/6_final.odb flow/common/handoff_netlists.tcl scripts/vt_census.py
	mkdir -p $(HANDOFF)/$*
	$(ORFS_$*) run HANDOFF_LEVEL_DIR=$(CURDIR)/$(HANDOFF)/$* \
	  RUN_SCRIPT=$(CURDIR)/flow/common/handoff_netlists.tcl RUN_LOG_NAME_STEM=8_handoff_netlists
	{ scripts/vt_census.py $(HANDOFF)/$*/$*.v; echo; scripts/vt_census.py $(HANDOFF)/$*/$*_physical.v; } \
	  > $(HANDOFF)/$*/vt_census.txt.part
	mv $(HANDOFF)/$*/vt_census.txt.part $(HANDOFF)/$*/vt_census.txt
	$(RECORD)

# CONSTRAINTS
# Each mode's constraints in a session of their own, on the layout at both timing corners
$(WORK)/%-constraints: $$(STAGE_$$*) $$(addprefix $$(FINAL_$$*)/,6_final.odb 6_final.spef) \
  $$(foreach mode,$(MODES),constraints/$$*.$$(mode).sdc) flow/common/handoff_sdc.tcl
	mkdir -p $(HANDOFF)/$*
	for mode in $(MODES); do \
	  $(ORFS_$*) run HANDOFF_SDC_SOURCE=$(CURDIR)/constraints/$*.$$mode.sdc \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$*/$*.$$mode.sdc \
	    RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=8_handoff_sdc_$$mode; \
	done
	$(RECORD)

# IDLE POWER
# Written on every run, since the reports can be swapped for older ones (HANDOFF_POWER).
$(WORK)/empoli_pcs-power: $(POWER_REPORTS) scripts/handoff.py FORCE
	mkdir -p $(HANDOFF)/empoli_pcs
	python3 scripts/handoff.py power $(foreach corner,$(HANDOFF_POWER_CORNERS),\
	  --corner $(firstword $(subst =, ,$(corner))) $(HANDOFF_POWER)/$(lastword $(subst =, ,$(corner)))) \
	  --limit-pct 12 --out $(HANDOFF)/empoli_pcs/idle_power.txt
	$(RECORD)

# CHECK AND MANIFEST
LEVEL_STEPS = $(addprefix $(WORK)/$(1)-,views parasitics netlists constraints)

$(WORK)/%-check: $$(call LEVEL_STEPS,$$*) scripts/handoff.py
	python3 scripts/handoff.py check $(HANDOFF)/$* --level $* --supply-layer $(SUPPLY_$*) \
	  $(addprefix --clock ,$(CLOCKS_$*))
	$(RECORD)

$(HANDOFF)/manifest.txt: $(WORK)/pcs_lane-check $(WORK)/empoli_pcs-check $(WORK)/empoli_pcs-power
	python3 scripts/handoff.py manifest --build $(BUILD) --handoff $(HANDOFF) --work $(WORK) \
	  --run pcs_lane/$(notdir $(basename $(STAGE_pcs_lane)))=$(LANE_RUN) \
	  --run empoli_pcs/$(notdir $(basename $(STAGE_empoli_pcs)))=$(TOP_RUN) $(addprefix --stage ,$(MANIFEST_STAGES)) --out $@
