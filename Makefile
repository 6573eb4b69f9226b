# ============================================================================
# Makefile : frontage-ecr build from RTL to hand-off views
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
LEVELS  := ecr_corr frontage_ecr
THREADS ?= 3
PYTHON  ?= python3

export TMPDIR := /tmp

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PRECIOUS: $(BUILD)/%.sha
.PHONY: all synth FORCE

all: synth pnr route-ecr_corr route-frontage_ecr

# ============================================================================
# Content stamps
# ============================================================================

# build/LEVEL/STAGE.sha holds a hash of the stage's input files and settings
# and is rewritten only when that hash changes. A checkpoint depends on its
# stamp alone, so a stage is redone when its inputs change in content, never
# for their dates. Each stage names its files in STAGE_INPUTS_LEVEL_STAGE and
# its settings in STAGE_SETTINGS_LEVEL_STAGE.
$(BUILD)/%.sha: $$(STAGE_INPUTS_$$(subst /,_,$$*)) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAGE_SETTINGS_$(subst /,_,$*))"; \
	   sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

FORCE:

# ============================================================================
# Stages
# ============================================================================

include flow/synth.mk
-include flow/pnr.mk
-include flow/checks.mk
-include flow/signoff_checks.mk
-include flow/ci.mk
-include flow/route.mk
-include flow/views.mk
-include flow/eco.mk
-include flow/signoff.mk
