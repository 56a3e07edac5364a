# CONTINUOUS INTEGRATION
.PHONY: ci ci-flow
ci: platform
	scripts/ci.sh

ci-flow: platform
	$(MAKE) --no-print-directory ci-pcs_lane
	$(MAKE) --no-print-directory ci-empoli_pcs
	signoff run signoff/empoli_pcs.toml --early $(TOP_RESULTS)/3_place.odb -D lane_views=$(TOP_LANE_VIEWS) \
	  --out $(BUILD)/ci/signoff_empoli_pcs_early
	$(MAKE) --no-print-directory check-scan

# SIGN-OFF
# Both levels from their RTL to GDS, the lane first, then the functional ECO of release 1.3 at both
# levels, the full sign-off run of each ECO configuration and the project's own checks on the
# edited design. It takes hours and runs outside CI. Release 1.2's own sign-off runs and checks
# stay available as pcs_lane-signoff, empoli_pcs-signoff and own-checks.
.PHONY: signoff own-checks
signoff: platform
	$(MAKE) --no-print-directory pcs_lane-views
	$(MAKE) --no-print-directory empoli_pcs-eco
	$(MAKE) --no-print-directory pcs_lane-eco-views
	$(MAKE) --no-print-directory pcs_lane-eco-signoff
	$(MAKE) --no-print-directory empoli_pcs-lane-eco
	$(MAKE) --no-print-directory empoli_pcs-eco-signoff
	$(MAKE) --no-print-directory own-checks-eco

own-checks:
	$(MAKE) --no-print-directory -k check-xprop check-scan-final vt-census-final check-flat-timing \
	  check-ir-share check-dormant-power check-lane-balance check-hold-count
