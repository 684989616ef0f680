ECO1 := build/tpsmon_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/tpsmon_eco1.patch
REPAIR_PATCH := eco/tpsmon_eco1_repair.patch
ECO1_BASE := design.json $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/* tests/models/* tests/unit/control/* \
    tests/unit/rotator/* tests/unit/fft_engine/*))
eco1_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)
eco1_rtl_list = $(shell test -f $(ECO1_SRC)/design.json && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

.PHONY: eco1_src eco1_patch repair_patch

# The released sources with ECO 1's patch and then the repair's, in a copy that each patch must fit exactly. The
# unit test of the control units comes along, since ECO 1 extends it. The copy before the repair stays beside it
# in $(ECO1)/eco1, for the repair's patch and for runs of release 1.1 as released.
$(ECO1)/src.hash: $(ECO1_BASE) $(ECO1_PATCH) $(REPAIR_PATCH) FORCE
	$(call stamp,$(ECO1_BASE) $(ECO1_PATCH) $(REPAIR_PATCH),patch -p1)
$(ECO1_SRC)/design.json: $(ECO1)/src.hash
	@rm -rf $(ECO1_SRC) $(ECO1)/base $(ECO1)/eco1
	@mkdir -p $(ECO1_SRC) $(ECO1)/base
	@cp --parents $(ECO1_BASE) $(ECO1_SRC)
	@cp --parents $(ECO1_BASE) $(ECO1)/base
	patch -p1 -d $(ECO1_SRC) --forward --batch --no-backup-if-mismatch -r - < $(ECO1_PATCH)
	@cp -r $(ECO1_SRC) $(ECO1)/eco1
	patch -p1 -d $(ECO1_SRC) --forward --batch --no-backup-if-mismatch -r - < $(REPAIR_PATCH)
	@grep -q '"build/tpsmon_eco1/src/rtl/' $@ || { echo "eco1_src: the patched design.json does not name the copy"; exit 1; }
eco1_src: $(ECO1_SRC)/design.json

# a patch again from an edited copy, without dates: ECO 1's against the released files, the repair's against
# release 1.1
patch_from = cd $(ECO1) && { diff -ruN -x __pycache__ -x build $(1) $(2) > patch.raw; test $$? -le 1; }; \
    sed -e 's\#^diff -ruN -x __pycache__ -x build $(1)/\([^ ]*\) $(2)/.*\#diff -ruN a/\1 b/\1\#' -e 's\#^--- $(1)/\([^\t]*\).*\#--- a/\1\#' \
    -e 's\#^+++ $(2)/\([^\t]*\).*\#+++ b/\1\#' patch.raw
eco1_patch:
	@test -d $(ECO1)/base -a -d $(ECO1)/eco1 || { echo "eco1_patch: run make eco1_src first"; exit 1; }
	@($(call patch_from,base,eco1)) > $(ECO1_PATCH)
	@grep -c '^+++ ' $(ECO1_PATCH) | sed 's/^/eco1_patch: files changed: /'

repair_patch:
	@test -d $(ECO1)/eco1 -a -d $(ECO1_SRC) || { echo "repair_patch: run make eco1_src first"; exit 1; }
	@($(call patch_from,eco1,src)) > $(REPAIR_PATCH)
	@grep -c '^+++ ' $(REPAIR_PATCH) | sed 's/^/repair_patch: files changed: /'

# Release 1.1 with the repair, laid out from synthesis with the released chip's floorplan, grid and stage scripts.
# ECO 1's own layout scripts (flow/eco1_edit.tcl, eco1_route.tcl, eco1_final.tcl, eco1_picture.tcl) edited the
# routed database of release 1.0.1 and are no longer part of the build.
ECO1_LEVEL = BUILD=$(ECO1) PICTURES=$(ECO1)/flow BACKEND=$(ECO1)/backend FLOW_LEVEL_SETTINGS=flow/eco1/settings.tcl \
    FLOW_COMMON="flow/settings.tcl flow/load.tcl flow/eco1/settings.tcl" RTL_FILES="$(eco1_rtl)"
ECO1_STAGES := synth floorplan scan_swap pdn place scan_stitch detail_place report check_place cts repair \
    global_route route eco final gds congestion

.PHONY: $(addprefix eco1_,$(ECO1_STAGES))
$(addprefix eco1_,$(ECO1_STAGES)): eco1_%: $(ECO1_SRC)/design.json
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_LEVEL) $*

# the level's results for other targets; inside the level's own make the release's rules build them
ifneq ($(BUILD),$(ECO1))
$(ECO1)/final.def: $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_LEVEL) final

$(ECO1)/final.gds: $(ECO1_SRC)/design.json FORCE
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO1_LEVEL) gds
endif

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

# the whole revised chip for the documents
doc/images/routed_eco1.png: $(ECO1)/final.def
	@mkdir -p $(@D)
	convert $(ECO1)/flow/final.png -resize 800x800 -colors 64 $@

.PHONY: eco1_pictures
eco1_pictures: doc/images/routed_eco1.png
