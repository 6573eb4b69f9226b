# ============================================================================
# ovr.mk : metal-only change, overrange interrupt, on the late change's layout
# ============================================================================

.PHONY: ovr-src ovr-synth

OVR_SRC     := $(BUILD)/ovr/src
OVR_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/ovr_irq*.patch))

STAGE_INPUTS_ovr_src   = $(OVR_PATCHES) $(ECO_FILES)
STAGE_SETTINGS_ovr_src = $(ECO_TREES)

ovr-src: $(OVR_SRC)/applied

# A copy of the design with the late change's patches, then the change's,
# each applied exactly; the late change's test vectors are then written
# into the copy by its own model, as for the late change.
$(OVR_SRC)/applied: $(BUILD)/ovr/src.sha
	rm -rf $(OVR_SRC)
	mkdir -p $(OVR_SRC)
	cp -r --parents design.json $(ECO_TREES) $(OVR_SRC)/
	find $(OVR_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(OVR_PATCHES); do \
	  patch -p1 -d $(OVR_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(OVR_SRC) && $(PYTHON) -m model.gen_cases --eco > gen_cases.log
	printf '%s\n' $(OVR_PATCHES) > $@

# ============================================================================
# Synthesis of the twice-patched RTL
# ============================================================================

OVR_TOP := $(BUILD)/ovr/frontage_ecr
OVR_RTL := $(call design_files,design-ovr.json)

$(OVR_RTL): $(OVR_SRC)/applied ;

STAGE_INPUTS_ovr_frontage_ecr_synth   = flow/synth.tcl $(OVR_RTL)
STAGE_SETTINGS_ovr_frontage_ecr_synth = $(SYNTH_BLACKBOXES_frontage_ecr)

ovr-synth: $(OVR_TOP)/synth.v

$(OVR_TOP)/synth.v: $(OVR_TOP)/synth.sha
	SYNTH_LEVEL=frontage_ecr SYNTH_OUT=$(@D) SYNTH_FILES="$(OVR_RTL)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_frontage_ecr)" SYNTH_THREADS=$(THREADS) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# ============================================================================
# Layout ECO on the late change's database, metal layers only
# ============================================================================

.PHONY: ovr-layout ovr-lookup

OVR_BASE    := $(ECO_TOP)/eco
OVR_THREADS ?= 8
OVR_SDC     := constraints/frontage_ecr_ovr_func.sdc

STAGE_INPUTS_ovr_frontage_ecr_ovr   = flow/eco_ovr_irq.tcl flow/spef_corner.tcl flow/pnr_libs.tcl flow/place_lib.tcl \
                                      flow/route_lib.tcl flow/top_lib.tcl $(PNR_SDC_DIR)/frontage_ecr_func.sdc $(OVR_SDC) \
                                      $(OVR_BASE).odb $(OVR_BASE).spef $(abspath $(PNR_VIEWS))
STAGE_SETTINGS_ovr_frontage_ecr_ovr = $(OVR_THREADS)

ovr-layout: $(OVR_TOP)/ovr.odb

$(OVR_TOP)/ovr.odb: $(OVR_TOP)/ovr.sha
	$(call pnr_env,frontage_ecr) OVR_BASE=$(OVR_BASE).odb OVR_OUT=$(OVR_TOP) OVR_SDC=$(OVR_SDC) \
	  openroad -no_init -no_splash -threads $(OVR_THREADS) -exit -log $(OVR_TOP)/ovr.log flow/eco_ovr_irq.tcl

$(OVR_TOP)/ovr.def $(OVR_TOP)/ovr.v $(OVR_TOP)/ovr.spef: $(OVR_TOP)/ovr.odb ;

# The registers, nets, cells and clock leaf that the change would take,
# printed from the late change's database, which stays as it is
ovr-lookup:
	mkdir -p $(OVR_TOP)
	$(call pnr_env,frontage_ecr) OVR_BASE=$(OVR_BASE).odb OVR_OUT=$(OVR_TOP) OVR_SDC=$(OVR_SDC) OVR_LOOKUP_ONLY=1 \
	  openroad -no_init -no_splash -exit -log $(OVR_TOP)/ovr_lookup.log flow/eco_ovr_irq.tcl

# ============================================================================
# Checks
# ============================================================================

.PHONY: ovr-equiv check-ovr-scan check-ovr-flat-timing check-ovr-boundary-timing check-ovr-em check-ovr-tm2 \
        check-ovr-read-skew check-ovr-read-skew-bad

# The spare flop that holds OVR_IRQ_EN keeps its spare name in the layout
OVR_SPARE_FLOP := spare_channel_corridor_sg13g2_sdfrbpq_1_0
OVR_CHECK       = $(ECO_CHECK) --rename $(OVR_SPARE_FLOP)=u_core.u_regfile.ctrl_ovr_irq_en
OVR_CHECKS     := $(BUILD)/ovr/checks
OVR_FLAT_OPTIONS := --extra-sdc func=$(OVR_SDC)

# Every sink pin of the twice-patched synthesis against the layout's
# netlist, then the late change's synthesis, which must differ from it
ovr-equiv: $(OVR_TOP)/ovr.v $(OVR_TOP)/synth.v
	@rm -f $(OVR_TOP)/equiv.txt $(OVR_TOP)/equiv_bad.txt
	$(OVR_CHECK) --patched $(OVR_TOP)/synth.v --database $(OVR_TOP)/ovr.v --out $(OVR_TOP)/equiv.txt
	-$(ECO_CHECK) --patched $(ECO_TOP)/synth.v --database $(OVR_TOP)/ovr.v --out $(OVR_TOP)/equiv_bad.txt
	@grep -q "^differs " $(OVR_TOP)/equiv_bad.txt || \
	  { echo "ovr-equiv: the late change's synthesis was not found to differ from the layout's netlist"; false; }
	@echo "ovr-equiv: the layout's netlist equals the twice-patched synthesis, and the late change's differs from it"

check-ovr-scan: $(OVR_TOP)/ovr.odb
	rm -rf $(OVR_CHECKS)/scan_db
	mkdir -p $(OVR_CHECKS)/scan_db/ecr_corr $(OVR_CHECKS)/scan_db/frontage_ecr
	ln -s $(abspath $(BUILD)/ecr_corr/6_place.odb) $(OVR_CHECKS)/scan_db/ecr_corr/6_place.odb
	ln -s $(abspath $(OVR_TOP)/ovr.odb) $(OVR_CHECKS)/scan_db/frontage_ecr/6_place.odb
	$(PYTHON) tests/scan/run.py --build $(OVR_CHECKS)/scan_db --out $(OVR_CHECKS)/scan

check-ovr-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=$(SIGNOFF_DIR)/frontage_ecr-ovr FLAT_OPTIONS="$(OVR_FLAT_OPTIONS)" \
	  FLAT_OUT=$(CHECKS_OUT)/flat_timing_ovr

check-ovr-boundary-timing:
	$(MAKE) --no-print-directory check-boundary-timing FLAT_TOP=$(SIGNOFF_DIR)/frontage_ecr-ovr BOUNDARY_OPTIONS="$(OVR_FLAT_OPTIONS)" \
	  BOUNDARY_OUT=$(CHECKS_OUT)/boundary_timing_ovr

check-ovr-em:
	$(MAKE) --no-print-directory check-em GRID_LEVELS=frontage_ecr-ovr

check-ovr-tm2: $(OVR_TOP)/final.gds
	$(MAKE) --no-print-directory check-tm2 TM2_GDS=$(OVR_TOP)/final.gds TM2_NAME=frontage_ecr-ovr

# Clock skews that the read crossing's bound leaves room for
READ_SKEW_OUT      = $(CHECKS_OUT)/read_skew_ovr
READ_SKEW_THREADS ?= 3
READ_SKEW_RUN      = $(PYTHON) tests/read_skew/run.py --top $(SIGNOFF_DIR)/frontage_ecr-ovr --threads $(READ_SKEW_THREADS)

check-ovr-read-skew:
	$(READ_SKEW_RUN) --out $(READ_SKEW_OUT)/run

# A budget of 1 ps, which the skews must exceed, and a first-stage pattern
# that names no register, which must stop the check
check-ovr-read-skew-bad:
	$(READ_SKEW_RUN) --out $(READ_SKEW_OUT)/tight --budget 0.001 --expect-fail over
	$(READ_SKEW_RUN) --out $(READ_SKEW_OUT)/no_stage --pattern 'stage=u_core.u_spi.u_read_sync.no_stage*' \
	  --expect-fail missing

# ============================================================================
# Pictures
# ============================================================================

.PHONY: ovr-pictures

OVR_PICTURES := runs/frontage_ecr-ovr_routed.png runs/frontage_ecr-ovr_change.png runs/frontage_ecr-ovr_region.png

ovr-pictures: $(OVR_PICTURES)

$(eval $(call stamped,runs/frontage_ecr-ovr_routed.png,$(OVR_TOP)/ovr.odb flow/route_picture.tcl flow/pnr_libs.tcl,))
$(eval $(call stamp_of,runs/frontage_ecr-ovr_change,$(OVR_TOP)/ovr.def flow/ovr_picture.py $(PNR_CORR)/ecr_corr.lef,))

runs/frontage_ecr-ovr_routed.png:
	PNR_LEVEL=frontage_ecr PNR_BUILD=$(BUILD)/ovr PNR_STAGE=ovr PNR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) flow/route_picture.tcl
	convert $@ -colors 32 PNG8:$@

# The change's nets and spare cells drawn alone over the macro outlines
runs/frontage_ecr-ovr_change.png runs/frontage_ecr-ovr_region.png &: $(BUILD)/stamps/frontage_ecr-ovr_change.sha
	klayout -zz -r flow/ovr_picture.py -rd in_def=$(OVR_TOP)/ovr.def \
	  -rd sram_lef=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  -rd partition_lef=$(PNR_CORR)/ecr_corr.lef \
	  -rd die_png=runs/frontage_ecr-ovr_change.png -rd region_png=runs/frontage_ecr-ovr_region.png
	for picture in runs/frontage_ecr-ovr_change.png runs/frontage_ecr-ovr_region.png; do \
	  convert $$picture -colors 16 PNG8:$$picture; done
