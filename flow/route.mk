# ============================================================================
# route.mk : clock trees, routing, fill and stream-out of both levels
# ============================================================================

.PHONY: route-ecr_corr route-frontage_ecr

ROUTE_INPUTS := flow/place_lib.tcl flow/route_lib.tcl $(PNR_SDC_DIR)/ecr_corr_func.sdc

route-ecr_corr: $(PNR_CORR)/final.gds $(PNR_VIEWS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Fill goes in ahead of detailed routing, where it routes clean
$(eval $(call pnr_stage,ecr_corr,8_grt,route_global.tcl,7_cts.odb,$(ROUTE_INPUTS),))
$(eval $(call pnr_stage,ecr_corr,9_antenna,route_antenna.tcl,8_grt.odb,$(ROUTE_INPUTS),))
$(eval $(call pnr_stage,ecr_corr,10_fill,route_fill.tcl,9_antenna.odb,flow/place_lib.tcl,))
$(eval $(call pnr_stage,ecr_corr,11_drt,route_detail.tcl,10_fill.odb,flow/place_lib.tcl,))
$(eval $(call pnr_stage,ecr_corr,final,route_final.tcl,11_drt.odb,$(ROUTE_INPUTS),))

# Written with the final database; the empty recipe makes make look at them again
$(PNR_CORR)/final.def $(PNR_CORR)/final.v $(PNR_CORR)/final.spef: $(PNR_CORR)/final.odb ;

# The top's clock tree reads the partition's views for its insertion delay,
# and its routing stages run on eight threads.
TOP_INPUTS := flow/place_lib.tcl flow/route_lib.tcl flow/top_lib.tcl flow/spef_corner.tcl $(PNR_SDC_DIR)/frontage_ecr_func.sdc $(PNR_VIEWS)

PNR_THREADS_frontage_ecr_7_cts     := 8
PNR_THREADS_frontage_ecr_8_grt     := 8
PNR_THREADS_frontage_ecr_9_hold    := 8
PNR_THREADS_frontage_ecr_9_antenna := 8
PNR_THREADS_frontage_ecr_11_drt    := 8
PNR_THREADS_frontage_ecr_final     := 8

$(eval $(call pnr_stage,frontage_ecr,7_cts,cts_frontage_ecr.tcl,6_place.odb,$(TOP_INPUTS),))
$(eval $(call pnr_stage,frontage_ecr,7_host,host_frontage_ecr.tcl,7_cts.odb,flow/place_lib.tcl flow/top_lib.tcl $(PNR_SDC_DIR)/frontage_ecr_func.sdc $(PNR_VIEWS),PNR_CORNER=fast))
$(eval $(call pnr_stage,frontage_ecr,8_grt,route_frontage_ecr.tcl,7_host.odb,$(TOP_INPUTS),PNR_ROUTE_STEP=global))
$(eval $(call pnr_stage,frontage_ecr,9_hold,route_frontage_ecr.tcl,8_grt.odb,$(TOP_INPUTS),PNR_ROUTE_STEP=hold))
$(eval $(call pnr_stage,frontage_ecr,9_antenna,route_frontage_ecr.tcl,9_hold.odb,$(TOP_INPUTS),PNR_ROUTE_STEP=antenna))
$(eval $(call pnr_stage,frontage_ecr,10_fill,route_fill.tcl,9_antenna.odb,flow/place_lib.tcl,))
$(eval $(call pnr_stage,frontage_ecr,11_drt,route_detail.tcl,10_fill.odb,flow/place_lib.tcl,))
$(eval $(call pnr_stage,frontage_ecr,final,route_frontage_ecr.tcl,11_drt.odb,$(TOP_INPUTS),PNR_ROUTE_STEP=final))

$(PNR_TOP)/final.def $(PNR_TOP)/final.v $(PNR_TOP)/final.spef: $(PNR_TOP)/final.odb ;

# Hold ECO on the routed and extracted database; its outputs are the top's
# views for sign-off and hand-off
PNR_THREADS_frontage_ecr_12_eco := 8
$(eval $(call pnr_stage,frontage_ecr,12_eco,eco_frontage_ecr.tcl,final.odb,$(TOP_INPUTS) flow/extract_spef.tcl flow/hold_cells.tcl flow/setup_cells.tcl $(PNR_TOP)/final.spef,))
$(PNR_TOP)/12_eco.def $(PNR_TOP)/12_eco.v $(PNR_TOP)/12_eco.spef: $(PNR_TOP)/12_eco.odb ;

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

# The platform's .lyt finds its LEFs in the DEF's folder, so the script
# names them itself; otherwise the GDS loses its vias with only a warning.
ROUTE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

$(eval $(call stamped,$(PNR_CORR)/final.gds,$(PNR_CORR)/final.odb $(PNR_CORR)/final.def flow/stream_gds.py,))

$(PNR_CORR)/final.gds:
	klayout -zz -r flow/stream_gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(ROUTE_KIT)/lef/sg13g2_tech.lef $(ROUTE_KIT)/lef/sg13g2_stdcell.lef" \
	  -rd cell_gds=$(ROUTE_KIT)/gds/sg13g2_stdcell.gds \
	  -rd in_def=$(PNR_CORR)/final.def -rd top=ecr_corr -rd out_gds=$@ \
	  > $(PNR_CORR)/final_gds.log 2>&1 || { tail $(PNR_CORR)/final_gds.log; false; }

# The top streams with the SRAMs, pads, bond pads and the partition's GDS,
# then takes the kit's seal ring and metal fill, flattened into its own cell.
# The kit's Activ and poly fill is left out: its script had not finished it
# on a die of this size after half an hour.
ROUTE_SRAM  := RM_IHPSG13_1P_512x64_c2_bm_bist
ROUTE_TOP_LEF := $(ROUTE_KIT)/lef/sg13g2_tech.lef $(ROUTE_KIT)/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(ROUTE_SRAM).lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef $(PNR_CORR)/ecr_corr.lef
ROUTE_TOP_GDS := $(ROUTE_KIT)/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(ROUTE_SRAM).gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds $(PNR_CORR)/final.gds
ROUTE_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
ROUTE_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

route-frontage_ecr: $(PNR_TOP)/final.gds

$(eval $(call stamped,$(PNR_TOP)/stream.gds,$(PNR_TOP)/12_eco.odb $(PNR_TOP)/12_eco.def \
  $(PNR_CORR)/final.gds $(PNR_CORR)/ecr_corr.lef flow/stream_gds.py,))

$(PNR_TOP)/stream.gds:
	klayout -zz -r flow/stream_gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(ROUTE_TOP_LEF)" -rd cell_gds="$(ROUTE_TOP_GDS)" \
	  -rd in_def=$(PNR_TOP)/12_eco.def -rd top=frontage_ecr -rd out_gds=$@ \
	  > $(PNR_TOP)/stream_gds.log 2>&1 || { tail $(PNR_TOP)/stream_gds.log; false; }

# The ring fills the die, whose side the DEF gives in database units
$(eval $(call stamped,$(PNR_TOP)/sealed.gds,$(PNR_TOP)/stream.gds $(PNR_TOP)/12_eco.def,))

$(PNR_TOP)/sealed.gds:
	side=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit}' $(PNR_TOP)/12_eco.def); \
	$(ROUTE_KLAYOUT) -r $(ROUTE_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd input=$(PNR_TOP)/stream.gds -rd output=$@ > $(PNR_TOP)/sealed.log 2>&1 || { tail $(PNR_TOP)/sealed.log; false; }

