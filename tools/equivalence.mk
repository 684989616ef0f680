# equivalence of the flow's netlists with the RTL
EQCHECK_NETLIST ?= build/tpsmon/6_detail_place.v

.PHONY: equivalence
equivalence: $(EQCHECK_NETLIST)
	bash tools/eqcheck.sh $(EQCHECK_NETLIST) build/tpsmon/synth.hints build/eqcheck
