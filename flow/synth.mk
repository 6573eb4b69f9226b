# ============================================================================
# synth.mk : Yosys synthesis of both levels
# ============================================================================

.PHONY: synth $(addprefix synth-,$(LEVELS))

# RTL lists, in compile order, from each level's design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

SYNTH_FILES_frontage_ecr := $(call design_files,design.json)
SYNTH_FILES_ecr_corr     := $(call design_files,designs/ecr_corr.json)

# The partition is hardened on its own and stands in the top as a black box
SYNTH_BLACKBOXES_frontage_ecr := ecr_corr
SYNTH_BLACKBOXES_ecr_corr     :=

STAGE_INPUTS_frontage_ecr_synth   = flow/synth.tcl $(SYNTH_FILES_frontage_ecr)
STAGE_INPUTS_ecr_corr_synth       = flow/synth.tcl $(SYNTH_FILES_ecr_corr)
STAGE_SETTINGS_frontage_ecr_synth = $(SYNTH_BLACKBOXES_frontage_ecr)
STAGE_SETTINGS_ecr_corr_synth     = $(SYNTH_BLACKBOXES_ecr_corr)

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

# Netlist, cell report and log of one level
$(BUILD)/%/synth.v: $(BUILD)/%/synth.sha
	SYNTH_LEVEL=$* SYNTH_OUT=$(@D) SYNTH_FILES="$(SYNTH_FILES_$*)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" SYNTH_THREADS=$(THREADS) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl
