# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

CI_OUT     := $(BUILD)/ci
CI_THREADS ?= 8

.PHONY: ci ci-model ci-function ci-layout ci-checks

ci: ci-model ci-checks ci-function ci-layout

# Reference model self-checks
ci-model:
	$(PYTHON) -m model.selfcheck

# Bench and mutants at both levels, the partition first, and coverage of
# the whole RTL
ci-function:
	signoff run signoff/ecr_corr.toml --only lock,design,bench,mutants \
	  --out $(CI_OUT)/function_ecr_corr -j $(CI_THREADS)
	signoff run signoff/frontage_ecr.toml --only lock,design,bench,mutants,coverage \
	  --out $(CI_OUT)/function_frontage_ecr -j $(CI_THREADS)

# The partition through global placement and the top through its power
# grid, each followed by its early sign-off. ci-floorplan-top rebuilds the
# partition's folder, so the partition is judged before it runs.
ci-layout:
	$(MAKE) --no-print-directory ci-place
	signoff run signoff/ecr_corr.toml --early $(CI_PNR)/ecr_corr/4_gpl.odb \
	  --out $(CI_OUT)/early_ecr_corr -j $(CI_THREADS)
	$(MAKE) --no-print-directory ci-floorplan-top
	signoff run signoff/frontage_ecr.toml --early $(CI_PNR)/frontage_ecr/synth.v \
	  --out $(CI_OUT)/early_frontage_ecr -j $(CI_THREADS)
	$(PYTHON) tests/test_check_floorplan.py

# Own checks that need no layout
ci-checks:
	$(MAKE) --no-print-directory check-xprop
	$(MAKE) --no-print-directory power-breakdown-bad
	$(PYTHON) tests/test_pad_list.py
	$(PYTHON) tests/views/test_views_model.py
	$(PYTHON) tests/views/test_liberty_slew_tables.py
