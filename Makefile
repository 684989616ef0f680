include tools/tools.mk
include tools/equivalence.mk
include checks/checks.mk
include checks/reports.mk
include flow/backend.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/compact.mk

BUILD := build/tpsmon
PICTURES := build/flow
FLOW_COMMON := flow/settings.tcl flow/load.tcl
# a level with a floorplan of its own names its settings here, and the layout scripts read them after the release's
FLOW_LEVEL_SETTINGS ?=
export FLOW_LEVEL_SETTINGS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan_swap pdn place scan_stitch detail_place report check_place signoff pictures test clean FORCE

all: report

# A stage reruns only when the hash of its inputs changes, so a checkpoint that is rewritten with the same content
# leaves the later stages alone. Each make writes its hash to a file of its own first, since makes that run side by
# side all stamp the copy of the sources.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

define run_stage
	@echo "$(1): started $$(date +%T)"
	@start=$$(date +%s); $(PNR) $(or $(3),flow/$(1).tcl) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; exit 1; }; \
	    echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# the level's sources: release 1.0.1 with the repair, from flow/repair.mk
include flow/repair.mk

# synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl flow/settings.tcl
$(BUILD)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH))
$(BUILD)/synth.v: $(BUILD)/synth.hash
	@echo "synth: started $$(date +%T)"
	@start=$$(date +%s); $(SYNTH) $@ constraints/func.sdc $(RTL_FILES) > $(BUILD)/synth.log 2>&1 \
	    || { tail -n 40 $(BUILD)/synth.log; exit 1; }; echo "synth: $$(( $$(date +%s) - start )) s"
	@grep -E '^(cells|registers|area) ' $(BUILD)/synth.log
synth: $(BUILD)/synth.v

# floorplan
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS := $(BUILD)/synth.v $(FLOORPLAN_SCRIPT) $(FLOW_COMMON)
$(BUILD)/1_floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(PNR))
$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.hash
	$(call run_stage,floorplan,1_floorplan,$(FLOORPLAN_SCRIPT))
floorplan: $(BUILD)/1_floorplan.def

# scan flip-flops, before the grid
SCAN_SWAP_INPUTS := $(BUILD)/1_floorplan.def flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/2_scan_swap.hash: $(SCAN_SWAP_INPUTS) FORCE
	$(call stamp,$(SCAN_SWAP_INPUTS),$(PNR))
$(BUILD)/2_scan_swap.def: $(BUILD)/2_scan_swap.hash
	$(call run_stage,scan_swap,2_scan_swap)
scan_swap: $(BUILD)/2_scan_swap.def

# power grid
PDN_SCRIPT ?= flow/pdn.tcl
PDN_INPUTS := $(BUILD)/2_scan_swap.def $(PDN_SCRIPT) $(FLOW_COMMON)
$(BUILD)/3_pdn.hash: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),$(PNR))
$(BUILD)/3_pdn.def: $(BUILD)/3_pdn.hash
	$(call run_stage,pdn,3_pdn,$(PDN_SCRIPT))
pdn: $(BUILD)/3_pdn.def

# global placement
PLACE_INPUTS := $(BUILD)/3_pdn.def flow/place.tcl constraints/func.sdc $(FLOW_COMMON)
$(BUILD)/4_place.hash: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),$(PNR))
$(BUILD)/4_place.def: $(BUILD)/4_place.hash
	$(call run_stage,place,4_place)
place: $(BUILD)/4_place.def

# scan chains by location
SCAN_STITCH_INPUTS := $(BUILD)/4_place.def flow/scan_stitch.tcl $(FLOW_COMMON)
$(BUILD)/5_scan_stitch.hash: $(SCAN_STITCH_INPUTS) FORCE
	$(call stamp,$(SCAN_STITCH_INPUTS),$(PNR))
$(BUILD)/5_scan_stitch.def: $(BUILD)/5_scan_stitch.hash
	$(call run_stage,scan_stitch,5_scan_stitch)
scan_stitch: $(BUILD)/5_scan_stitch.def

# repair and detailed placement
DETAIL_PLACE_INPUTS := $(BUILD)/5_scan_stitch.def flow/detail_place.tcl constraints/func.sdc $(FLOW_COMMON)
$(BUILD)/6_detail_place.hash: $(DETAIL_PLACE_INPUTS) FORCE
	$(call stamp,$(DETAIL_PLACE_INPUTS),$(PNR))
$(BUILD)/6_detail_place.def: $(BUILD)/6_detail_place.hash
	$(call run_stage,detail_place,6_detail_place)
detail_place: $(BUILD)/6_detail_place.def

# placement report and picture
REPORT_INPUTS := $(BUILD)/6_detail_place.def flow/report_place.tcl flow/picture.tcl constraints/func.sdc $(FLOW_COMMON)
$(BUILD)/report.hash: $(REPORT_INPUTS) FORCE
	$(call stamp,$(REPORT_INPUTS),$(PNR) $(VIEWER))
