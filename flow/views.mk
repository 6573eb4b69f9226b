# ============================================================================
# views.mk : pad list and hand-off views of both levels
# ============================================================================

# The views read stage outputs that already exist and never rebuild the
# layout. Each source is named by its absolute path, for which no stage
# rule exists, so a missing one stops the run with its name. Each view
# depends on a stamp of its sources' content, so a changed source renews
# it and a newer date alone does not. VIEWS_DB, VIEWS_GDS and VIEWS_NAME point the top's
# views at another database, such as the late change's.

VIEWS_OUT      := $(BUILD)/views
VIEWS_NAME     ?= frontage_ecr
VIEWS_DB       ?= $(BUILD)/frontage_ecr/12_eco.odb
VIEWS_GDS      ?= $(dir $(VIEWS_DB))final.gds
VIEWS_EXTRA_SDC ?=
VIEWS_CORNERS  := slow typ fast
VIEWS_OPENROAD := nice -n 5 openroad -no_init -no_splash -threads 1 -exit
PAD_LIST       := doc/pad_list.csv

VIEWS_TOP      := $(VIEWS_OUT)/$(VIEWS_NAME)
VIEWS_CORR     := $(VIEWS_OUT)/ecr_corr
VIEWS_CORR_DIR := $(BUILD)/ecr_corr

.PHONY: views views-top views-ecr_corr views-eco views-ovr pad-list check-views-model check-views-model-bad

views: views-top views-ecr_corr views-eco views-ovr

# The late change's database gets the same views as the closed one, and so
# does the metal-only change's, whose functional SDC adds its read bound
views-eco:
	$(MAKE) --no-print-directory views-top VIEWS_NAME=frontage_ecr-eco VIEWS_DB=$(BUILD)/eco/frontage_ecr/eco.odb

views-ovr:
	$(MAKE) --no-print-directory views-top VIEWS_NAME=frontage_ecr-ovr VIEWS_DB=$(BUILD)/ovr/frontage_ecr/ovr.odb \
	  VIEWS_EXTRA_SDC=constraints/frontage_ecr_ovr_func.sdc

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

VIEWS_SOURCES := $(abspath $(VIEWS_DB) $(VIEWS_GDS) \
  $(VIEWS_CORR_DIR)/final.odb $(VIEWS_CORR_DIR)/final.gds $(VIEWS_CORR_DIR)/ecr_corr.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CORR_DIR)/ecr_corr_$(corner).lib))

$(VIEWS_SOURCES):
	@echo "views: $@ is missing, and the views never build the layout" >&2
	@false

# Level, database, folder, step and settings of one OpenROAD session
define views_openroad
@mkdir -p $(3) $(VIEWS_OUT)/logs
PNR_LEVEL=$(1) PNR_BUILD=$(BUILD) VIEWS_DB=$(2) VIEWS_OUT=$(3) VIEWS_STEP=$(4) $(5) \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/$(notdir $(3))_$(6).log 2>&1 \
	  || { tail $(VIEWS_OUT)/logs/$(notdir $(3))_$(6).log; false; }
endef

# ----------------------------------------------------------------------------
# Pad list
# ----------------------------------------------------------------------------

# The committed list is written again from the database in VIEWS_DB
pad-list: $(abspath $(VIEWS_DB)) flow/pad_list.py
	openroad -python -no_init -no_splash -exit flow/pad_list.py $(VIEWS_DB) $(PAD_LIST)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

views-top: $(addprefix $(VIEWS_TOP)/frontage_ecr,.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef)) $(VIEWS_TOP)/pad_list.csv

VIEWS_SCRIPTS := flow/views.tcl flow/spef_corner.tcl flow/pnr_libs.tcl

$(eval $(call stamped,$(VIEWS_TOP)/frontage_ecr.gds,$(abspath $(VIEWS_GDS)),))
$(eval $(call stamped,$(VIEWS_TOP)/frontage_ecr.v,$(abspath $(VIEWS_DB)) $(VIEWS_SCRIPTS),abstract))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call stamped,$(VIEWS_TOP)/frontage_ecr_$(corner).lib, \
  $(abspath $(VIEWS_DB) $(VIEWS_CORR_DIR)/ecr_corr_$(corner).lib) $(VIEWS_SCRIPTS) \
  constraints/frontage_ecr_func.sdc flow/views_model.py,$(corner))))
$(eval $(call stamped,$(VIEWS_TOP)/frontage_ecr_func.sdc,constraints/frontage_ecr_func.sdc $(VIEWS_EXTRA_SDC),))
$(eval $(call stamped,$(VIEWS_TOP)/frontage_ecr_shift.sdc,constraints/frontage_ecr_shift.sdc,))
$(eval $(call stamped,$(VIEWS_TOP)/pad_list.csv,$(abspath $(VIEWS_DB)) flow/pad_list.py,))

$(VIEWS_TOP)/frontage_ecr.gds:
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_TOP)/frontage_ecr.v:
	$(call views_openroad,frontage_ecr,$(VIEWS_DB),$(@D),abstract,VIEWS_LEF=1,abstract)

