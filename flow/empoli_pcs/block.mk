TOP := $(BUILD)/empoli_pcs
TOP_RESULTS := $(TOP)/results/asap7/empoli_pcs/base
TOP_REPORTS := $(TOP)/reports/asap7/empoli_pcs/base
TOP_FLOW := flow/empoli_pcs
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(TOP) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES)

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SETTINGS := flow/common/platform.mk flow/common/synth.mk $(TOP_FLOW)/config.mk
TOP_SDC := constraints/empoli_pcs.func.sdc constraints/empoli_pcs.shift.sdc $(TOP_FLOW)/flow.sdc

# The top is floorplanned and placed on views of the lane's placed database, which has the routed
# lane's outline and pins, so that it does not wait for the lane's routing. From the clock tree on
# it reads the routed lane's hand-off views, whose clock latency the tree is balanced against. The
# top reads the lane's results as files and never runs the lane's stages itself.
LANE_PLACED := $(LANE_RESULTS)/3_place.odb
LANE_NETLIST := $(LANE_RESULTS)/1_2_yosys.v
TOP_LANE_VIEWS := $(TOP)/lane_views
TOP_LANE_VIEWS_DONE := $(TOP)/lane_views.done
TOP_LANE_VIEW_FILES := $(addprefix $(TOP_LANE_VIEWS)/,pcs_lane.lef pcs_lane_slow.lib pcs_lane_fast.lib \
  pcs_lane_typical.lib)
TOP_ROUTED_VIEWS := $(LANE)/views
TOP_ROUTED_VIEW_FILES := $(addprefix $(TOP_ROUTED_VIEWS)/,pcs_lane.lef pcs_lane_slow.lib pcs_lane_fast.lib \
  pcs_lane_typical.lib pcs_lane_slow.latency pcs_lane_fast.latency pcs_lane_slow.latency_slew \
  pcs_lane_fast.latency_slew pcs_lane_slow.latest)

$(TOP_ROUTED_VIEWS)/pcs_lane_slow.latency:
	@echo "$@ is missing: run make pcs_lane-views first" >&2; exit 1

$(LANE_PLACED) $(LANE_NETLIST):
	@echo "$@ is missing: run make pcs_lane-place first" >&2; exit 1

.PHONY: empoli_pcs-synth empoli_pcs-lane-views empoli_pcs-floorplan empoli_pcs-place \
  empoli_pcs-report
empoli_pcs-synth: $(TOP)/synth.done
empoli_pcs-lane-views: $(TOP)/lane_views.done
empoli_pcs-floorplan: $(TOP)/floorplan.done
empoli_pcs-place: $(TOP)/place.done
empoli_pcs-report: $(TOP)/report.done

# SYNTHESIS
# The lanes are black boxes here, so the top's netlist does not wait for the lane. The platform
# copy is read as it stands (make platform builds it).
$(TOP)/synth.sha: FORCE
	@$(STAMP) $@ $(PLATFORM_COPY)/ready $(TOP_SETTINGS) flow/common/synth.tcl \
	  $(TOP_FLOW)/synth_lanes.tcl $(TOP_RTL)

$(TOP)/synth.done: $(TOP)/synth.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' $(TOP_REPORTS)/synth_stat.txt | tail -2
	cp $< $@

# LANE VIEWS
# The lane's database is copied only once it has been left alone for a minute (the step waits up to
# five minutes for that), and compared after, so that a lane stage that is writing it is never read
# half-way. One session for each corner, so that each view keeps its own clock-to-output.
$(TOP)/lane_views.sha: $(LANE_PLACED) FORCE
	@$(STAMP) $@ $(LANE_PLACED) $(TOP_FLOW)/lane_views.tcl flow/pcs_lane/views.sdc

$(TOP)/lane_views.done: $(TOP)/lane_views.sha
	mkdir -p $(TOP)/lane_views
	for attempt in $$(seq 30); do \
	  [ $$(( $$(date +%s) - $$(stat -c %Y $(LANE_PLACED)) )) -gt 60 ] && break; \
	  sleep 10; \
	done
	test $$(( $$(date +%s) - $$(stat -c %Y $(LANE_PLACED)) )) -gt 60 \
	  || { echo "$(LANE_PLACED) is still being written after five minutes" >&2; exit 1; }
	cp $(LANE_PLACED) $(TOP)/lane_views/pcs_lane_placed.odb
	cmp $(LANE_PLACED) $(TOP)/lane_views/pcs_lane_placed.odb
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run VIEW_CORNER=$$corner LANE_ODB=$(CURDIR)/$(TOP)/lane_views/pcs_lane_placed.odb \
	    LANE_VIEWS=$(CURDIR)/$(TOP)/lane_views RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/lane_views.tcl \
	    RUN_LOG_NAME_STEM=0_lane_views_$$corner; \
	done
	cp $< $@

