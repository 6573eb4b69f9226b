# ============================================================================
# sram_read.mk : SRAM read registers, read slack and clock order
# ============================================================================

SRAM_READ    := $(BUILD)/checks/sram_read
SRAM_OPTIONS ?=
SRAM_RUN      = $(PYTHON) tests/sram_read/run.py $(SRAM_OPTIONS)

.PHONY: check-sram-read check-eco-sram-read check-ovr-sram-read check-sram-read-bad \
        check-sram-read-far-bad check-sram-read-order-bad

# ----------------------------------------------------------------------------
# Closed, ECO and overrange tops
# ----------------------------------------------------------------------------

# Each reads a routed database and sign-off's results for it, never
# rebuilds, and fails when a macro's clock reaches A_CLK after that of any
# of its read registers at any of sign-off's corners, on the tree's own
# delays without the derates. SRAM_OPTIONS=--root DIR reads a build whose
# checkout has moved since its sign-off.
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
# Bad cases
# ----------------------------------------------------------------------------

check-sram-read-bad: check-sram-read-far-bad check-sram-read-order-bad

# One read register is moved 500 um from its pin in copies of the closed
# top, and the check must fail on that register alone
check-sram-read-far-bad:
	$(SRAM_RUN) --database $(BUILD)/frontage_ecr/12_eco.odb --signoff $(SIGNOFF_DIR)/frontage_ecr \
	  --out $(SRAM_READ)/far_register --edit tests/cases/sram_read_far_register.py --expect-fail

# One macro's clock buffer becomes a delay cell in copies of the closed top,
# and the clock order must fail on that macro alone
check-sram-read-order-bad:
	$(SRAM_RUN) --database $(BUILD)/frontage_ecr/12_eco.odb --signoff $(SIGNOFF_DIR)/frontage_ecr \
	  --out $(SRAM_READ)/late_macro --edit tests/cases/sram_read_late_macro.py --expect-fail
