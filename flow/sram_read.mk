# ============================================================================
# sram_read.mk : SRAM read registers against DOUT, and read slack
# ============================================================================

SRAM_READ := $(BUILD)/checks/sram_read
SRAM_RUN   = $(PYTHON) tests/sram_read/run.py

.PHONY: check-sram-read check-eco-sram-read check-ovr-sram-read check-sram-read-bad

# ----------------------------------------------------------------------------
# Closed, ECO and overrange tops
# ----------------------------------------------------------------------------

# Each reads a routed database and sign-off's results for it, never rebuilds
check-sram-read:
	$(SRAM_RUN) --database $(BUILD)/frontage_ecr/12_eco.odb --signoff $(SIGNOFF_DIR)/frontage_ecr \
	  --out $(SRAM_READ)/frontage_ecr

check-eco-sram-read:
	$(SRAM_RUN) --database $(BUILD)/eco/frontage_ecr/eco.odb --signoff $(SIGNOFF_DIR)/frontage_ecr-eco \
	  --out $(SRAM_READ)/frontage_ecr-eco

# The metal-only change's functional mode reads its own SDC after the top's
check-ovr-sram-read:
	$(SRAM_RUN) --database $(BUILD)/ovr/frontage_ecr/ovr.odb --signoff $(SIGNOFF_DIR)/frontage_ecr-ovr \
	  --out $(SRAM_READ)/frontage_ecr-ovr \
	  --sdc constraints/frontage_ecr_func.sdc --sdc constraints/frontage_ecr_ovr_func.sdc

# ----------------------------------------------------------------------------
# Bad case
# ----------------------------------------------------------------------------

# One read register is moved 500 um from its pin in a copy of the closed
# top, and the check must fail on that register alone
check-sram-read-bad:
	$(SRAM_RUN) --database $(BUILD)/frontage_ecr/12_eco.odb --signoff $(SIGNOFF_DIR)/frontage_ecr \
	  --out $(SRAM_READ)/far_register --edit tests/cases/sram_read_far_register.py --expect-fail