# FLOORPLAN
$(TOP)/floorplan.sha: $(TOP)/synth.done $(TOP_LANE_VIEWS_DONE) FORCE
	@$(STAMP) $@ $(TOP)/synth.done $(TOP_LANE_VIEW_FILES) $(TOP_SDC) flow/common/scan.tcl \
	  $(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl scan_swap.tcl macros.tcl taps.tcl clock_gates.tcl \
	  pdn.tcl)

# Synthesis does not read the SDC, so a change of constraints refreshes the netlist's copy here
# and redoes the stages from the floorplan on.
$(TOP)/floorplan.done: $(TOP)/floorplan.sha
	cp $(TOP_FLOW)/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) do-1_synth do-floorplan
	cp $< $@

# PLACEMENT
$(TOP)/place.sha: $(TOP)/floorplan.done FORCE
	@$(STAMP) $@ $(TOP)/floorplan.done flow/common/scan_groups.tcl $(TOP_FLOW)/scan_stitch.tcl \
	  $(TOP_FLOW)/supplies.tcl

$(TOP)/place.done: $(TOP)/place.sha
	$(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) do-place
	cp $< $@

# REPORT
# Slow-corner timing of the placed top in both modes, and its picture for the runs record
$(TOP)/report.sha: $(TOP)/place.done FORCE
	@$(STAMP) $@ $(TOP)/place.done $(TOP_FLOW)/report_place.tcl $(TOP_FLOW)/picture.tcl

$(TOP)/report.done: $(TOP)/report.sha
	for mode in func shift; do \
	  $(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) run REPORT_MODE=$$mode \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=3_report_$$mode; \
	done
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/picture.tcl RUN_LOG_NAME_STEM=3_picture \
	  PICTURE=$(CURDIR)/runs/empoli_pcs_place.png
	flow/common/shrink_picture.sh runs/empoli_pcs_place.png
	cp $< $@

# CLOCK TREE, ROUTING AND FINISHING
# The back-end stages read the placement settings and the back-end settings on top.
TOP_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/backend.mk WORK_HOME=$(CURDIR)/$(TOP) \
  FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(CURDIR)/$(TOP_ROUTED_VIEWS)

.PHONY: empoli_pcs-cts empoli_pcs-grt empoli_pcs-route empoli_pcs-final empoli_pcs-route-report \
  empoli_pcs-eco empoli_pcs-signoff
empoli_pcs-eco: $(TOP)/eco_check.done
empoli_pcs-cts: $(TOP)/cts.done
empoli_pcs-grt: $(TOP)/grt.done
empoli_pcs-route: $(TOP)/route.done
empoli_pcs-final: $(TOP)/final.done
empoli_pcs-route-report: $(TOP)/route_report.done

$(TOP)/cts.sha: $(TOP)/place.done $(TOP_ROUTED_VIEWS)/pcs_lane_slow.latency FORCE
	@$(STAMP) $@ $(TOP)/place.done $(TOP_ROUTED_VIEW_FILES) flow/common/clock_groups.tcl flow/common/scan.tcl \
	  flow/common/scan_groups.tcl \
	  $(addprefix $(TOP_FLOW)/,backend.mk flow.sdc cts_prepare.tcl cts_repair.tcl lane_arrival.tcl)

$(TOP)/cts.done: $(TOP)/cts.sha
	$(STAGE) $@ $< $(TOP_BACKEND_ORFS) do-cts

# Global route ends the run when it overflows, before any detailed routing.
$(TOP)/grt.sha: $(TOP)/cts.done FORCE
	@$(STAMP) $@ $(TOP)/cts.done $(TOP_FLOW)/backend.mk $(TOP_FLOW)/route_layers.tcl

$(TOP)/grt.done: $(TOP)/grt.sha
	$(STAGE) $@ $< $(TOP_BACKEND_ORFS) do-5_1_grt

$(TOP)/route.sha: $(TOP)/grt.done FORCE
	@$(STAMP) $@ $(TOP)/grt.done

# Detailed routing is most of the top's run time and the machine is otherwise idle then, so it
# takes eight threads, pinned like every other stage's four.
$(TOP)/route.done: $(TOP)/route.sha
	$(STAGE) $@ $< $(TOP_BACKEND_ORFS) NUM_CORES=8 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS with the lanes' layout merged in
$(TOP)/final.sha: $(TOP)/route.done FORCE
	@$(STAMP) $@ $(TOP)/route.done $(TOP_ROUTED_VIEWS)/pcs_lane.gds $(TOP_FLOW)/layer_rc.tcl

