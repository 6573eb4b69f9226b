# ============================================================================
# pnr.mk : floorplan, scan, power grid and placement of both levels
# ============================================================================

# Each stage writes a database under $(PNR_BUILD)/LEVEL and depends on its
# content stamp, so a run restarts from the stage whose script, settings or
# input database changed. PNR_BUILD=$(BUILD)/pnr_stub runs the same stages
# on hand-made stub netlists.

PNR_BUILD    ?= $(BUILD)
PNR_THREADS  := 4
PNR_SDC_DIR  ?= constraints
PNR_CORNERS  ?= slow typ fast
PNR_OPENROAD := openroad -no_init -no_splash -threads $(PNR_THREADS) -exit

# A stage may pin a thread count of its own in PNR_THREADS_LEVEL_STAGE
pnr_threads = $(or $(PNR_THREADS_$(1)_$(2)),$(PNR_THREADS))

PNR_CORR  := $(PNR_BUILD)/ecr_corr
PNR_TOP   := $(PNR_BUILD)/frontage_ecr
PNR_VIEWS := $(PNR_CORR)/ecr_corr.lef $(foreach corner,$(PNR_CORNERS),$(PNR_CORR)/ecr_corr_$(corner).lib)

.PHONY: pnr pnr-ecr_corr pnr-frontage_ecr floorplan-frontage_ecr pnr-pictures check-floorplan \
        ci-place ci-floorplan-top cts-ecr_corr

pnr: pnr-ecr_corr pnr-frontage_ecr
pnr-ecr_corr: $(PNR_CORR)/6_place.odb $(PNR_VIEWS)
pnr-frontage_ecr: $(PNR_TOP)/6_place.odb
floorplan-frontage_ecr: $(PNR_TOP)/3_pdn.odb

# Stub netlists are written by hand and never synthesised
ifneq ($(PNR_BUILD),$(BUILD))
$(PNR_BUILD)/%/synth.v: ;
endif

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------

# Stamp variable of a stage: STAGE_INPUTS_<path below BUILD, / as _>
pnr_key = $(subst /,_,$(patsubst $(BUILD)/%,%,$(PNR_BUILD)/$(1)/$(2)))
pnr_env = PNR_LEVEL=$(1) PNR_BUILD=$(PNR_BUILD) PNR_SDC=$(PNR_SDC_DIR)/$(1)_func.sdc

# Levels, stages, their scripts and the stage each one reads
define pnr_stage
STAGE_INPUTS_$(call pnr_key,$(1),$(2)) = flow/$(3) flow/pnr_libs.tcl $(PNR_BUILD)/$(1)/$(4) $(5)
STAGE_SETTINGS_$(call pnr_key,$(1),$(2)) = $(strip $(6) $(PNR_THREADS_$(1)_$(2)))

$(PNR_BUILD)/$(1)/$(2).odb: $(PNR_BUILD)/$(1)/$(2).sha
	$$(call pnr_env,$(1)) $(6) openroad -no_init -no_splash -threads $(call pnr_threads,$(1),$(2)) -exit \
	  -log $(PNR_BUILD)/$(1)/$(2).log flow/$(3)
endef

# Stub netlists carry no cells, so their areas are given
pnr_area = $(foreach level,ecr_corr frontage_ecr,$(if $(PNR_AREA_$(level)),PNR_AREA_$(level)=$(PNR_AREA_$(level))))


define pnr_level
$(eval $(call pnr_stage,$(1),1_floorplan,floorplan_$(1).tcl,synth.v,,$(pnr_area)))
$(eval $(call pnr_stage,$(1),2_scan,scan_$(1).tcl,1_floorplan.odb,flow/scan_lib.tcl,PNR_SCAN_STEP=replace))
$(eval $(call pnr_stage,$(1),3_pdn,pdn_$(1).tcl,2_scan.odb,,))
$(eval $(call pnr_stage,$(1),4_gpl,place_$(1).tcl,3_pdn.odb,flow/place_lib.tcl $(PNR_SDC_DIR)/$(1)_func.sdc,PNR_PLACE_STEP=global))
$(eval $(call pnr_stage,$(1),5_stitch,scan_$(1).tcl,4_gpl.odb,flow/scan_lib.tcl,PNR_SCAN_STEP=stitch))
$(eval $(call pnr_stage,$(1),6_place,place_$(1).tcl,5_stitch.odb,flow/place_lib.tcl $(PNR_SDC_DIR)/$(1)_func.sdc,PNR_PLACE_STEP=detail))
endef

$(foreach level,ecr_corr frontage_ecr,$(eval $(call pnr_level,$(level))))

# The partition's clock tree, repaired at the slow and fast corners
$(eval $(call pnr_stage,ecr_corr,7_cts,cts_ecr_corr.tcl,6_place.odb,flow/place_lib.tcl $(PNR_SDC_DIR)/ecr_corr_func.sdc,))
cts-ecr_corr: $(PNR_CORR)/7_cts.odb

# The partition's width follows from the top's core side, so its floorplan
# reads the top netlist too.
STAGE_INPUTS_$(call pnr_key,ecr_corr,1_floorplan) += $(PNR_TOP)/synth.v

