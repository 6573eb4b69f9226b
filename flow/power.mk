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

# ----------------------------------------------------------------------------
# Estimate at a stage before routing
# ----------------------------------------------------------------------------

# The top's cells at a placed or clock tree stage (POWER_STAGE, 7_cts by
# default) with the workload's activity. Sign-off's power check simulates
# run test=workload on the stage's own netlist and then stops, since an
# unrouted database has no wires to extract; its activity file is what the
# estimate reads, and the target fails if the simulation wrote none.
POWER_STAGE ?= 7_cts
POWER_JUDGE := $(POWER_OUT)/judge

.PHONY: power-estimate

power-estimate: $(PNR_TOP)/$(POWER_STAGE).odb
	mkdir -p $(POWER_JUDGE)/frontage_ecr
	ln -sfn $(abspath $(PNR_CORR)) $(POWER_JUDGE)/ecr_corr
	JUDGE_IN=$< JUDGE_OUT=$(POWER_JUDGE)/frontage_ecr/$(POWER_STAGE).odb \
	  openroad -no_init -no_splash -exit -log $(POWER_JUDGE)/rename_$(POWER_STAGE).log flow/power_judge.tcl
	sed -e 's|^odb .*|odb   = "$(POWER_JUDGE)/frontage_ecr/$(POWER_STAGE).odb"|' \
	  signoff/frontage_ecr.toml > $(POWER_JUDGE)/frontage_ecr_$(POWER_STAGE).toml
	-signoff run $(POWER_JUDGE)/frontage_ecr_$(POWER_STAGE).toml -j 3 --only power \
	  --out $(POWER_JUDGE)/power_$(POWER_STAGE) > $(POWER_JUDGE)/power_$(POWER_STAGE).log 2>&1
	test -s $(POWER_JUDGE)/power_$(POWER_STAGE)/activity/activity.tcl
	PNR_LEVEL=frontage_ecr PNR_BUILD=$(POWER_JUDGE) PNR_SDC=constraints/frontage_ecr_func.sdc \
	  PNR_STAGE=$(POWER_STAGE) PNR_ACTIVITY=$(POWER_JUDGE)/power_$(POWER_STAGE)/activity/activity.tcl \
	  PNR_POWER_TABLE=$(POWER_JUDGE)/estimate_$(POWER_STAGE).tsv \
	  openroad -no_init -no_splash -threads 4 -exit -log $(POWER_JUDGE)/estimate_$(POWER_STAGE).log \
	  flow/power_estimate.tcl
