ECO1 := build/tpsmon_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/tpsmon_eco1.patch
ECO1_BASE := design.json $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/* tests/unit/control/*))
eco1_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)
eco1_rtl_list = $(shell test -f $(ECO1_SRC)/design.json && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

.PHONY: eco1_src eco1_synth eco1_edit eco1_route eco1_final eco1_gds eco1_patch eco1_pictures

# the released sources with the ECO's patch, in a copy that the patch must fit exactly; the unit test of the
# control units comes along, since the patch extends it
$(ECO1)/src.hash: $(ECO1_BASE) $(ECO1_PATCH) FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCH),patch -p1)
$(ECO1_SRC)/design.json: $(ECO1)/src.hash
	@rm -rf $(ECO1_SRC) $(ECO1)/base
	@mkdir -p $(ECO1_SRC) $(ECO1)/base
	@cp --parents $(ECO1_BASE) $(ECO1_SRC)
	@cp --parents $(ECO1_BASE) $(ECO1)/base
	patch -p1 -d $(ECO1_SRC) --forward --batch --no-backup-if-mismatch -r - < $(ECO1_PATCH)
	@grep -q '"build/tpsmon_eco1/src/rtl/' $@ || { echo "eco1_src: the patched design.json does not name the copy"; exit 1; }
eco1_src: $(ECO1_SRC)/design.json

# the patch again from an edited copy, against the released files, without dates
eco1_patch:
	@test -d $(ECO1)/base -a -d $(ECO1_SRC) || { echo "eco1_patch: run make eco1_src first"; exit 1; }
	@cd $(ECO1) && { diff -ruN base src > patch.raw; test $$? -le 1; }
	sed -e 's#^diff -ruN base/\([^ ]*\) src/.*#diff -ruN a/\1 b/\1#' -e 's#^--- base/\([^\t]*\).*#--- a/\1#' \
	    -e 's#^+++ src/\([^\t]*\).*#+++ b/\1#' $(ECO1)/patch.raw > $(ECO1_PATCH)
	@grep -c '^+++ ' $(ECO1_PATCH) | sed 's/^/eco1_patch: files changed: /'

# reference netlist of the revised part
ECO1_SYNTH_INPUTS := $(ECO1)/src.hash constraints/func.sdc tools/synth.tcl flow/settings.tcl
$(ECO1)/synth.hash: $(ECO1_SRC)/design.json $(ECO1_SYNTH_INPUTS) FORCE
	$(call stamp,$(ECO1_SYNTH_INPUTS),$(SYNTH))
$(ECO1)/synth.v: $(ECO1)/synth.hash
	@echo "eco1 synth: started $$(date +%T)"
	@start=$$(date +%s); $(SYNTH) $@ constraints/func.sdc $(eco1_rtl) > $(ECO1)/synth.log 2>&1 \
	    || { tail -n 40 $(ECO1)/synth.log; exit 1; }; echo "eco1 synth: $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area) ' $(ECO1)/synth.log
eco1_synth: $(ECO1)/synth.v

define run_eco1_stage
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); $(PNR) flow/$(1).tcl > $(ECO1)/$(1).log 2>&1 || { tail -n 40 $(ECO1)/$(1).log; exit 1; }; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# new cells into the routed database of the release, placed and stitched
ECO1_EDIT_INPUTS := $(BUILD)/final.def $(ECO1)/synth.v flow/eco1_edit.tcl $(FLOW_COMMON)
$(ECO1)/1_edit.hash: $(ECO1_EDIT_INPUTS) FORCE
	$(call stamp,$(ECO1_EDIT_INPUTS),$(PNR))
$(ECO1)/1_edit.def: $(ECO1)/1_edit.hash
	$(call run_eco1_stage,eco1_edit)
	@grep -E '^eco1:' $(ECO1)/eco1_edit.log
eco1_edit: $(ECO1)/1_edit.def

# only the touched nets routed again, fill where cells went in
ECO1_ROUTE_INPUTS := $(ECO1)/1_edit.def flow/eco1_route.tcl $(SDC_FILES) $(FLOW_COMMON)
$(ECO1)/2_route.hash: $(ECO1_ROUTE_INPUTS) FORCE
	$(call stamp,$(ECO1_ROUTE_INPUTS),$(PNR))
$(ECO1)/2_route.def: $(ECO1)/2_route.hash
	$(call run_eco1_stage,eco1_route)
	@grep -E '^eco1:' $(ECO1)/eco1_route.log
eco1_route: $(ECO1)/2_route.def

# final database, netlist, report and picture
ECO1_FINAL_INPUTS := $(ECO1)/2_route.def flow/eco1_final.tcl flow/picture.tcl flow/eco1_picture.tcl $(SDC_FILES) \
    $(FLOW_COMMON)
$(ECO1)/final.hash: $(ECO1_FINAL_INPUTS) FORCE
	$(call stamp,$(ECO1_FINAL_INPUTS),$(PNR) $(VIEWER))
$(ECO1)/final.def: $(ECO1)/final.hash
	$(call run_eco1_stage,eco1_final)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=../tpsmon_eco1/final $(VIEWER) flow/picture.tcl \
	    > $(ECO1)/picture.log 2>&1 < /dev/null || { tail -n 20 $(ECO1)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/eco1_picture.tcl > $(ECO1)/eco_picture.log 2>&1 < /dev/null \
	    || { tail -n 20 $(ECO1)/eco_picture.log; exit 1; }
	@grep -E '^(standard cells|worst slack|tns)' $(ECO1)/eco1_final.log
eco1_final: $(ECO1)/final.def

# stream with seal ring and fill, as for the release
ECO1_GDS_INPUTS := $(ECO1)/final.def flow/gds.py flow/settings.tcl
$(ECO1)/gds.hash: $(ECO1_GDS_INPUTS) FORCE
	$(call stamp,$(ECO1_GDS_INPUTS),$(KLAYOUT))
$(ECO1)/final.gds: $(ECO1)/gds.hash
	@echo "eco1 gds: started $$(date +%T)"
	@start=$$(date +%s); PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py \
	    -rd layout_def=$(ECO1)/final.def -rd output=$@ > $(ECO1)/gds.log 2>&1 \
	    || { tail -n 40 $(ECO1)/gds.log; exit 1; }; echo "eco1 gds: $$(( $$(date +%s) - start )) s"
	@grep -aE '^density' $(ECO1)/gds.log
eco1_gds: $(ECO1)/final.gds

# Release 1.1 with CHIP_ID as released, WAKE_ON_LOSS held at 0 and EVENTS[6] left out of the read data, for the
# proof that nothing else changed at the ports. The bad copy still reads EVENTS[6], so its proof must fail.
ECO1_MASK_PATCH := eco/tpsmon_eco1_masked.patch
.PHONY: eco1_masked_src
$(ECO1)/masked.hash: $(ECO1)/src.hash $(ECO1_MASK_PATCH) FORCE
	$(call stamp,$(ECO1)/src.hash $(ECO1_MASK_PATCH),patch -p1)
$(ECO1)/masked/rtl/register_file.v: $(ECO1)/masked.hash $(ECO1_SRC)/design.json
	@rm -rf $(ECO1)/masked $(ECO1)/masked_fault
	@mkdir -p $(ECO1)/masked $(ECO1)/masked_fault
	@cp -r $(ECO1_SRC)/rtl $(ECO1)/masked/
	patch -p1 -d $(ECO1)/masked --forward --batch --no-backup-if-mismatch -r - < $(ECO1_MASK_PATCH)
	@cp -r $(ECO1)/masked/rtl $(ECO1)/masked_fault/
	@sed -i "s/read_value = {10'd0, events\[5:0\]};/read_value = {9'd0, events};/" $(ECO1)/masked_fault/rtl/register_file.v
	@grep -q "read_value = {9'd0, events};" $(ECO1)/masked_fault/rtl/register_file.v
eco1_masked_src: $(ECO1)/masked/rtl/register_file.v

# pictures for the documents: the whole revised chip, and the ECO's cells highlighted among their neighbours
doc/images/routed_eco1.png: $(ECO1)/final.def
	@mkdir -p $(@D)
	convert $(ECO1)/final.png -resize 800x800 -colors 64 $@

doc/images/eco1_cells.png: $(ECO1)/final.def
	@mkdir -p $(@D)
	convert $(ECO1)/eco_cells.png -resize 1000x1000 -colors 64 $@

eco1_pictures: doc/images/routed_eco1.png doc/images/eco1_cells.png
