CHECKS_OUT := build/checks
CHECKS_PYTHON ?= python3
# excerpts and pending rows of each check, with a prefix on the pending keys of a level other than the release
CHECK_REPORT = --report-dir $(CHECKS_OUT) $(if $(PENDING_PREFIX),--key-prefix $(PENDING_PREFIX))
# design description of the RTL and bench that the simulations and the equivalence job take
CHECK_DESIGN ?= $(REPAIR_SRC)/design.json

PLACED_DEF ?=
FLOORPLAN_ARGS ?=
SYNTH_NETLIST ?= build/tpsmon/synth.v
FINAL_NETLIST ?= build/tpsmon/final.v
FINAL_DEF ?= build/tpsmon/final.def
FLOORPLAN_DEF ?= build/tpsmon/1_floorplan.def
FINAL_GDS ?= build/tpsmon/final.gds
FINAL_SPEF ?= build/tpsmon/final.spef
CONSTRAINTS_DIR ?= constraints
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_SPEF ?= $(if $(filter $(FINAL_NETLIST),$(POWER_NETLIST)),$(FINAL_SPEF),)

VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
STA ?= sta
YOSYS ?= yosys
KLAYOUT_PYTHON ?= python3

CELL_MODELS := $(CHECKS_OUT)/models/sg13g2_stdcell.v
TYPICAL_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

CHECK_NAMES := check_floorplan check_power check_scan_shift check_reset_x check_adc_skew check_utilization check_tm2 check_bist_netlist check_clock_slew \
    check_preset_clear check_layers equivalence_routed

.PHONY: checks checks_eco1 checks_compact compact_check_floorplan $(CHECK_NAMES)

# every check runs even when one before it fails
checks:
	@status=0; for check in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	cat $(CHECKS_OUT)/pending.txt 2>/dev/null; exit $$status

# The same checks on the level of release 1.1, from its own layout, its patched sources and the parasitics of its
# own sign-off, into a folder of their own.
ECO1_CHECKS = CHECKS_OUT=build/checks_eco1 PENDING_PREFIX=tpsmon_eco1_ CHECK_DESIGN=$(ECO1_SRC)/design.json \
    PLACED_DEF=$(ECO1)/6_detail_place.def FLOORPLAN_DEF=$(ECO1)/1_floorplan.def SYNTH_NETLIST=$(ECO1)/synth.v \
    FINAL_NETLIST=$(ECO1)/final.v FINAL_DEF=$(ECO1)/final.def FINAL_GDS=$(ECO1)/final.gds \
    FINAL_SPEF=$(ECO1)/final_{corner}.spef POWER_SPEF=$(ECO1)/final_typ.spef
checks_eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1_src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(ECO1_CHECKS)

# The same checks on the compact level (release 1.2), from its own layout, release 1.1.1's sources and the parasitics
# of its own sign-off, into a folder of their own.
COMPACT_CHECKS = CHECKS_OUT=build/checks_compact PENDING_PREFIX=tpsmon_compact_ CHECK_DESIGN=$(ECO1_SRC)/design.json \
    FLOW_LEVEL_SETTINGS=flow/compact/settings.tcl PLACED_DEF=$(COMPACT)/6_detail_place.def \
    FLOORPLAN_DEF=$(COMPACT)/1_floorplan.def SYNTH_NETLIST=$(COMPACT)/synth.v FINAL_NETLIST=$(COMPACT)/final.v \
    FINAL_DEF=$(COMPACT)/final.def FINAL_GDS=$(COMPACT)/final.gds FINAL_SPEF=$(COMPACT)/final_{corner}.spef \
    POWER_SPEF=$(COMPACT)/final_typ.spef
checks_compact:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1_src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks $(COMPACT_CHECKS)

# behavioural cells from the Liberty; the clock gates are written by hand in checks/cells
$(CELL_MODELS): $(TYPICAL_STDCELL_LIB)
	@mkdir -p $(dir $@)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

