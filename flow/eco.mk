# FUNCTIONAL ECO
# The release's RTL and scripts stay as they are, so that make rebuilds its databases. The change
# is a patch in eco/, applied here to a copy of the sources. The lane's routed database is edited
# from the frozen and the patched synthesis netlists in a variant of its own (eco), and the top
# takes the edited lane's views in a variant of its own (lane_eco), starting from its release ECO.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source: $(ECO)/source.done

$(ECO)/source.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py)) $(shell find tests/cases -type f | sort)

$(ECO)/source.done: $(ECO)/source.sha
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	cp $< $@

# NEW BENCH RUNS
# The patched bench's runs of the change, on the patched RTL. Sign-off's bench check runs the
# locked bench; these runs count there only for coverage and mutants.
ECO_BENCH_TESTS := cw_errors cw_errors_x1 cw_acquire cw_drop

.PHONY: eco-bench
eco-bench: $(ECO)/source.done
	cd $(ECO_SOURCE) && $(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(CURDIR)/$(BUILD)/bench_eco \
	  BENCH_TESTS="$(ECO_BENCH_TESTS)"

# LANE
LANE_ECO_RESULTS := $(LANE)/results/asap7/pcs_lane/eco
LANE_ECO_REPORTS := $(LANE)/reports/asap7/pcs_lane/eco
LANE_ECO_VIEWS := $(LANE)/eco_views
LANE_ECO_SOURCES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(LANE_SOURCES))
LANE_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/config.mk WORK_HOME=$(CURDIR)/$(LANE) \
  FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) LANE_SOURCES="$(LANE_ECO_SOURCES)"
LANE_ECO_BACKEND_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/pcs_lane/backend.mk WORK_HOME=$(CURDIR)/$(LANE) \
  FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) LANE_SOURCES="$(LANE_ECO_SOURCES)"