$(eval $(call stamped,$(PNR_TOP)/filled.gds,$(PNR_TOP)/sealed.gds,))

$(PNR_TOP)/filled.gds:
	$(ROUTE_KLAYOUT) -r $(ROUTE_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $(PNR_TOP)/sealed.gds \
	  > $(PNR_TOP)/filled.log 2>&1 || { tail $(PNR_TOP)/filled.log; false; }

# Metal fill of the project's own in the gaps that the kit's fill left,
# the five routing layers side by side, under one stamp
ROUTE_METALS := 1 2 3 4 5

$(eval $(call stamp_of,$(PNR_TOP)/metal_fill,$(PNR_TOP)/filled.gds flow/fill_metal.py,$(ROUTE_METALS)))

$(foreach metal,$(ROUTE_METALS),$(PNR_TOP)/metal$(metal)_fill.gds) &: $(PNR_TOP)/metal_fill.sha
	for metal in $(ROUTE_METALS); do \
	  klayout -zz -r flow/fill_metal.py -rd in_gds=$(PNR_TOP)/filled.gds -rd out_gds=$(PNR_TOP)/metal$${metal}_fill.gds \
	    -rd top=frontage_ecr -rd metal=$$metal > $(PNR_TOP)/metal$${metal}_fill.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for metal in $(ROUTE_METALS); do tail -n 2 $(PNR_TOP)/metal$${metal}_fill.log; done; \
	[ $$failed -eq 0 ]

# Activ and GatPoly fill of the project's own, outside every cell, for the
# chip's density rules, with the metal fill merged
ROUTE_METAL_FILL := $(foreach metal,$(ROUTE_METALS),$(PNR_TOP)/metal$(metal)_fill.gds)

$(eval $(call stamped,$(PNR_TOP)/activ.gds,$(PNR_TOP)/filled.gds $(ROUTE_METAL_FILL) flow/fill_gds.py,))

$(PNR_TOP)/activ.gds:
	klayout -zz -r flow/fill_gds.py -rd in_gds=$(PNR_TOP)/filled.gds -rd out_gds=$@ -rd top=frontage_ecr \
	  -rd metal_fill="$(ROUTE_METAL_FILL)" \
	  > $(PNR_TOP)/activ.log 2>&1 || { tail $(PNR_TOP)/activ.log; false; }

$(eval $(call stamped,$(PNR_TOP)/final.gds,$(PNR_TOP)/activ.gds flow/finish_gds.py,))

$(PNR_TOP)/final.gds:
	klayout -zz -r flow/finish_gds.py -rd in_gds=$(PNR_TOP)/activ.gds -rd out_gds=$@ -rd top=frontage_ecr \
	  > $(PNR_TOP)/final_gds.log 2>&1 || { tail $(PNR_TOP)/final_gds.log; false; }

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

$(eval $(call stamped,runs/frontage_ecr_routed.png,$(PNR_TOP)/12_eco.odb flow/route_picture.tcl flow/pnr_libs.tcl,))
$(eval $(call stamped,runs/ecr_corr_routed.png,$(PNR_CORR)/final.odb flow/route_picture.tcl flow/pnr_libs.tcl,))

runs/frontage_ecr_routed.png:
	PNR_LEVEL=frontage_ecr PNR_BUILD=$(PNR_BUILD) PNR_STAGE=12_eco PNR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) flow/route_picture.tcl
	convert $@ -colors 32 PNG8:$@

