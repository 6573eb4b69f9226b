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
# its settings in STAGE_SETTINGS_LEVEL_STAGE. Files named by their absolute
# path are written relative to the checkout, so that a checkout in another
# folder on the same build keeps its stamps.
$(BUILD)/%.sha: $$(STAGE_INPUTS_$$(subst /,_,$$*)) FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' "$(STAGE_SETTINGS_$(subst /,_,$*))"; \
	   sha256sum $(filter-out FORCE,$^) | sed 's|  $(CURDIR)/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# $(call stamped,FILE,INPUTS,SETTINGS) makes FILE depend on a stamp of
# INPUTS and SETTINGS alone: FILE.sha below the build folder, and
# $(BUILD)/stamps/NAME.sha for a file outside it, such as a picture.
stamp_file = $(if $(filter $(BUILD)/%,$(1)),$(1),$(BUILD)/stamps/$(notdir $(1))).sha
stamp_key  = $(subst /,_,$(patsubst $(BUILD)/%.sha,%,$(call stamp_file,$(1))))
# $(call stamp_of,NAME,INPUTS,SETTINGS) only defines the stamp NAME.sha, for
# a rule with several targets.
define stamp_of
STAGE_INPUTS_$(call stamp_key,$(1)) = $(2)
STAGE_SETTINGS_$(call stamp_key,$(1)) = $(3)
endef
define stamped
$(call stamp_of,$(1),$(2),$(3))
$(1): $(call stamp_file,$(1))
endef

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
-include flow/ovr.mk
-include flow/ovr_gds.mk
-include flow/sram_read.mk
-include flow/gates.mk
-include flow/signoff.mk
-include flow/power.mk