LANE_CELL_LEFS := $(addprefix $(PLATFORM_COPY)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeregfile_128x64.lef)
LANE_CELL_LIBS = $(wildcard $(PLATFORM_COPY)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

# The patch changes pcs_rx_cw_lock and pcs_rx_gearbox. Synthesis merges the lock state, the
# lock output and the stream's valid into one flop in both netlists, and named it stream_valid in
# the frozen one and cw_lock in the patched one: the routed lane's flop serves as the patched one.
LANE_ECO_SCOPE := u_rx_cw_lock. u_rx_gearbox.
LANE_ECO_RENAMED := u_rx_cw_lock.cw_lock=u_rx_cw_lock.stream_valid

.PHONY: pcs_lane-eco-synth pcs_lane-eco pcs_lane-eco-views pcs_lane-eco-signoff
pcs_lane-eco-synth: $(LANE)/eco_synth.done
pcs_lane-eco: $(LANE)/eco.done
pcs_lane-eco-views: $(LANE)/eco_views.done
pcs_lane-eco-signoff: $(LANE)/eco.done
	signoff run signoff/pcs_lane_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pcs_lane_eco

# The patched RTL with the frozen synthesis settings: the ECO's netlist for equivalence.
$(LANE)/eco_synth.sha: $(ECO)/source.done FORCE
	@$(STAMP) $@ $(PLATFORM_COPY)/ready $(LANE_SETTINGS) $(LANE_SDC) flow/common/synth.tcl \
	  $(LANE_ECO_SOURCES)

$(LANE)/eco_synth.done: $(LANE)/eco_synth.sha
	$(STAGE) $@ $< $(LANE_ECO_ORFS) do-yosys-canonicalize do-yosys
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|Chip area' $(LANE_ECO_REPORTS)/synth_stat.txt | tail -2

# The edit list, the edits on the routed lane, and its final report and GDS
$(LANE)/eco.sha: $(LANE)/final.done $(LANE)/eco_synth.done FORCE
	@$(STAMP) $@ $(LANE)/final.done $(LANE)/eco_synth.done flow/pcs_lane/eco_cones.py flow/pcs_lane/eco.tcl \
	  flow/pcs_lane/route_layers.tcl

$(LANE)/eco.done: $(LANE)/eco.sha
	$(STAGE) $@ $< bash -c '\
	  python3 flow/pcs_lane/eco_cones.py --frozen $(LANE_RESULTS)/1_2_yosys.v \
	    --patched $(LANE_ECO_RESULTS)/1_2_yosys.v --lef $(LANE_CELL_LEFS) --liberty $(LANE_CELL_LIBS) \
	    --macro fakeregfile_128x64 --scope $(LANE_ECO_SCOPE) --renamed $(LANE_ECO_RENAMED) \
	    --output $(LANE_ECO_RESULTS)/eco_edits.tcl && \
	  $(LANE_ECO_BACKEND_ORFS) NUM_CORES=8 ECO_BASE=$(CURDIR)/$(LANE_RESULTS) \
	    ECO_EDITS=$(CURDIR)/$(LANE_ECO_RESULTS)/eco_edits.tcl run \
	    RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
	  $(LANE_ECO_BACKEND_ORFS) do-6_report do-gds'

# Views of the edited lane, one corner a session, as for the release
$(LANE)/eco_views.sha: $(LANE)/eco.done FORCE
	@$(STAMP) $@ $(LANE)/eco.done flow/pcs_lane/views.tcl flow/pcs_lane/views.sdc flow/common/liberty_note.tcl

$(LANE)/eco_views.done: $(LANE)/eco_views.sha
	$(STAGE) $@ $< bash -c '\
	  for corner in slow fast typical; do \
	    $(LANE_ECO_BACKEND_ORFS) run VIEW_CORNER=$$corner LANE_VIEWS=$(CURDIR)/$(LANE_ECO_VIEWS) \
	      RUN_SCRIPT=$(CURDIR)/flow/pcs_lane/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  done && cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_VIEWS)/pcs_lane.gds'

# TOP
# The top's release ECO database on the edited lane's views, in a variant of its own, with its own
# final report and with a GDS that merges the edited lane's
TOP_LANE_ECO_RESULTS := $(TOP)/results/asap7/empoli_pcs/lane_eco
TOP_LANE_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/backend.mk WORK_HOME=$(CURDIR)/$(TOP) \
  FLOW_VARIANT=lane_eco NUM_CORES=$(NUM_CORES) LANE_VIEWS=$(CURDIR)/$(LANE_ECO_VIEWS)
LANE_ECO_VIEW_FILES := $(addprefix $(LANE_ECO_VIEWS)/,pcs_lane.lef pcs_lane.gds pcs_lane_slow.lib \
  pcs_lane_fast.lib pcs_lane_typical.lib)

.PHONY: empoli_pcs-lane-eco empoli_pcs-eco-signoff
empoli_pcs-lane-eco: $(TOP)/lane_eco.done
empoli_pcs-eco-signoff: $(TOP)/lane_eco.done
	signoff run signoff/empoli_pcs_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/empoli_pcs_eco

$(TOP)/lane_eco.sha: $(TOP)/eco_check.done $(LANE)/eco_views.done FORCE
	@$(STAMP) $@ $(TOP)/eco_check.done $(LANE)/eco_views.done $(LANE_ECO_VIEW_FILES) $(TOP_FLOW)/lane_eco.tcl \
	  $(TOP_FLOW)/route_layers.tcl

$(TOP)/lane_eco.done: $(TOP)/lane_eco.sha
	$(STAGE) $@ $< bash -c '\
	  $(TOP_LANE_ECO_ORFS) NUM_CORES=8 ECO_BASE=$(CURDIR)/$(TOP_ECO_RESULTS) run \
	    RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/lane_eco.tcl RUN_LOG_NAME_STEM=7_lane_eco && \
	  $(TOP_LANE_ECO_ORFS) do-6_report do-gds'

# OWN CHECKS OF THE EDITED DESIGN
# The project's own checks of the release, on the ECO's netlists, sign-off runs and views, each
# in a build folder of its own.
ECO_SIGNOFF_LANE := $(BUILD)/signoff/pcs_lane_eco
ECO_SIGNOFF_TOP := $(BUILD)/signoff/empoli_pcs_eco

.PHONY: own-checks-eco check-hold-count-eco vt-census-eco check-eco-bench-netlists check-eco-equiv
# The new runs on the final netlists of both levels. ECO_BENCH_LANE and ECO_BENCH_TOP may name
# release 1.2's netlists instead, on which the runs must fail.
ECO_BENCH_LANE ?= $(LANE_ECO_RESULTS)/6_final.v
ECO_BENCH_TOP ?= $(TOP_LANE_ECO_RESULTS)/6_final.v
ECO_BENCH_BUILD ?= $(BUILD)/bench_eco_netlists

check-eco-bench-netlists: $(ECO)/source.done
	FLOW_HOME=$(FLOW_HOME) tests/eco/run_eco_bench.sh $(ECO_SOURCE)/tb/empoli_pcs_tb.sv $(ECO_BENCH_LANE) \
	  $(ECO_BENCH_TOP) $(ECO_BENCH_BUILD) $(ECO_BENCH_TESTS)

own-checks-eco: $(ECO)/source.done
	$(MAKE) --no-print-directory -k \
	  check-xprop XPROP_ROOT=$(ECO_SOURCE) XPROP_BUILD=$(BUILD)/xprop_eco \
	  check-scan-final SCAN_LANE_RESULTS=$(LANE_ECO_RESULTS) SCAN_TOP_FINAL_RESULTS=$(TOP_LANE_ECO_RESULTS) \
	    SCAN_BUILD=$(BUILD)/scan_sim_eco \
	  check-flat-timing check-ir-share check-lane-balance FLAT_LANE_SIGNOFF=$(ECO_SIGNOFF_LANE) \
	    FLAT_TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) FLAT_BUILD=$(BUILD)/flat_eco LANE_VIEW_FOLDER=$(LANE_ECO_VIEWS) \
	  check-dormant-power DORMANT_POWER_TOP=$(ECO_SIGNOFF_TOP)/layout/final.v \
	    DORMANT_POWER_TOP_SPEF=$(ECO_SIGNOFF_TOP)/parasitics/SS.spef \
	    DORMANT_POWER_LANE=$(ECO_SIGNOFF_LANE)/layout/final.v \
	    DORMANT_POWER_LANE_SPEF=$(ECO_SIGNOFF_LANE)/parasitics/SS.spef DORMANT_POWER_BUILD=$(BUILD)/dormant_power_eco \
	  check-hold-count-eco vt-census-eco check-eco-bench-netlists check-eco-equiv

check-hold-count-eco:
	status=0; \
	scripts/hold_count.py --limit $(HOLD_LIMIT_LANE) $(LANE_ECO_RESULTS)/6_final.v || status=1; \
	scripts/hold_count.py --limit $(HOLD_LIMIT_TOP) $(TOP_LANE_ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

vt-census-eco:
	scripts/vt_census.py $(LANE_ECO_RESULTS)/6_final.v
	scripts/vt_census.py $(TOP_LANE_ECO_RESULTS)/6_final.v

# Sign-off's equivalence stops at a fixed conflict limit whatever the patience, and leaves some
# registers of the unchanged GF and BIP logic undecided, since the patched synthesis maps that
# logic otherwise than the release's. Each register that it lists as undecided is proved here.
check-eco-equiv:
	tests/equiv/prove_registers.sh $(LANE_ECO_RESULTS)/1_2_yosys.v $(LANE_ECO_RESULTS)/6_final.v \
	  $(ECO_SIGNOFF_LANE)/equiv/points.txt $(BUILD)/equiv_eco
