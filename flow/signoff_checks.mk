# ============================================================================
# signoff_checks.mk : flat timing, clock slew and supply grid checks
# ============================================================================

# Each check reads what sign-off wrote under $(SIGNOFF_DIR)/NAME and the
# levels' final databases, copying them first. A check that cannot run
# fails, and each *-bad target must see its check fail on a bad input.

SIGNOFF_DIR   ?= $(BUILD)/signoff
CHECKS_OUT    := $(BUILD)/signoff_checks
TECH_LEF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KLAYOUT_PY    ?= $(PYTHON_EXE)
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-placed \
        check-boundary-timing check-boundary-timing-bad \
        check-clock-slew check-clock-slew-bad check-em check-em-bad check-tm2 check-tm2-bad

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_TOP       ?= $(SIGNOFF_DIR)/frontage_ecr
FLAT_PARTITION ?= $(SIGNOFF_DIR)/ecr_corr
FLAT_OUT       ?= $(CHECKS_OUT)/flat_timing
FLAT_OPTIONS   ?=

check-flat-timing:
	$(PYTHON) tests/flat_timing/run.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
	  --out $(FLAT_OUT)/run $(FLAT_OPTIONS)

# Every clock period cut to 0.6, which must fail on setup
check-flat-timing-bad:
	$(PYTHON) tests/cases/flat_timing_tight_period.py constraints $(FLAT_OUT)/tight_sdc
	$(PYTHON) tests/flat_timing/run.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
	  --out $(FLAT_OUT)/tight --sdc-dir $(FLAT_OUT)/tight_sdc --expect-fail setup $(FLAT_OPTIONS)

# Both checks on the placed databases, with placement parasitics and ideal
# clocks; never a pass
FLAT_PLACED := $(CHECKS_OUT)/flat_timing_placed

check-flat-timing-placed:
	mkdir -p $(FLAT_PLACED)/source
	cp $(BUILD)/ecr_corr/6_place.odb $(FLAT_PLACED)/source/ecr_corr.odb
	cp $(BUILD)/frontage_ecr/6_place.odb $(FLAT_PLACED)/source/frontage_ecr.odb
	cp $(BUILD)/ecr_corr/ecr_corr_slow.lib $(FLAT_PLACED)/source/
	FLAT_DATABASE=$(FLAT_PLACED)/source/ecr_corr.odb FLAT_OUT=$(FLAT_PLACED)/ecr_corr FLAT_VIEWS= \
	  $(CHECK_OPENROAD) -log $(FLAT_PLACED)/ecr_corr.log tests/flat_timing/write_placed.tcl
	FLAT_DATABASE=$(FLAT_PLACED)/source/frontage_ecr.odb FLAT_OUT=$(FLAT_PLACED)/frontage_ecr \
	  FLAT_VIEWS=$(FLAT_PLACED)/source/ecr_corr_slow.lib \
	  $(CHECK_OPENROAD) -log $(FLAT_PLACED)/frontage_ecr.log tests/flat_timing/write_placed.tcl
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-bad check-flat-timing FLAT_TOP=$(FLAT_PLACED)/frontage_ecr \
	  FLAT_PARTITION=$(FLAT_PLACED)/ecr_corr FLAT_OUT=$(FLAT_PLACED) FLAT_OPTIONS=--ideal-clocks

# Slack through each partition pin, the top through the partition's views as
# sign-off times it against the flat chip. The views are read where sign-off
# found them unless BOUNDARY_VIEW names them, with CORNER for the corner.
BOUNDARY_OUT     ?= $(CHECKS_OUT)/boundary_timing
BOUNDARY_VIEW    ?=
BOUNDARY_OPTIONS ?=
BOUNDARY_RUN      = $(PYTHON) tests/flat_timing/boundary.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION)

check-boundary-timing:
	$(BOUNDARY_RUN) --out $(BOUNDARY_OUT)/run $(if $(BOUNDARY_VIEW),--view $(BOUNDARY_VIEW)) $(BOUNDARY_OPTIONS)