runs/ecr_corr_routed.png:
	PNR_LEVEL=ecr_corr PNR_BUILD=$(PNR_BUILD) PNR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) flow/route_picture.tcl
	convert $@ -colors 32 PNG8:$@

# Each clock gate joined to the flops below it, and a table of the banks'
# spread beside the picture
GATES_DRAWING := $(PNR_TOP)/gates_drawing.txt

$(eval $(call stamp_of,runs/frontage_ecr_gates,$(PNR_TOP)/12_eco.odb flow/gates_picture.tcl flow/gates_picture.py flow/pnr_libs.tcl,))

runs/frontage_ecr_gates.png runs/frontage_ecr_gates.txt &: $(BUILD)/stamps/frontage_ecr_gates.sha
	PNR_LEVEL=frontage_ecr PNR_BUILD=$(PNR_BUILD) PNR_STAGE=12_eco GATES_DRAWING=$(GATES_DRAWING) \
	  GATES_SUMMARY=runs/frontage_ecr_gates.txt $(PNR_OPENROAD) flow/gates_picture.tcl
	klayout -zz -r flow/gates_picture.py -rd in_drawing=$(GATES_DRAWING) -rd stage=12_eco \
	  -rd out_png=runs/frontage_ecr_gates.png
	convert runs/frontage_ecr_gates.png -colors 16 PNG8:runs/frontage_ecr_gates.png
