# equivalence of the flow's netlists with the RTL that a design description names
EQCHECK_DESIGN ?= build/tpsmon/src/design.json
EQCHECK_NETLIST ?= build/tpsmon/6_detail_place.v
EQCHECK_HINTS ?= $(dir $(EQCHECK_NETLIST))synth.hints
EQCHECK_WORK ?= build/eqcheck
EQCHECK_FAULTS := invert_miso_enable miso_enable_on_zero

.PHONY: equivalence equivalence_faults equivalence_routed
equivalence: $(EQCHECK_NETLIST)
	bash tools/eqcheck.sh -d $(EQCHECK_DESIGN) $(EQCHECK_NETLIST) $(EQCHECK_HINTS) $(EQCHECK_WORK)

# the routed netlist of a sign-off, with the synthesis hints, against the RTL of its own level, in that level's
# folder of checks (make checks gives all three); the verdict line goes to the check's excerpt
EQCHECK_ROUTED ?= $(FINAL_NETLIST)
EQCHECK_ROUTED_DESIGN ?= $(CHECK_DESIGN)
EQCHECK_ROUTED_WORK ?= $(CHECKS_OUT)/equivalence_routed
equivalence_routed:
	@test -s $(EQCHECK_ROUTED) || { echo "equivalence_routed: $(EQCHECK_ROUTED) is missing"; exit 1; }
	@mkdir -p $(EQCHECK_ROUTED_WORK)
	@status=0; bash tools/eqcheck.sh -d $(EQCHECK_ROUTED_DESIGN) $(EQCHECK_ROUTED) $(dir $(EQCHECK_ROUTED))synth.hints \
	    $(EQCHECK_ROUTED_WORK) > $(EQCHECK_ROUTED_WORK).log 2>&1 || status=$$?; \
	grep -E 'Verdict:' $(EQCHECK_ROUTED_WORK).log | sed 's/^.*Verdict:/equivalence_routed: verdict:/' ; \
	if [ $$status -ne 0 ]; then echo "equivalence_routed: FAIL (exit $$status, log $(EQCHECK_ROUTED_WORK).log)"; exit 1; fi; \
	echo "equivalence_routed: PASS ($(EQCHECK_ROUTED) against the RTL of $(EQCHECK_ROUTED_DESIGN)," \
	    "sha256 $$(sha256sum $(EQCHECK_ROUTED) | cut -c1-12))"

# each fault must end the job as not equivalent (exit 1); no answer (exit 2) or a refusal would not show it
equivalence_faults: $(EQCHECK_NETLIST)
	@for fault in $(EQCHECK_FAULTS); do \
	    status=0; \
	    bash tools/eqcheck.sh -d $(EQCHECK_DESIGN) $(EQCHECK_NETLIST) $(EQCHECK_HINTS) $(EQCHECK_WORK)_$$fault $$fault \
	        || status=$$?; \
	    if [ $$status -ne 1 ]; then echo "$$fault: exit $$status, expected 1 (not equivalent)"; exit 1; fi; \
	    echo "$$fault: not equivalent, as expected"; \
	done
