# ============================================================================
# eco.mk : patched copy of the design for the late change
# ============================================================================

.PHONY: eco-src

ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/late_change*.patch))
ECO_TREES   := rtl model tb tests/cases designs
ECO_FILES    = design.json $(shell find $(ECO_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | LC_ALL=C sort)

STAGE_INPUTS_eco_src   = $(ECO_PATCHES) $(ECO_FILES)
STAGE_SETTINGS_eco_src = $(ECO_TREES)

eco-src: $(ECO_SRC)/applied

# The copy is made afresh whenever a source or a patch changes in content.
# Every patch must apply exactly, without fuzz. The late change's test
# vectors are then written into the copy by its own model.
$(ECO_SRC)/applied: $(BUILD)/eco/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents design.json $(ECO_TREES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) -m model.gen_cases --eco > gen_cases.log
	printf '%s\n' $(ECO_PATCHES) > $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

.PHONY: eco-synth eco-layout eco-gds

ECO_TOP   := $(BUILD)/eco/frontage_ecr
ECO_RTL   := $(call design_files,design-eco.json)

# The patched files come with the copy
$(ECO_RTL): $(ECO_SRC)/applied ;

STAGE_INPUTS_eco_frontage_ecr_synth   = flow/synth.tcl $(ECO_RTL)
STAGE_SETTINGS_eco_frontage_ecr_synth = $(SYNTH_BLACKBOXES_frontage_ecr)

eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sha
	SYNTH_LEVEL=frontage_ecr SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_frontage_ecr)" SYNTH_THREADS=$(THREADS) \
	yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# ============================================================================
# Patch and layout on the closed database
# ============================================================================