$(PICTURES)/report_place.txt: $(BUILD)/report.hash
	@mkdir -p $(PICTURES)
	$(PNR) flow/report_place.tcl > $@ 2>&1 || { tail -n 40 $@; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=6_detail_place $(VIEWER) flow/picture.tcl \
	    > $(PICTURES)/picture.log 2>&1 < /dev/null || { tail -n 20 $(PICTURES)/picture.log; exit 1; }
	@test -s $(PICTURES)/6_detail_place.png
	@grep -E '^(standard cells|Design area|tns|wns|worst slack)' $@
report: $(PICTURES)/report_place.txt

# pictures for the documents, scaled down from the flow's own
doc/images/placed.png: $(PICTURES)/report_place.txt
	@mkdir -p $(@D)
	convert $(PICTURES)/6_detail_place.png -resize 800x800 -colors 64 $@

doc/images/routed.png: $(BUILD)/final.def
	@mkdir -p $(@D)
	convert $(PICTURES)/final.png -resize 800x800 -colors 64 $@

pictures: doc/images/placed.png doc/images/routed.png

# placed design against its constraints, macros and supplies
check_place: $(BUILD)/4_place.def
	$(PNR) flow/check_place.tcl > $(BUILD)/check_place.log 2>&1 || { grep -E '^FAIL|check:' $(BUILD)/check_place.log; exit 1; }
	@grep -E 'check:' $(BUILD)/check_place.log

# The whole sign-off from a clean checkout: the three levels to GDS,
# then for each level the sign-off command and the project's own checks on the same layout, with the parasitics
# that the command extracted. One sign-off run at a time, eight threads each: a run holds up to 21 GB and its DRC
# decks up to 9 GB more, so two side by side overran the machine's 47 GB. A level's project checks (up to about
# 8 GB) run beside the next level's sign-off, which keeps the whole run near four hours. Every level runs even
# when one before it fails, and make signoff fails when any level fails.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= 8
SIGNOFF_LEVELS := tpsmon tpsmon_eco1 tpsmon_compact
SIGNOFF_LOGS := build/signoff/logs
level_build = $(if $(filter tpsmon,$(1)),$(BUILD),$(if $(filter tpsmon_eco1,$(1)),$(ECO1),$(COMPACT)))
level_checks = $(if $(filter tpsmon,$(1)),checks,$(if $(filter tpsmon_eco1,$(1)),checks_eco1,checks_compact))
link_parasitics = for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
    ln -sf $(abspath $(1))/parasitics/$$corner.spef $(2)/final_$${corner%%_*}.spef; done
# the project's checks of a level in the background, with their exit status in a file of their own
checks_in_background = { $(MAKE) --no-print-directory signoff_checks_$(1) > $(SIGNOFF_LOGS)/checks_$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/checks_$(1).status; } &
checks_result = wait; cat $(SIGNOFF_LOGS)/checks_$(1).log; test "$$(cat $(SIGNOFF_LOGS)/checks_$(1).status)" = 0 || status=1
.PHONY: signoff_layouts $(foreach level,$(SIGNOFF_LEVELS),signoff_$(level) signoff_run_$(level) signoff_checks_$(level))
signoff: signoff_layouts
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; status=0; \
	$(MAKE) --no-print-directory signoff_run_tpsmon || status=1; \
	$(call checks_in_background,tpsmon) \
	$(MAKE) --no-print-directory signoff_run_tpsmon_eco1 || status=1; \
	$(call checks_result,tpsmon); \
	$(call checks_in_background,tpsmon_eco1) \
	$(MAKE) --no-print-directory signoff_run_tpsmon_compact || status=1; \
	$(call checks_result,tpsmon_eco1); \
	$(MAKE) --no-print-directory signoff_checks_tpsmon_compact || status=1; \
	exit $$status

signoff_layouts: $(BUILD)/final.gds $(ECO1)/final.gds
	@$(MAKE) --no-print-directory compact_gds

# one level alone: its sign-off, then its project checks
$(foreach level,$(SIGNOFF_LEVELS),signoff_$(level)): signoff_%:
	@status=0; $(MAKE) --no-print-directory signoff_run_$* || status=1; \
	$(MAKE) --no-print-directory signoff_checks_$* || status=1; \
	exit $$status

$(foreach level,$(SIGNOFF_LEVELS),signoff_run_$(level)): signoff_run_%:
	@status=0; signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$* || status=1; \
	$(call link_parasitics,build/signoff/$*,$(call level_build,$*)); \
	exit $$status

$(foreach level,$(SIGNOFF_LEVELS),signoff_checks_$(level)): signoff_checks_%:
	@$(MAKE) --no-print-directory $(call level_checks,$*) FINAL_SPEF=$(call level_build,$*)/final_{corner}.spef \
	    POWER_SPEF=$(call level_build,$*)/final_typ.spef

# everything that CI runs
test:
	bash tests/run_all.sh

clean:
	rm -rf $(BUILD) $(PICTURES)/*.png $(PICTURES)/report_place.txt $(PICTURES)/picture.log
