# ============================================================================
# checks.mk : reset and scan checks of the RTL and stitched netlists
# ============================================================================

CHECKS_BUILD    := $(BUILD)/checks
CHECKS_DATABASE ?= $(or $(PNR_BUILD),$(BUILD))

.PHONY: check-xprop check-scan check-scan-bad

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# The first run also proves the bench's Icarus rewrites of the RTL equal to
# it. The second removes one output register's reset and must fail.
check-xprop:
	$(PYTHON) tests/xprop/run.py --build $(CHECKS_BUILD)/xprop --prove
	$(PYTHON) tests/xprop/run.py --build $(CHECKS_BUILD)/xprop_bad \
	  --patch tests/cases/xprop_no_reset.patch --expect-fail

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Reads copies of the latest stitched databases and never rebuilds them
check-scan:
	$(PYTHON) tests/scan/run.py --build $(CHECKS_DATABASE) --out $(CHECKS_BUILD)/scan

# One chain link of the partition is opened, and the check must fail
check-scan-bad:
	$(PYTHON) tests/scan/run.py --build $(CHECKS_DATABASE) --out $(CHECKS_BUILD)/scan_bad \
	  --level ecr_corr --edit tests/cases/scan_break_chain.py --expect-fail
