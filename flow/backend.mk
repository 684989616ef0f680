BUILD ?= build/tpsmon
PICTURES ?= build/flow
FLOW_COMMON ?= flow/settings.tcl flow/load.tcl
BACKEND ?= build/backend
KLAYOUT ?= klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SDC_FILES := constraints/func.sdc constraints/shift.sdc
CTS_HOOK := $(wildcard tools/hooks/cts.tcl)

.PHONY: cts repair global_route route eco final gds congestion path_report

# clock trees
CTS_INPUTS := $(BUILD)/6_detail_place.def flow/cts.tcl $(CTS_HOOK) constraints/func.sdc $(FLOW_COMMON)
$(BUILD)/7_cts.hash: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),$(PNR))
$(BUILD)/7_cts.def: $(BUILD)/7_cts.hash
	@mkdir -p $(BACKEND)
	$(call run_stage,cts,7_cts)
cts: $(BUILD)/7_cts.def

# setup and hold at slow and fast
REPAIR_INPUTS := $(BUILD)/7_cts.def flow/repair.tcl $(SDC_FILES) $(FLOW_COMMON)
$(BUILD)/8_repair.hash: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS),$(PNR))
$(BUILD)/8_repair.def: $(BUILD)/8_repair.hash
	$(call run_stage,repair,8_repair)
repair: $(BUILD)/8_repair.def

# global route, its repair and antenna diodes; the guides go along with the checkpoint
GLOBAL_ROUTE_INPUTS := $(BUILD)/8_repair.def flow/global_route.tcl $(SDC_FILES) $(FLOW_COMMON)
$(BUILD)/9_global_route.hash: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(PNR))
$(BUILD)/9_global_route.def: $(BUILD)/9_global_route.hash
	$(call run_stage,global_route,9_global_route)
	@grep -E 'GRT-9010|GRT-9011' $(BUILD)/9_global_route.log | tail -n 2
$(BUILD)/9_global_route.guide: $(BUILD)/9_global_route.def ;
global_route: $(BUILD)/9_global_route.def

# detailed route, antennas and fillers
ROUTE_INPUTS := $(BUILD)/9_global_route.def $(BUILD)/9_global_route.guide flow/route.tcl constraints/func.sdc \
    $(FLOW_COMMON)
$(BUILD)/10_route.hash: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),$(PNR))
$(BUILD)/10_route.def: $(BUILD)/10_route.hash
	$(call run_stage,route,10_route)
route: $(BUILD)/10_route.def

# repair of the last misses on extracted wires, routed again where it changed
ECO_INPUTS := $(BUILD)/10_route.def flow/eco.tcl $(SDC_FILES) $(FLOW_COMMON)
$(BUILD)/11_eco.hash: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR))
$(BUILD)/11_eco.def: $(BUILD)/11_eco.hash
	$(call run_stage,eco,11_eco)
eco: $(BUILD)/11_eco.def

# final database, netlist and picture
FINAL_INPUTS := $(BUILD)/11_eco.def flow/final.tcl flow/picture.tcl $(SDC_FILES) $(FLOW_COMMON)
$(BUILD)/final.hash: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR) $(VIEWER))
$(BUILD)/final.def: $(BUILD)/final.hash
	$(call run_stage,final,final)
	@mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(VIEWER) flow/picture.tcl \
	    > $(BACKEND)/picture.log 2>&1 < /dev/null || { tail -n 20 $(BACKEND)/picture.log; exit 1; }
	@grep -E '^(standard cells|worst slack|tns)' $(BUILD)/final.log
final: $(BUILD)/final.def

# stream with seal ring and fill
GDS_INPUTS := $(BUILD)/final.def flow/gds.py flow/settings.tcl $(FLOW_LEVEL_SETTINGS)
$(BUILD)/gds.hash: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(KLAYOUT))
$(BUILD)/final.gds: $(BUILD)/gds.hash
	@echo "gds: started $$(date +%T)"
	@start=$$(date +%s); PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py \
	    -rd layout_def=$(BUILD)/final.def -rd output=$@ > $(BUILD)/gds.log 2>&1 \
	    || { tail -n 40 $(BUILD)/gds.log; exit 1; }; echo "gds: $$(( $$(date +%s) - start )) s"
	@grep -aE '^density' $(BUILD)/gds.log
gds: $(BUILD)/final.gds

# congestion map of the repaired placement, drawn by the viewer's own global route
CONGESTION_WINDOW ?= 1150 950 2950 1750
congestion: $(BUILD)/8_repair.def flow/congestion_picture.tcl flow/congestion_map.py
	@mkdir -p $(PICTURES)
	PICTURE_DIR=$(PICTURES) PICTURE_DEF=$(BUILD)/8_repair.def QT_QPA_PLATFORM=offscreen $(VIEWER) \
	    flow/congestion_picture.tcl > $(PICTURES)/congestion.log 2>&1 < /dev/null \
	    || { tail -n 20 $(PICTURES)/congestion.log; exit 1; }
	python3 flow/congestion_map.py $(PICTURES)/congestion.csv $(PICTURES)/congestion_mouths.png \
	    --window $(CONGESTION_WINDOW) --scale 2

# worst path of each class at slow and fast, on the sign-off parasitics that make signoff links
STA ?= sta
path_report: $(BUILD)/final.v flow/path_classes.tcl constraints/func.sdc
	@mkdir -p $(PICTURES)
	@for corner in slow fast; do \
	    test -s $(BUILD)/final_$$corner.spef || { echo "no parasitics $(BUILD)/final_$$corner.spef"; exit 1; }; \
	    PATH_CORNER=$$corner PATH_NETLIST=$(BUILD)/final.v PATH_SPEF=$(BUILD)/final_$$corner.spef \
	        $(STA) -no_init -exit flow/path_classes.tcl > $(PICTURES)/paths_$$corner.log 2>&1 \
	        || { tail -n 20 $(PICTURES)/paths_$$corner.log; exit 1; }; \
	    grep -E '^(register|input|adc_clk|spi_sclk|clk_sys|clock gate|recovery)' $(PICTURES)/paths_$$corner.log \
	        > $(PICTURES)/paths_$$corner.txt; \
	    test $$(wc -l < $(PICTURES)/paths_$$corner.txt) -eq 16 || { echo "path report of $$corner incomplete"; exit 1; }; \
	done
	@cat $(PICTURES)/paths_slow.txt $(PICTURES)/paths_fast.txt
