# ============================================================================
# route.mk : routing, fill and stream-out of the partition
# ============================================================================

.PHONY: route-ecr_corr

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

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

# The platform's .lyt finds its LEFs in the DEF's folder, so the script
# names them itself; otherwise the GDS loses its vias with only a warning.
ROUTE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

$(PNR_CORR)/final.gds: $(PNR_CORR)/final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(ROUTE_KIT)/lef/sg13g2_tech.lef $(ROUTE_KIT)/lef/sg13g2_stdcell.lef" \
	  -rd cell_gds=$(ROUTE_KIT)/gds/sg13g2_stdcell.gds \
	  -rd in_def=$(PNR_CORR)/final.def -rd top=ecr_corr -rd out_gds=$@ \
	  > $(PNR_CORR)/final_gds.log 2>&1 || { tail $(PNR_CORR)/final_gds.log; false; }

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

runs/ecr_corr_routed.png: $(PNR_CORR)/final.odb flow/route_picture.tcl
	PNR_LEVEL=ecr_corr PNR_BUILD=$(PNR_BUILD) PNR_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(PNR_OPENROAD) flow/route_picture.tcl
	convert $@ -colors 32 PNG8:$@
