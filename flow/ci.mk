# CONTINUOUS INTEGRATION
.PHONY: ci ci-flow
ci: platform
	scripts/ci.sh

ci-flow: platform
	$(MAKE) --no-print-directory ci-pcs_lane
	$(MAKE) --no-print-directory ci-empoli_pcs
	signoff run signoff/empoli_pcs.toml --early $(TOP_RESULTS)/3_place.odb --out $(BUILD)/ci/signoff_empoli_pcs_early
	$(MAKE) --no-print-directory check-scan
