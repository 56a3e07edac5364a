# FLAT TIMING AND DROP SHARE
# Timing across the hierarchy in OpenSTA from both levels' sign-off outputs, and the static drop
# of both levels against the rail's budget. Each ends on 'N passed, M failed'.
BUILD ?= build
FLAT_LANE_SIGNOFF ?= $(BUILD)/signoff/pcs_lane
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/empoli_pcs
FLAT_BUILD ?= $(BUILD)/flat

.PHONY: check-flat-timing check-ir-share check-lane-balance view-flat-table flat-dev-top

# This release's targets: 75 ps of skew at SS, lanes within 10 ps of the top, hold of 5 ps. The
# specification's limits (100 ps, 30 ps, 0 ps) are the script's defaults.
FLAT_SKEW_LIMIT ?= 75
FLAT_LANE_LIMIT ?= 10
FLAT_HOLD_MIN ?= 5

check-flat-timing:
	FLAT_LANE=$(FLAT_LANE_SIGNOFF) FLAT_TOP=$(FLAT_TOP_SIGNOFF) FLAT_BUILD=$(FLAT_BUILD) \
	  FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_LANE_LIMIT=$(FLAT_LANE_LIMIT) FLAT_HOLD_MIN=$(FLAT_HOLD_MIN) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-ir-share:
	python3 scripts/ir_share.py $(FLAT_LANE_SIGNOFF) $(FLAT_TOP_SIGNOFF)

# LANE BALANCE
# Each lane's register arrival from the top alone and the lane's views, against the top's
# registers at each corner, and the same figures against flat timing.
LANE_VIEW_FOLDER ?= $(BUILD)/pcs_lane/views

check-lane-balance:
	status=0; for corner in SS FF; do \
	  LANE_BALANCE_CORNER=$$corner LANE_BALANCE_TOP=$(FLAT_TOP_SIGNOFF) LANE_BALANCE_VIEWS=$(LANE_VIEW_FOLDER) \
	    sta -no_init -no_splash -exit scripts/lane_balance.tcl || status=1; \
	done; exit $$status

view-flat-table:
	VIEW_FLAT_TOP=$(FLAT_TOP_SIGNOFF) VIEW_FLAT_LANE=$(FLAT_LANE_SIGNOFF) VIEW_FLAT_VIEWS=$(LANE_VIEW_FOLDER) \
	  VIEW_FLAT_BUILD=$(BUILD)/view_flat sta -no_init -no_splash -exit scripts/view_flat_table.tcl

# DEVELOPMENT TOP
# Before the top has a sign-off run, a placed database stands in for it:
#   make flat-dev-top FLAT_DEV_ODB=PLACED.odb
#   make check-flat-timing FLAT_TOP_SIGNOFF=$(FLAT_BUILD)/dev/empoli_pcs
FLAT_DEV_ODB ?=
FLAT_DEV_TOP ?= $(FLAT_BUILD)/dev/empoli_pcs

flat-dev-top:
	@test -n "$(FLAT_DEV_ODB)" || { echo "flat-dev-top: FLAT_DEV_ODB names no database" >&2; exit 1; }
	PLATFORM_DIR=$(BUILD)/platform/asap7_noslvt FLAT_DEV_ODB=$(FLAT_DEV_ODB) FLAT_DEV_TOP=$(FLAT_DEV_TOP) \
	  openroad -no_init -no_splash -threads 4 -exit tests/flat/dev_top.tcl