# smp_valid's setup lowered by 0.1 ns in every view, which must fail there
check-boundary-timing-bad:
	$(PYTHON) tests/cases/boundary_shifted_setup.py $(or $(BOUNDARY_VIEW),$(BUILD)/ecr_corr/ecr_corr_CORNER.lib) \
	  $(BOUNDARY_OUT)/shifted_views smp_valid
	$(BOUNDARY_RUN) --out $(BOUNDARY_OUT)/shifted --view $(BOUNDARY_OUT)/shifted_views/ecr_corr_CORNER.lib \
	  --new-view --expect-fail smp_valid $(BOUNDARY_OPTIONS)

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

# Passes at once, naming the SDCs, while none sets a clock-path limit
check-clock-slew:
	$(PYTHON) tests/clock_slew/run.py --level ecr_corr --database $(BUILD)/ecr_corr/final.odb \
	  --spef-dir $(SIGNOFF_DIR)/ecr_corr/parasitics --out $(CHECKS_OUT)/clock_slew/ecr_corr
	$(PYTHON) tests/clock_slew/run.py --level frontage_ecr --database $(BUILD)/frontage_ecr/12_eco.odb \
	  --spef-dir $(SIGNOFF_DIR)/frontage_ecr/parasitics --views $(BUILD)/ecr_corr/ecr_corr_CORNER.lib \
	  --out $(CHECKS_OUT)/clock_slew/frontage_ecr

# A 50 ps limit on the partition's tree, which must fail
CLOCK_SLEW_BAD_DATABASE ?= $(BUILD)/ecr_corr/7_cts.odb

check-clock-slew-bad:
	$(PYTHON) tests/clock_slew/run.py --level ecr_corr --database $(CLOCK_SLEW_BAD_DATABASE) \
	  --extra-sdc tests/cases/clock_slew_tight.sdc --out $(CHECKS_OUT)/clock_slew/tight --expect-fail

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# Current files are sign-off's, the widths and cut counts those of the
# database that sign-off read
GRID_OUT    := $(CHECKS_OUT)/grid
GRID_LEVELS ?= ecr_corr frontage_ecr
TM2_GDS     ?= $(BUILD)/frontage_ecr/final.gds
TM2_NAME    ?= frontage_ecr

check-em:
	for level in $(GRID_LEVELS); do \
	  mkdir -p $(GRID_OUT)/$$level && \
	  cp $(SIGNOFF_DIR)/$$level/layout/final.odb $(GRID_OUT)/$$level/final.odb && \
	  GRID_DATABASE=$(GRID_OUT)/$$level/final.odb GRID_SHAPES=$(GRID_OUT)/$$level/shapes.tsv \
	    $(CHECK_OPENROAD) -log $(GRID_OUT)/$$level/shapes.log tests/grid/supply_shapes.tcl && \
	  currents=$$(ls $(SIGNOFF_DIR)/$$level/ir/*.current.csv 2>/dev/null || echo $(SIGNOFF_DIR)/$$level/ir/MISSING.current.csv) && \
	  $(PYTHON) tests/grid/em.py $$currents --shapes $(GRID_OUT)/$$level/shapes.tsv --lef $(TECH_LEF) || exit 1; \
	done

check-em-bad:
	$(PYTHON) tests/grid/em.py tests/cases/em_good.current.csv --shapes tests/cases/em_shapes.tsv --lef $(TECH_LEF)
	$(PYTHON) tests/grid/em.py tests/cases/em_over.current.csv --shapes tests/cases/em_shapes.tsv --lef $(TECH_LEF) \
	  --expect-fail
	! $(PYTHON) tests/grid/em.py tests/cases/em_far_via.current.csv --shapes tests/cases/em_shapes.tsv \
	  --lef $(TECH_LEF)

check-tm2:
	mkdir -p $(GRID_OUT)
	cp $(TM2_GDS) $(GRID_OUT)/$(TM2_NAME).gds
	$(KLAYOUT_PY) tests/grid/tm2_spacing.py $(GRID_OUT)/$(TM2_NAME).gds

check-tm2-bad:
	$(KLAYOUT_PY) tests/cases/make_tm2_pairs.py $(GRID_OUT)/tm2
	$(KLAYOUT_PY) tests/grid/tm2_spacing.py $(GRID_OUT)/tm2/tm2_apart.gds
	$(KLAYOUT_PY) tests/grid/tm2_spacing.py $(GRID_OUT)/tm2/tm2_close.gds --expect-fail