check_floorplan:
	$(CHECKS_PYTHON) checks/floorplan.py $(CHECK_REPORT) $(if $(PLACED_DEF),--def $(PLACED_DEF)) \
	    $(if $(FLOW_LEVEL_SETTINGS),--level-settings $(FLOW_LEVEL_SETTINGS)) $(FLOORPLAN_ARGS)

# the floorplan check on the compact level's detailed placement, with the settings that its flow reads
COMPACT_PLACED_DEF ?= $(COMPACT)/6_detail_place.def
COMPACT_CHECKS_OUT ?= build/checks_compact
compact_check_floorplan:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check_floorplan \
	    FLOW_LEVEL_SETTINGS=flow/compact/settings.tcl PLACED_DEF=$(COMPACT_PLACED_DEF) \
	    CHECKS_OUT=$(COMPACT_CHECKS_OUT) PENDING_PREFIX=tpsmon_compact_

check_power: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/power.py $(CHECK_REPORT) --work $(CHECKS_OUT)/power --design $(CHECK_DESIGN) \
	    --netlist $(POWER_NETLIST) --cell-models $(CELL_MODELS) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	    --verilator "$(VERILATOR)" --sta "$(STA)"

check_scan_shift: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/scan_shift.py $(CHECK_REPORT) --work $(CHECKS_OUT)/scan_shift --netlist $(FINAL_NETLIST) \
	    --cell-models $(CELL_MODELS) --iverilog "$(IVERILOG)" --vvp "$(VVP)"

check_reset_x: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/reset_x.py $(CHECK_REPORT) --work $(CHECKS_OUT)/reset_x --design $(CHECK_DESIGN) \
	    --netlist $(FINAL_NETLIST) --cell-models $(CELL_MODELS) --simulator "$(FOUR_STATE_SIM)"

check_adc_skew:
	$(CHECKS_PYTHON) checks/adc_skew.py $(CHECK_REPORT) --work $(CHECKS_OUT)/adc_skew --netlist $(FINAL_NETLIST) \
	    --spef "$(FINAL_SPEF)" --sta "$(STA)"

check_utilization:
	$(CHECKS_PYTHON) checks/utilization.py $(CHECK_REPORT) --def $(FLOORPLAN_DEF) \
	    $(if $(FLOW_LEVEL_SETTINGS),--level-settings $(FLOW_LEVEL_SETTINGS))

check_tm2:
	$(KLAYOUT_PYTHON) checks/tm2.py $(CHECK_REPORT) --gds $(FINAL_GDS)

check_bist_netlist: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/bist_netlist.py $(CHECK_REPORT) --work $(CHECKS_OUT)/bist_netlist --design $(CHECK_DESIGN) \
	    --netlist $(FINAL_NETLIST) --cell-models $(CELL_MODELS) --verilator "$(VERILATOR)"

check_clock_slew:
	$(CHECKS_PYTHON) checks/clock_slew.py $(CHECK_REPORT) --work $(CHECKS_OUT)/clock_slew --netlist $(FINAL_NETLIST) \
	    --spef "$(FINAL_SPEF)" --constraints $(CONSTRAINTS_DIR) --sta "$(STA)"

check_preset_clear:
	$(CHECKS_PYTHON) checks/preset_clear.py $(CHECK_REPORT) --work $(CHECKS_OUT)/preset_clear --netlist $(FINAL_NETLIST) \
	    --spef "$(FINAL_SPEF)" --constraints $(CONSTRAINTS_DIR) --sta "$(STA)"

# twice the planned strap pitch of each layer
LAYERS_GAP_LIMITS := --gap-limit Metal5=75.6 --gap-limit TopMetal1=151.2 --gap-limit TopMetal2=151.2

check_layers:
	$(CHECKS_PYTHON) checks/layers.py $(CHECK_REPORT) --def $(FINAL_DEF) $(LAYERS_GAP_LIMITS)