$(TOP)/final.done: $(TOP)/final.sha
	$(STAGE) $@ $< $(TOP_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Routed picture and report excerpts for the runs record
$(TOP)/route_report.sha: $(TOP)/final.done FORCE
	@$(STAMP) $@ $(TOP)/final.done $(TOP_FLOW)/picture_route.tcl

$(TOP)/route_report.done: $(TOP)/route_report.sha
	$(STAGE) $@ $< bash -c '\
	  QT_QPA_PLATFORM=offscreen $(TOP_BACKEND_ORFS) run OPENROAD_CMD="openroad -gui -exit" \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/picture_route.tcl RUN_LOG_NAME_STEM=6_picture \
	    PICTURE=$(CURDIR)/runs/empoli_pcs_route.png && \
	  flow/common/shrink_picture.sh runs/empoli_pcs_route.png && \
	  sed -n "/Routing resources analysis/,/Total wirelength/p" $(TOP)/logs/asap7/empoli_pcs/base/5_1_grt.log \
	    > runs/empoli_pcs_route_congestion.txt'

# ECO
# The last slew and hold misses are mended on the routed database in a variant of its own, which
# then gets its own final report and GDS. Sign-off reads that variant.
TOP_ECO_RESULTS := $(TOP)/results/asap7/empoli_pcs/eco

$(TOP)/eco.sha: $(TOP)/final.done FORCE
	@$(STAMP) $@ $(TOP)/final.done $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_slew.tcl $(TOP_FLOW)/route_layers.tcl \
	  $(TOP_FLOW)/lane_arrival.tcl \
	  flow/common/clock_groups.tcl \
	  $(TOP_ROUTED_VIEW_FILES)

$(TOP)/eco.done: $(TOP)/eco.sha
	$(STAGE) $@ $< bash -c '\
	  $(TOP_BACKEND_ORFS) NUM_CORES=8 FLOW_VARIANT=eco ECO_BASE=$(CURDIR)/$(TOP_RESULTS) run \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=eco do-6_report do-gds'

# The router's own check, which sign-off runs afresh, on the ECO's layout: the nets of any marker are
# routed again, and the final report and GDS written once more.
$(TOP)/eco_check.sha: $(TOP)/eco.done FORCE
	@$(STAMP) $@ $(TOP)/eco.done $(TOP_FLOW)/eco_markers.tcl $(TOP_FLOW)/eco_hold.tcl $(TOP_FLOW)/eco_slew.tcl \
	  $(TOP_FLOW)/route_layers.tcl

$(TOP)/eco_check.done: $(TOP)/eco_check.sha
	$(STAGE) $@ $< bash -c '\
	  $(TOP_BACKEND_ORFS) NUM_CORES=8 FLOW_VARIANT=eco run \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco_markers.tcl RUN_LOG_NAME_STEM=7_eco_markers && \
	  $(TOP_BACKEND_ORFS) FLOW_VARIANT=eco do-6_report do-gds'

empoli_pcs-signoff: $(TOP)/eco_check.done
	signoff run signoff/empoli_pcs.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/empoli_pcs

# CHECKS
# The floorplan and scan targets on both placed levels, each under its own flow's settings (the
# lane's in a folder of the top's, so that the lane's build is only read), the Vt census and hold
# buffer count of the netlists, and the top's constraints in each mode on its placed database.
.PHONY: check-floorplan vt-census vt-census-final check-hold-count ci-empoli_pcs
check-floorplan: $(LANE_PLACED) $(TOP)/place.done
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk \
	  WORK_HOME=$(CURDIR)/$(TOP)/check_pcs_lane FLOW_VARIANT=base run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_RESULTS=$(CURDIR)/$(LANE_RESULTS)
	$(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_RESULTS=$(CURDIR)/$(TOP_RESULTS)

vt-census: $(LANE_NETLIST) $(TOP)/report.done
	scripts/vt_census.py $(LANE_RESULTS)/1_2_yosys.v
	scripts/vt_census.py $(TOP_RESULTS)/1_2_yosys.v
	scripts/vt_census.py $(TOP_RESULTS)/3_place.v
	scripts/vt_census.py $(TOP_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.v

vt-census-final:
	scripts/vt_census.py $(LANE_RESULTS)/6_final.v
	scripts/vt_census.py $(TOP_RESULTS)/6_final.v
	scripts/vt_census.py $(TOP_ECO_RESULTS)/6_final.v

# This release's target for the lane's hold buffers
HOLD_LIMIT_LANE ?= 1200
# This release's target for the top's own hold buffers, the lanes being black boxes there
HOLD_LIMIT_TOP ?= 1700

# Both levels are counted even when the lane fails, so that one run reports both.
check-hold-count:
	status=0; \
	scripts/hold_count.py --limit $(HOLD_LIMIT_LANE) $(LANE_RESULTS)/6_final.v || status=1; \
	scripts/hold_count.py --limit $(HOLD_LIMIT_TOP) $(TOP_ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

ci-empoli_pcs: $(TOP)/report.done check-floorplan vt-census
	for mode in func shift; do \
	  $(TOP_ORFS) LANE_VIEWS=$(CURDIR)/$(TOP_LANE_VIEWS) run CHECK_MODE=$$mode \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/check_place.tcl RUN_LOG_NAME_STEM=3_check_$$mode; \
	done

.PHONY: clean-empoli_pcs
clean-empoli_pcs:
	rm -rf $(TOP)/results $(TOP)/logs $(TOP)/reports $(TOP)/objects $(TOP)/lane_views $(TOP)/*.sha \
	  $(TOP)/*.done $(TOP)/*.commit
