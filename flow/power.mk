# ============================================================================
# power.mk : sign-off power by unit and cell kind
# ============================================================================

POWER_LEVELS      := ecr_corr frontage_ecr frontage_ecr-eco frontage_ecr-ovr
POWER_OUT         := $(BUILD)/power
POWER_CASES       := tests/cases/power_breakdown
POWER_BAD         := unknown_column missing_column unreadable_power short_line wrong_total \
                     unplaced_instance floating
POWER_SIGNOFF_DIR ?=
POWER_PARTITION   ?=
POWER_OUTPUT      ?=
POWER_LABEL       ?=
POWER_RUN          = $(PYTHON) flow/power_breakdown.py

.PHONY: power-breakdown power-breakdown-bad

# ----------------------------------------------------------------------------
# Sign-off's levels
# ----------------------------------------------------------------------------

# Every level of build/signoff, or the one folder POWER_SIGNOFF_DIR, written
# to POWER_OUTPUT if given and titled with POWER_LABEL. A top takes the
# partition's power from ecr_corr beside it unless POWER_PARTITION names
# another sign-off folder.
power-breakdown:
ifneq ($(POWER_SIGNOFF_DIR),)
	$(POWER_RUN) $(POWER_SIGNOFF_DIR) $(if $(POWER_PARTITION),--partition $(POWER_PARTITION)) \
	  $(if $(POWER_LABEL),--label "$(POWER_LABEL)") \
	  --output $(or $(POWER_OUTPUT),$(POWER_OUT)/$(notdir $(patsubst %/,%,$(POWER_SIGNOFF_DIR))).rst)
else
	for level in $(POWER_LEVELS); do \
	  $(POWER_RUN) $(BUILD)/signoff/$$level --output $(POWER_OUT)/$$level.rst || exit 1; \
	done
endif

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# The small level of the cases must pass, and each bad input must be refused
# with its reason of reasons.txt. A case is an instances file read with that
# level's netlist, or a level folder of its own.
power-breakdown-bad:
	@mkdir -p $(POWER_OUT)/bad
	$(POWER_RUN) $(POWER_CASES)/signoff > $(POWER_OUT)/bad/good.rst
	@failed=0; \
	for case in $(POWER_BAD); do \
	  if [ -f $(POWER_CASES)/$$case.tsv ]; then \
	    input="$(POWER_CASES)/signoff --instances $(POWER_CASES)/$$case.tsv"; \
	  else \
	    input=$(POWER_CASES)/$$case; \
	  fi; \
	  reason=$$(sed -n "s/^$$case  *//p" $(POWER_CASES)/reasons.txt); \
	  error=$(POWER_OUT)/bad/$$case.err; \
	  if [ -z "$$reason" ]; then \
	    echo "$$case: no reason in $(POWER_CASES)/reasons.txt"; failed=1; \
	  elif $(POWER_RUN) $$input > /dev/null 2> $$error; then \
	    echo "$$case: passed, but must be refused"; failed=1; \
	  elif ! grep -qF -- "$$reason" $$error; then \
	    echo "$$case: refused for another reason: $$(cat $$error)"; failed=1; \
	  else \
	    echo "$$case: refused, $$(cat $$error)"; \
	  fi; \
	done; \
	exit $$failed
