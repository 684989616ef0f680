REPORTS_OUT ?= build/reports
OPENROAD ?= openroad -no_splash
POWER_ACTIVITY ?= $(CHECKS_OUT)/power
SIGNOFF_IR ?= build/signoff/tpsmon/ir
REPORT_THREADS ?= 4
# the typical parasitics that make signoff links beside the routed chip
REPORT_SPEF ?= $(dir $(FINAL_NETLIST))final_typ.spef

.PHONY: reports reports_eco1 reports_compact power_report ir_maps bist_report

reports:
	@status=0; for report in power_report ir_maps bist_report; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$report || status=1; \
	done; exit $$status

power_report: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/power_report.py --design $(CHECK_DESIGN) --netlist $(POWER_NETLIST) --spef "$(REPORT_SPEF)" \
	    --cell-models $(CELL_MODELS) --activity-dir $(POWER_ACTIVITY) --work $(REPORTS_OUT)/power \
	    --report-dir $(REPORTS_OUT) --verilator "$(VERILATOR)" --sta "$(STA)"

ir_maps: power_report
	$(CHECKS_PYTHON) checks/ir_maps.py --def $(FINAL_DEF) --spef "$(REPORT_SPEF)" \
	    --activity-dir $(REPORTS_OUT)/power --activity-dir $(POWER_ACTIVITY) --work $(REPORTS_OUT)/ir \
	    --report-dir $(REPORTS_OUT) --openroad "$(OPENROAD)" --threads $(REPORT_THREADS) --signoff-ir $(SIGNOFF_IR)

bist_report: $(CELL_MODELS)
	$(CHECKS_PYTHON) checks/bist_report.py --design $(CHECK_DESIGN) --netlist $(FINAL_NETLIST) --cell-models $(CELL_MODELS) \
	    --work $(REPORTS_OUT)/bist --report-dir $(REPORTS_OUT) --verilator "$(VERILATOR)"

# the same reports of release 1.1, from its routed chip, patched sources and sign-off run
reports_eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1_src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports $(ECO1_CHECKS) REPORTS_OUT=build/reports_eco1 \
	    SIGNOFF_IR=build/signoff/tpsmon_eco1/ir

# the same reports of release 1.2, from the compact die, release 1.1.1's sources and the compact level's sign-off run
reports_compact:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco1_src
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reports $(COMPACT_CHECKS) REPORTS_OUT=build/reports_compact \
	    SIGNOFF_IR=build/signoff/tpsmon_compact/ir