$(VIEWS_TOP)/frontage_ecr.lef: $(VIEWS_TOP)/frontage_ecr.v ;

# The top's model reads the partition's model of the same corner
$(VIEWS_TOP)/frontage_ecr_%.lib:
	$(call views_openroad,frontage_ecr,$(VIEWS_DB),$(@D),corner, \
	  PNR_CORNER=$* VIEWS_SDC=constraints/frontage_ecr_func.sdc,$*)
	$(PYTHON) flow/views_model.py $(@D)/frontage_ecr_$*_written.lib $@
	rm $(@D)/frontage_ecr_$*_written.lib

$(VIEWS_TOP)/frontage_ecr_%.spef: $(VIEWS_TOP)/frontage_ecr_%.lib ;

$(VIEWS_TOP)/frontage_ecr_%.sdc:
	@mkdir -p $(@D)
	cat constraints/frontage_ecr_$*.sdc $(if $(filter func,$*),$(VIEWS_EXTRA_SDC)) > $@

$(VIEWS_TOP)/pad_list.csv:
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	openroad -python -no_init -no_splash -exit flow/pad_list.py $(VIEWS_DB) $@ \
	  > $(VIEWS_OUT)/logs/$(VIEWS_NAME)_pad_list.log 2>&1 \
	  || { tail $(VIEWS_OUT)/logs/$(VIEWS_NAME)_pad_list.log; false; }

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# The top's timing models, read back in a wrapper, against the database
# that they came from
VIEWS_CHECK  := $(BUILD)/views_check/$(VIEWS_NAME)
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/frontage_ecr_$(corner).lib) \
  $(VIEWS_TOP)/frontage_ecr_func.sdc

check-views-model: $(VIEWS_MODELS)
	$(PYTHON) tests/views/model_check.py --views $(VIEWS_TOP) --database $(VIEWS_DB) \
	  --build $(BUILD) --out $(VIEWS_CHECK)/model

# The writer's host_clk arcs of release 1.0 must be refused, and models with
# host_clk 100 ps late must fail the readback
check-views-model-bad: $(VIEWS_MODELS)
	$(PYTHON) tests/views/test_views_model.py
	$(PYTHON) tests/cases/views_model_host_clk_late.py $(VIEWS_TOP) $(VIEWS_CHECK)/host_clk_late
	$(PYTHON) tests/views/model_check.py --views $(VIEWS_TOP) --database $(VIEWS_DB) \
	  --build $(BUILD) --liberty-dir $(VIEWS_CHECK)/host_clk_late --out $(VIEWS_CHECK)/model_bad \
	  --expect-fail host_clk

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

# Abstract and timing models are the ones that the top was built with
views-ecr_corr: $(addprefix $(VIEWS_CORR)/ecr_corr,.gds .lef .v _func.sdc _shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

$(eval $(call stamped,$(VIEWS_CORR)/ecr_corr.gds,$(abspath $(VIEWS_CORR_DIR)/final.gds),))
$(eval $(call stamped,$(VIEWS_CORR)/ecr_corr.lef,$(abspath $(VIEWS_CORR_DIR)/ecr_corr.lef),))
$(eval $(call stamped,$(VIEWS_CORR)/ecr_corr.v,$(abspath $(VIEWS_CORR_DIR)/final.odb) $(VIEWS_SCRIPTS),abstract))
$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call stamped,$(VIEWS_CORR)/ecr_corr_$(corner).lib,$(abspath $(VIEWS_CORR_DIR)/ecr_corr_$(corner).lib),)) \
  $(eval $(call stamped,$(VIEWS_CORR)/ecr_corr_$(corner).spef,$(abspath $(VIEWS_CORR_DIR)/final.odb) $(VIEWS_SCRIPTS),$(corner))))
$(foreach mode,func shift,$(eval $(call stamped,$(VIEWS_CORR)/ecr_corr_$(mode).sdc,constraints/ecr_corr_$(mode).sdc,)))

$(VIEWS_CORR)/ecr_corr.gds:
	@mkdir -p $(@D)
	cp $(VIEWS_CORR_DIR)/final.gds $@

$(VIEWS_CORR)/ecr_corr.lef:
	@mkdir -p $(@D)
	cp $(VIEWS_CORR_DIR)/ecr_corr.lef $@

$(VIEWS_CORR)/ecr_corr_%.lib:
	@mkdir -p $(@D)
	cp $(VIEWS_CORR_DIR)/ecr_corr_$*.lib $@

$(VIEWS_CORR)/ecr_corr.v:
	$(call views_openroad,ecr_corr,$(VIEWS_CORR_DIR)/final.odb,$(@D),abstract,VIEWS_LEF=0,abstract)

$(VIEWS_CORR)/ecr_corr_%.spef:
	$(call views_openroad,ecr_corr,$(VIEWS_CORR_DIR)/final.odb,$(@D),corner,PNR_CORNER=$*,$*)

$(VIEWS_CORR)/ecr_corr_%.sdc:
	@mkdir -p $(@D)
	cp constraints/ecr_corr_$*.sdc $@
