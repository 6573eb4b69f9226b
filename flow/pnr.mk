# ============================================================================
# pnr.mk : floorplan, scan, power grid and placement of both levels
# ============================================================================

# Stages write a database each under $(PNR_BUILD)/LEVEL and restart from the
# one whose script or input changed. PNR_BUILD=build/pnr_stub runs the same
# stages on stub netlists.

PNR_BUILD    ?= build
PNR_THREADS  ?= 4
PNR_SDC_DIR  ?= constraints
PNR_OPENROAD ?= openroad -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_PYTHON   ?= python3
PNR_CORNERS  ?= slow typ fast

PNR_LEVELS   := ecr_corr frontage_ecr
PNR_COMMON   := flow/pnr.mk flow/pnr_libs.tcl
PNR_CORR     := $(PNR_BUILD)/ecr_corr
PNR_TOP      := $(PNR_BUILD)/frontage_ecr
PNR_VIEWS    := $(PNR_CORR)/ecr_corr.lef $(foreach c,$(PNR_CORNERS),$(PNR_CORR)/ecr_corr_$(c).lib)

pnr_env = PNR_LEVEL=$(1) PNR_BUILD=$(PNR_BUILD) PNR_SDC=$(PNR_SDC_DIR)/$(1)_func.sdc

.PHONY: pnr pnr-ecr_corr pnr-frontage_ecr floorplan-frontage_ecr check-floorplan pnr-pictures

pnr: pnr-ecr_corr pnr-frontage_ecr
pnr-ecr_corr: $(PNR_CORR)/6_place.odb $(PNR_VIEWS)
pnr-frontage_ecr: $(PNR_TOP)/6_place.odb
floorplan-frontage_ecr: $(PNR_TOP)/3_pdn.odb

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------

define pnr_level
$(PNR_BUILD)/$(1)/1_floorplan.odb: $(PNR_BUILD)/$(1)/synth.v flow/floorplan_$(1).tcl $(PNR_COMMON)
	$$(call pnr_env,$(1)) $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/1_floorplan.log flow/floorplan_$(1).tcl

$(PNR_BUILD)/$(1)/2_scan.odb: $(PNR_BUILD)/$(1)/1_floorplan.odb flow/scan_$(1).tcl flow/scan_lib.tcl
	$$(call pnr_env,$(1)) PNR_SCAN_STEP=replace \
	  $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/2_scan.log flow/scan_$(1).tcl

$(PNR_BUILD)/$(1)/3_pdn.odb: $(PNR_BUILD)/$(1)/2_scan.odb flow/pdn_$(1).tcl
	$$(call pnr_env,$(1)) $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/3_pdn.log flow/pdn_$(1).tcl

$(PNR_BUILD)/$(1)/4_gpl.odb: $(PNR_BUILD)/$(1)/3_pdn.odb flow/place_$(1).tcl flow/place_lib.tcl
	$$(call pnr_env,$(1)) PNR_PLACE_STEP=global \
	  $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/4_gpl.log flow/place_$(1).tcl

$(PNR_BUILD)/$(1)/5_stitch.odb: $(PNR_BUILD)/$(1)/4_gpl.odb flow/scan_$(1).tcl flow/scan_lib.tcl
	$$(call pnr_env,$(1)) PNR_SCAN_STEP=stitch \
	  $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/5_stitch.log flow/scan_$(1).tcl

$(PNR_BUILD)/$(1)/6_place.odb: $(PNR_BUILD)/$(1)/5_stitch.odb flow/place_$(1).tcl flow/place_lib.tcl
	$$(call pnr_env,$(1)) PNR_PLACE_STEP=detail \
	  $(PNR_OPENROAD) -log $(PNR_BUILD)/$(1)/6_place.log flow/place_$(1).tcl
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# The top floorplan needs the partition's outline and pins, its placement
# the partition's timing views.
$(PNR_TOP)/1_floorplan.odb: $(PNR_CORR)/ecr_corr.lef
$(PNR_TOP)/4_gpl.odb: $(PNR_VIEWS)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
PNR_ABSTRACT_STAGE ?= 6_place

$(PNR_CORR)/ecr_corr.lef: $(PNR_CORR)/$(PNR_ABSTRACT_STAGE).odb flow/abstract_ecr_corr.tcl
	$(call pnr_env,ecr_corr) PNR_STAGE=$(PNR_ABSTRACT_STAGE) PNR_CORNER=slow PNR_VIEW=lef \
	  $(PNR_OPENROAD) -log $(PNR_CORR)/abstract_lef.log flow/abstract_ecr_corr.tcl

$(PNR_CORR)/ecr_corr_%.lib: $(PNR_CORR)/$(PNR_ABSTRACT_STAGE).odb flow/abstract_ecr_corr.tcl
	$(call pnr_env,ecr_corr) PNR_STAGE=$(PNR_ABSTRACT_STAGE) PNR_CORNER=$* PNR_VIEW=lib \
	  $(PNR_OPENROAD) -log $(PNR_CORR)/abstract_$*.log flow/abstract_ecr_corr.tcl

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

PNR_PICTURE_STAGE ?= 6_place

pnr-pictures: runs/ecr_corr_$(PNR_PICTURE_STAGE).png runs/frontage_ecr_$(PNR_PICTURE_STAGE).png

runs/%_$(PNR_PICTURE_STAGE).png: $(PNR_BUILD)/%/$(PNR_PICTURE_STAGE).odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PNR_LEVEL=$* PNR_BUILD=$(PNR_BUILD) PNR_STAGE=$(PNR_PICTURE_STAGE) \
	  PNR_PICTURE=$@ $(PNR_OPENROAD) flow/picture.tcl

check-floorplan:
	$(PNR_PYTHON) tests/check_floorplan.py --build $(PNR_BUILD)
	$(PNR_PYTHON) tests/check_floorplan.py --selftest
