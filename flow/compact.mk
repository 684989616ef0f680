# Release 1.2, the compact die: release 1.1.1's sources, as make eco1_src writes them, from synthesis to GDS on a
# floorplan and grid of its own. The stage scripts are the release's, with the level's settings read after its own.
COMPACT := build/tpsmon_compact
COMPACT_LEVEL = BUILD=$(COMPACT) PICTURES=$(COMPACT)/flow BACKEND=$(COMPACT)/backend \
    FLOW_LEVEL_SETTINGS=flow/compact/settings.tcl \
    FLOW_COMMON="flow/settings.tcl flow/load.tcl flow/compact/settings.tcl" \
    FLOORPLAN_SCRIPT=flow/compact/floorplan.tcl PDN_SCRIPT=flow/compact/pdn.tcl \
    RTL_FILES="$(eco1_rtl)"
COMPACT_STAGES := synth floorplan scan_swap pdn place scan_stitch detail_place report check_place cts repair \
    global_route route eco final gds congestion density_6_detail_place

.PHONY: $(addprefix compact_,$(COMPACT_STAGES))
$(addprefix compact_,$(COMPACT_STAGES)): compact_%: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_LEVEL) $*

# peak cell density of a placement, in 50 um squares
density_%: $(BUILD)/%.def
	@DENSITY_STAGE=$* $(PNR) flow/density.tcl > $(BUILD)/density_$*.log 2>&1 || { tail -n 20 $(BUILD)/density_$*.log; exit 1; }
	@grep -E '^(density|peak|region)' $(BUILD)/density_$*.log

# pictures of the compact die for the documents, scaled down from the flow's own
.PHONY: compact_pictures
compact_pictures: compact_final compact_report
	@mkdir -p doc/images
	convert $(COMPACT)/flow/6_detail_place.png -resize 800x800 -colors 64 doc/images/compact_placed.png
	convert $(COMPACT)/flow/final.png -resize 800x800 -colors 64 doc/images/compact_routed.png