# The closed database, its netlist and its extraction are named by their
# absolute paths, for which no rule exists: a missing one stops the run,
# and this rule never rebuilds the top's layout.
ECO_CLOSED  ?= $(BUILD)/frontage_ecr/12_eco.odb
ECO_THREADS ?= 8
ECO_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACROS  := $(ECO_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
               $(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
               $(abspath $(PNR_CORR)/ecr_corr_typ.lib)
ECO_FROZEN  := $(abspath $(BUILD)/frontage_ecr/synth.v)
ECO_BASE    := $(abspath $(basename $(ECO_CLOSED)))

STAGE_INPUTS_eco_frontage_ecr_patch   = flow/eco_netlist.py $(ECO_TOP)/synth.v $(ECO_FROZEN) $(ECO_BASE).v \
                                        $(ECO_LIBERTY) $(ECO_MACROS)
STAGE_INPUTS_eco_frontage_ecr_eco     = flow/eco_late_change.tcl flow/extract_spef.tcl flow/hold_cells.tcl flow/setup_cells.tcl \
                                        flow/spef_corner.tcl flow/pnr_libs.tcl flow/place_lib.tcl \
                                        flow/route_lib.tcl flow/top_lib.tcl $(PNR_SDC_DIR)/frontage_ecr_func.sdc \
                                        $(ECO_TOP)/patch.txt $(ECO_BASE).odb $(ECO_BASE).spef $(abspath $(PNR_VIEWS))
STAGE_SETTINGS_eco_frontage_ecr_eco   = $(ECO_THREADS)

eco-layout: $(ECO_TOP)/eco.odb

$(ECO_TOP)/patch.txt: $(ECO_TOP)/patch.sha
	$(PYTHON) flow/eco_netlist.py --frozen $(ECO_FROZEN) --patched $(ECO_TOP)/synth.v \
	  --database $(ECO_BASE).v --liberty $(ECO_LIBERTY) --macros $(ECO_MACROS) --out $@ \
	  > $(ECO_TOP)/patch.log 2>&1 || { tail $(ECO_TOP)/patch.log; false; }

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.sha
	$(call pnr_env,frontage_ecr) ECO_CLOSED=$(ECO_BASE).odb ECO_PATCH=$(ECO_TOP)/patch.txt ECO_OUT=$(ECO_TOP) \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit -log $(ECO_TOP)/eco.log flow/eco_late_change.tcl

$(ECO_TOP)/eco.def $(ECO_TOP)/eco.v $(ECO_TOP)/eco.spef $(ECO_TOP)/frozen_except.toml: $(ECO_TOP)/eco.odb ;

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

# The top's chain of route.mk on the ECO database: stream, seal ring, the
# kit's metal fill, the project's metal fill in its gaps, then the
# project's Activ and GatPoly fill
eco-gds: $(ECO_TOP)/final.gds

$(eval $(call stamped,$(ECO_TOP)/stream.gds,$(ECO_TOP)/eco.odb $(ECO_TOP)/eco.def \
  $(abspath $(PNR_CORR)/final.gds $(PNR_CORR)/ecr_corr.lef) flow/stream_gds.py,))

$(ECO_TOP)/stream.gds:
	klayout -zz -r flow/stream_gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(ROUTE_TOP_LEF)" -rd cell_gds="$(ROUTE_TOP_GDS)" \
	  -rd in_def=$(ECO_TOP)/eco.def -rd top=frontage_ecr -rd out_gds=$@ \
	  > $(ECO_TOP)/stream_gds.log 2>&1 || { tail $(ECO_TOP)/stream_gds.log; false; }

$(eval $(call stamped,$(ECO_TOP)/sealed.gds,$(ECO_TOP)/stream.gds $(ECO_TOP)/eco.def,))

$(ECO_TOP)/sealed.gds:
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit}' $(ECO_TOP)/eco.def); \
	$(ROUTE_KLAYOUT) -r $(ROUTE_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(ECO_TOP)/stream.gds -rd output=$@ > $(ECO_TOP)/sealed.log 2>&1 || { tail $(ECO_TOP)/sealed.log; false; }

$(eval $(call stamped,$(ECO_TOP)/filled.gds,$(ECO_TOP)/sealed.gds,))

$(ECO_TOP)/filled.gds:
	$(ROUTE_KLAYOUT) -r $(ROUTE_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $(ECO_TOP)/sealed.gds \
	  > $(ECO_TOP)/filled.log 2>&1 || { tail $(ECO_TOP)/filled.log; false; }

ECO_METAL_FILL := $(foreach metal,$(ROUTE_METALS),$(ECO_TOP)/metal$(metal)_fill.gds)

$(eval $(call stamp_of,$(ECO_TOP)/metal_fill,$(ECO_TOP)/filled.gds flow/fill_metal.py,$(ROUTE_METALS)))

$(ECO_METAL_FILL) &: $(ECO_TOP)/metal_fill.sha
	for metal in $(ROUTE_METALS); do \
	  klayout -zz -r flow/fill_metal.py -rd in_gds=$(ECO_TOP)/filled.gds -rd out_gds=$(ECO_TOP)/metal$${metal}_fill.gds \
	    -rd top=frontage_ecr -rd metal=$$metal > $(ECO_TOP)/metal$${metal}_fill.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for metal in $(ROUTE_METALS); do tail -n 2 $(ECO_TOP)/metal$${metal}_fill.log; done; \
	[ $$failed -eq 0 ]

$(eval $(call stamped,$(ECO_TOP)/activ.gds,$(ECO_TOP)/filled.gds $(ECO_METAL_FILL) flow/fill_gds.py,))

$(ECO_TOP)/activ.gds:
	klayout -zz -r flow/fill_gds.py -rd in_gds=$(ECO_TOP)/filled.gds -rd out_gds=$@ -rd top=frontage_ecr \
	  -rd metal_fill="$(ECO_METAL_FILL)" \
	  > $(ECO_TOP)/activ.log 2>&1 || { tail $(ECO_TOP)/activ.log; false; }

$(eval $(call stamped,$(ECO_TOP)/final.gds,$(ECO_TOP)/activ.gds flow/finish_gds.py,))

$(ECO_TOP)/final.gds:
	klayout -zz -r flow/finish_gds.py -rd in_gds=$(ECO_TOP)/activ.gds -rd out_gds=$@ -rd top=frontage_ecr \
	  > $(ECO_TOP)/final_gds.log 2>&1 || { tail $(ECO_TOP)/final_gds.log; false; }

# ============================================================================
# Checks
# ============================================================================

.PHONY: eco-equiv

# Every flop, SRAM, partition and pad input pin of the patched RTL's
# synthesis must have the same function in the ECO netlist, over the
# registers' outputs, with scan_en and test_mode low. The frozen design's
# synthesis is then held against the ECO netlist too and must differ from
# it, since the late change lies between them.
ECO_CHECK = $(PYTHON) flow/eco_netlist.py --check --liberty $(ECO_LIBERTY) --macros $(ECO_MACROS)

eco-equiv: $(ECO_TOP)/eco.v $(ECO_TOP)/synth.v
	@rm -f $(ECO_TOP)/equiv.txt $(ECO_TOP)/equiv_bad.txt
	$(ECO_CHECK) --patched $(ECO_TOP)/synth.v --database $(ECO_TOP)/eco.v --out $(ECO_TOP)/equiv.txt
	-$(ECO_CHECK) --patched $(ECO_FROZEN) --database $(ECO_TOP)/eco.v --out $(ECO_TOP)/equiv_bad.txt
	@grep -q "^differs " $(ECO_TOP)/equiv_bad.txt || \
	  { echo "eco-equiv: the frozen synthesis was not found to differ from the ECO netlist"; false; }
	@echo "eco-equiv: the ECO netlist equals the patched synthesis, and the frozen one differs from it"

# The project's own checks on the ECO database, as on the closed one:
# scan shift through every chain (the partition's stitched database with
# the ECO database as the top's), flat timing, current density and
# TopMetal2 spacing on what sign-off of frontage_ecr-eco wrote.
.PHONY: check-eco-scan check-eco-flat-timing check-eco-boundary-timing check-eco-em check-eco-tm2
ECO_CHECKS := $(BUILD)/eco/checks

check-eco-scan: $(ECO_TOP)/eco.odb
	rm -rf $(ECO_CHECKS)/scan_db
	mkdir -p $(ECO_CHECKS)/scan_db/ecr_corr $(ECO_CHECKS)/scan_db/frontage_ecr
	ln -s $(abspath $(BUILD)/ecr_corr/6_place.odb) $(ECO_CHECKS)/scan_db/ecr_corr/6_place.odb
	ln -s $(abspath $(ECO_TOP)/eco.odb) $(ECO_CHECKS)/scan_db/frontage_ecr/6_place.odb
	$(PYTHON) tests/scan/run.py --build $(ECO_CHECKS)/scan_db --out $(ECO_CHECKS)/scan

check-eco-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=$(SIGNOFF_DIR)/frontage_ecr-eco \
	  FLAT_OUT=$(CHECKS_OUT)/flat_timing_eco

check-eco-boundary-timing:
	$(MAKE) --no-print-directory check-boundary-timing FLAT_TOP=$(SIGNOFF_DIR)/frontage_ecr-eco \
	  BOUNDARY_OUT=$(CHECKS_OUT)/boundary_timing_eco

check-eco-em:
	$(MAKE) --no-print-directory check-em GRID_LEVELS=frontage_ecr-eco

check-eco-tm2: $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory check-tm2 TM2_GDS=$(ECO_TOP)/final.gds TM2_NAME=frontage_ecr-eco
