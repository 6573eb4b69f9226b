# ============================================================================
# ovr_gds.mk : stream-out of the metal-only change
# ============================================================================

.PHONY: ovr-gds check-ovr-base-layers check-ovr-base-layers-bad

# The change's database, which the layout ECO writes
OVR_GDS_ODB ?= $(OVR_TOP)/ovr.odb
OVR_GDS_DEF ?= $(OVR_TOP)/ovr.def

# The late change's GDS steps are prerequisites in their own right, so that
# under make -j the change's chain waits for them, as make signoff runs the
# two changes side by side.
OVR_GDS_LATE_STREAM := $(ECO_TOP)/stream.gds
OVR_GDS_LATE_FINAL  := $(ECO_TOP)/final.gds
OVR_GDS_THREADS     ?= 4
OVR_GDS_PYTHON      ?= $(PYTHON_EXE)
OVR_GDS_RULES       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# ----------------------------------------------------------------------------
# Stream-out
# ----------------------------------------------------------------------------

# The change's DEF streams as the late change's does. Its new routing then
# replaces the old in a copy of the late change's final GDS, which keeps the
# seal ring, every layer below Metal1, TopMetal1, TopMetal2 and all fill
# outside the windows where the routing changed. Those windows alone are
# filled again, with the rules of fill_metal.py.
ovr-gds: $(OVR_TOP)/final.gds

$(eval $(call stamped,$(OVR_TOP)/stream.gds,$(OVR_GDS_ODB) $(OVR_GDS_DEF) \
  $(abspath $(PNR_CORR)/final.gds $(PNR_CORR)/ecr_corr.lef) flow/stream_gds.py,))

$(OVR_TOP)/stream.gds:
	klayout -zz -r flow/stream_gds.py \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lef_files="$(ROUTE_TOP_LEF)" -rd cell_gds="$(ROUTE_TOP_GDS)" \
	  -rd in_def=$(OVR_GDS_DEF) -rd top=frontage_ecr -rd out_gds=$@ \
	  > $(OVR_TOP)/stream_gds.log 2>&1 || { tail $(OVR_TOP)/stream_gds.log; false; }

$(eval $(call stamped,$(OVR_TOP)/patched.gds,$(OVR_TOP)/stream.gds $(OVR_GDS_LATE_STREAM) $(OVR_GDS_LATE_FINAL) \
  flow/ovr_patch_gds.py,))

$(OVR_TOP)/patched.gds:
	klayout -zz -r flow/ovr_patch_gds.py -rd base_stream=$(OVR_GDS_LATE_STREAM) -rd base_gds=$(OVR_GDS_LATE_FINAL) \
	  -rd in_gds=$(OVR_TOP)/stream.gds -rd top=frontage_ecr -rd out_gds=$@ -rd windows_gds=$(OVR_TOP)/windows.gds \
	  > $(OVR_TOP)/patched.log 2>&1 || { tail -n 20 $(OVR_TOP)/patched.log; false; }
	cat $(OVR_TOP)/patched.log

# Written with the patched GDS
$(OVR_TOP)/windows.gds: $(OVR_TOP)/patched.gds ;

# Fill of the five metals in their windows, at most four runs at a time
OVR_GDS_METAL_FILL := $(foreach metal,$(ROUTE_METALS),$(OVR_TOP)/metal$(metal)_fill.gds)

$(eval $(call stamp_of,$(OVR_TOP)/metal_fill,$(OVR_TOP)/patched.gds $(OVR_TOP)/windows.gds flow/fill_metal.py,$(ROUTE_METALS)))

$(OVR_GDS_METAL_FILL) &: $(OVR_TOP)/metal_fill.sha
	printf '%s\n' $(ROUTE_METALS) | xargs -P $(OVR_GDS_THREADS) -I {} \
	  sh -c 'klayout -zz -r flow/fill_metal.py -rd in_gds=$(OVR_TOP)/patched.gds -rd window_gds=$(OVR_TOP)/windows.gds \
	    -rd out_gds=$(OVR_TOP)/metal{}_fill.gds -rd top=frontage_ecr -rd metal={} > $(OVR_TOP)/metal{}_fill.log 2>&1'; \
	failed=$$?; \
	for metal in $(ROUTE_METALS); do tail -n 2 $(OVR_TOP)/metal$${metal}_fill.log; done; \
	[ $$failed -eq 0 ]

# The kit's density limits are read from its rule values
$(eval $(call stamped,$(OVR_TOP)/final.gds,$(OVR_TOP)/patched.gds $(OVR_TOP)/windows.gds $(OVR_GDS_METAL_FILL) \
  $(OVR_GDS_RULES) flow/ovr_final_gds.py,))

$(OVR_TOP)/final.gds:
	klayout -zz -r flow/ovr_final_gds.py -rd in_gds=$(OVR_TOP)/patched.gds -rd windows_gds=$(OVR_TOP)/windows.gds \
	  -rd metal_fill="$(OVR_GDS_METAL_FILL)" -rd top=frontage_ecr -rd out_gds=$@ \
	  -rd rules=$(OVR_GDS_RULES) \
	  > $(OVR_TOP)/final_gds.log 2>&1 || { tail -n 20 $(OVR_TOP)/final_gds.log; false; }
	cat $(OVR_TOP)/final_gds.log

# ============================================================================
# Checks
# ============================================================================

# Every layer but Metal1 to Metal5 and Via1 to Via4 of the change's final
# GDS must equal the late change's, flat, in a tiled XOR on at most four
# threads. A run that has not ended after an hour fails.
OVR_GDS_CHECKS := $(BUILD)/ovr/checks
OVR_GDS_CHECK   = timeout 3600 $(OVR_GDS_PYTHON) flow/check_base_layers.py --reference $(OVR_GDS_LATE_FINAL) \
                  --top frontage_ecr --threads $(OVR_GDS_THREADS) --layer-names $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

check-ovr-base-layers: $(OVR_TOP)/final.gds
	mkdir -p $(OVR_GDS_CHECKS)
	set -o pipefail; $(OVR_GDS_CHECK) $(OVR_TOP)/final.gds --report $(OVR_GDS_CHECKS)/base_layers.txt \
	  2>&1 | tee $(OVR_GDS_CHECKS)/base_layers.log

# The change's GDS with one logic cell moved by a site, which must fail on
# the base layers within that cell's old and new places alone
check-ovr-base-layers-bad: $(OVR_TOP)/final.gds
	mkdir -p $(OVR_GDS_CHECKS)
	rm -f $(OVR_GDS_CHECKS)/moved_cell.gds
	set -o pipefail; $(OVR_GDS_PYTHON) flow/ovr_moved_cell.py $(OVR_TOP)/final.gds $(OVR_GDS_CHECKS)/moved_cell.gds \
	  --top frontage_ecr | tee $(OVR_GDS_CHECKS)/moved_cell.txt
	set -o pipefail; $(OVR_GDS_CHECK) $(OVR_GDS_CHECKS)/moved_cell.gds --report $(OVR_GDS_CHECKS)/base_layers_bad.txt \
	  --expect-fail --expect-within "$$(sed -n 's/^footprint: //p' $(OVR_GDS_CHECKS)/moved_cell.txt)" \
	  2>&1 | tee $(OVR_GDS_CHECKS)/base_layers_bad.log