# The top floorplan takes the partition's outline and pins, its placement
# and repair the partition's timing views, and its chains the partition's
# chain length.
STAGE_INPUTS_$(call pnr_key,frontage_ecr,1_floorplan) += $(PNR_CORR)/ecr_corr.lef
STAGE_INPUTS_$(call pnr_key,frontage_ecr,4_gpl)       += $(PNR_VIEWS)
STAGE_INPUTS_$(call pnr_key,frontage_ecr,6_place)     += $(PNR_VIEWS)
STAGE_INPUTS_$(call pnr_key,frontage_ecr,5_stitch)    += $(PNR_CORR)/scan_length.txt

$(PNR_CORR)/scan_length.txt: $(PNR_CORR)/5_stitch.odb

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The views come from the routed database, whose
# stages are in route.mk.
PNR_ABSTRACT_STAGE ?= final

$(eval $(call stamped,$(PNR_CORR)/ecr_corr.lef,$(PNR_CORR)/$(PNR_ABSTRACT_STAGE).odb \
  flow/abstract_ecr_corr.tcl flow/pnr_libs.tcl flow/spef_corner.tcl,$(PNR_ABSTRACT_STAGE)))

$(PNR_CORR)/ecr_corr.lef:
	$(call pnr_env,ecr_corr) PNR_STAGE=$(PNR_ABSTRACT_STAGE) PNR_VIEW=lef \
	  $(PNR_OPENROAD) -log $(PNR_CORR)/abstract_lef.log flow/abstract_ecr_corr.tcl

# Each corner's view is written at a series of input slews from that
# corner's parasitics, and the series is merged into one view whose input
# constraints are tables over the input slew.
$(foreach corner,$(PNR_CORNERS),$(eval $(call stamped,$(PNR_CORR)/ecr_corr_$(corner).lib, \
  $(PNR_CORR)/$(PNR_ABSTRACT_STAGE).odb $(PNR_CORR)/final.spef flow/abstract_ecr_corr.tcl flow/pnr_libs.tcl \
  flow/spef_corner.tcl flow/liberty_slew_tables.py $(PNR_SDC_DIR)/ecr_corr_func.sdc,$(PNR_ABSTRACT_STAGE))))

$(PNR_CORR)/ecr_corr_%.lib:
	$(call pnr_env,ecr_corr) PNR_STAGE=$(PNR_ABSTRACT_STAGE) PNR_CORNER=$* PNR_VIEW=lib \
	  $(PNR_OPENROAD) -log $(PNR_CORR)/abstract_$*.log flow/abstract_ecr_corr.tcl
	$(PYTHON) flow/liberty_slew_tables.py $(PNR_CORR)/abstract_$*/slews.txt $@

# ----------------------------------------------------------------------------
# Pictures and checks
# ----------------------------------------------------------------------------

PNR_PICTURE_STAGE ?= 6_place

pnr-pictures: runs/ecr_corr_placed.png runs/frontage_ecr_placed.png

# Drawn at 1,000 pixels, then reduced to 32 colours
$(foreach level,ecr_corr frontage_ecr,$(eval $(call stamped,runs/$(level)_placed.png, \
  $(PNR_BUILD)/$(level)/$(PNR_PICTURE_STAGE).odb flow/picture.tcl flow/pnr_libs.tcl,$(PNR_PICTURE_STAGE))))

runs/%_placed.png:
	PNR_LEVEL=$* PNR_BUILD=$(PNR_BUILD) PNR_STAGE=$(PNR_PICTURE_STAGE) PNR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) flow/picture.tcl
	convert $@ -colors 32 PNG8:$@

check-floorplan:
	$(PYTHON) tests/check_floorplan.py --build $(PNR_BUILD)
	$(PYTHON) tests/test_check_floorplan.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Both start from an empty folder, $(BUILD)/ci_pnr unless CI_PNR names
# another. ci-place takes the partition from synthesis through global
# placement and checks its constraints, pins and supplies there;
# ci-floorplan-top builds the top through its power grid on an abstract of
# the partition's grid and judges the floorplan rules that need no
# placement.
CI_PNR  ?= $(BUILD)/ci_pnr
CI_MAKE := $(MAKE) --no-print-directory BUILD=$(CI_PNR) THREADS=4

ci-place:
	rm -rf $(CI_PNR)/ecr_corr $(CI_PNR)/frontage_ecr
	@mkdir -p $(CI_PNR) && date +%s > $(CI_PNR)/place.start
	$(CI_MAKE) $(CI_PNR)/ecr_corr/4_gpl.odb
	PNR_LEVEL=ecr_corr PNR_BUILD=$(CI_PNR) PNR_SDC=$(PNR_SDC_DIR)/ecr_corr_func.sdc PNR_STAGE=4_gpl \
	  $(PNR_OPENROAD) -log $(CI_PNR)/ecr_corr/ci_4_gpl.log flow/ci_check.tcl
	@echo "ci-place: $$(( $$(date +%s) - $$(cat $(CI_PNR)/place.start) )) s from an empty folder"

ci-floorplan-top:
	rm -rf $(CI_PNR)/ecr_corr $(CI_PNR)/frontage_ecr
	@mkdir -p $(CI_PNR) && date +%s > $(CI_PNR)/floorplan.start
	$(CI_MAKE) PNR_ABSTRACT_STAGE=3_pdn $(CI_PNR)/frontage_ecr/3_pdn.odb
	$(PYTHON) tests/check_floorplan.py --build $(CI_PNR) --ci
	@echo "ci-floorplan-top: $$(( $$(date +%s) - $$(cat $(CI_PNR)/floorplan.start) )) s from an empty folder"
