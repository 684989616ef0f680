BUILD ?= build/tpsmon
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_OUT ?= build/handoff
HANDOFF_SPEF ?= $(HANDOFF_BUILD)/final_{corner}.spef
HANDOFF_CONFIG ?= signoff/tpsmon.toml
HANDOFF_PINOUT ?= doc/pinout.rst
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
STA ?= sta
HANDOFF_PYTHON ?= python3

HANDOFF_TOP := tpsmon_chip
HANDOFF_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_LEVEL_SETTINGS)
PHYSICAL_ONLY := sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*
spef_of = $(subst {corner},$(firstword $(subst _, ,$(1))),$(HANDOFF_SPEF))

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(HANDOFF_OUT)/$(HANDOFF_TOP).v \
    $(HANDOFF_OUT)/$(HANDOFF_TOP)_func.sdc $(HANDOFF_OUT)/$(HANDOFF_TOP)_shift.sdc
HANDOFF_FILES := $(HANDOFF_OUT)/$(HANDOFF_TOP).gds $(HANDOFF_VIEWS) $(HANDOFF_OUT)/$(HANDOFF_TOP)_physical.v \
    $(HANDOFF_LIBERTY) $(HANDOFF_SPEFS)

.PHONY: handoff handoff_part handoff_compare handoff_compare_bad_inputs pinout

# The routed chip is read as it stands. Its files are hashed but are no prerequisites, so that the hand-off never
# starts the layout or writes into its folder.
define nonempty
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
endef

# GDS with seal ring and fill, as sign-off read it
$(HANDOFF_OUT)/gds.hash: FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.gds)
	$(call stamp,$(HANDOFF_BUILD)/final.gds,cp)
$(HANDOFF_OUT)/$(HANDOFF_TOP).gds: $(HANDOFF_OUT)/gds.hash
	cp $(HANDOFF_BUILD)/final.gds $@
	cmp $(HANDOFF_BUILD)/final.gds $@

# physical netlist, every cell of the layout
$(HANDOFF_OUT)/physical.hash: FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.v)
	$(call stamp,$(HANDOFF_BUILD)/final.v,cp)
$(HANDOFF_OUT)/$(HANDOFF_TOP)_physical.v: $(HANDOFF_OUT)/physical.hash
	cp $(HANDOFF_BUILD)/final.v $@

# abstract, logical netlist and the constraints of both modes
VIEWS_INPUTS := flow/handoff_views.tcl flow/handoff_lef.py constraints/func.sdc constraints/shift.sdc $(HANDOFF_COMMON)
$(HANDOFF_OUT)/views.hash: $(VIEWS_INPUTS) FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.def)
	$(call stamp,$(HANDOFF_BUILD)/final.def $(VIEWS_INPUTS),$(PNR))
$(HANDOFF_VIEWS) &: $(HANDOFF_OUT)/views.hash
	HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_PHYSICAL_ONLY="$(PHYSICAL_ONLY)" \
	    $(PNR) flow/handoff_views.tcl > $(HANDOFF_OUT)/views.log 2>&1 \
	    || { tail -n 40 $(HANDOFF_OUT)/views.log; exit 1; }
	$(HANDOFF_PYTHON) flow/handoff_lef.py $(HANDOFF_OUT)/abstract.lef $(HANDOFF_OUT)/$(HANDOFF_TOP).lef
	$(call nonempty,$(HANDOFF_VIEWS))

# Timing model of each corner, from the extracted chip in func mode. The 51 nets from the bond pads to their I/O
# cells are drawn as special wires and carry no parasitics; any other timer warning means that the parasitics
# belong to another layout. The timer gives every supply the core voltage and writes every check as setup or hold,
# so the model is finished with the pad supplies of the kit's I/O Liberty that sign-off names for the corner, and
# with recovery and removal where the timer ended every path of an input on an asynchronous pin.
LIBERTY_INPUTS := flow/handoff_liberty.tcl flow/handoff_ports.tcl flow/handoff_models.py constraints/func.sdc \
    $(HANDOFF_CONFIG) $(HANDOFF_COMMON)
$(patsubst %,$(HANDOFF_OUT)/liberty_%.hash,$(HANDOFF_CORNERS)): $(HANDOFF_OUT)/liberty_%.hash: $(LIBERTY_INPUTS) FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.def $(call spef_of,$*))
	$(call stamp,$(HANDOFF_BUILD)/final.def $(call spef_of,$*) $(LIBERTY_INPUTS),$(PNR) $*)
$(HANDOFF_LIBERTY): $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.lib: $(HANDOFF_OUT)/liberty_%.hash
	HANDOFF_CORNER=$* HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_SPEF=$(call spef_of,$*) \
	    $(PNR) flow/handoff_liberty.tcl > $(HANDOFF_OUT)/liberty_$*.log 2>&1 \
	    || { tail -n 40 $(HANDOFF_OUT)/liberty_$*.log; exit 1; }
	@if grep -E '^\[WARNING STA-' $(HANDOFF_OUT)/liberty_$*.log | grep -vE 'STA-3366\] 51 nets '; then \
	    echo "handoff: the parasitics of $* do not match the layout"; exit 1; fi
	$(call nonempty,$(HANDOFF_OUT)/liberty_$*.lib $(HANDOFF_OUT)/roles_$*.txt $(HANDOFF_OUT)/flat_$*.txt)
	$(HANDOFF_PYTHON) flow/handoff_models.py finish --model $(HANDOFF_OUT)/liberty_$*.lib --corner $* \
	    --config $(HANDOFF_CONFIG) --def $(HANDOFF_BUILD)/final.def --roles $(HANDOFF_OUT)/roles_$*.txt --output $@

# sign-off parasitics of each corner, named by corner
$(patsubst %,$(HANDOFF_OUT)/spef_%.hash,$(HANDOFF_CORNERS)): $(HANDOFF_OUT)/spef_%.hash: FORCE
	$(call nonempty,$(call spef_of,$*))
	$(call stamp,$(call spef_of,$*),cp)
$(HANDOFF_SPEFS): $(HANDOFF_OUT)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_OUT)/spef_%.hash
	cp $(call spef_of,$*) $@

# every view read back: the abstract and the logical netlist with its constraints, the two netlists by their ports
# and cells, each model in sta against the flat chip's port slacks, and each model's ports and supplies against the
# netlist, the layout and the kit
CHECK_INPUTS := flow/handoff_check.tcl flow/handoff_netlists.py flow/handoff_model_check.tcl flow/handoff_ports.tcl \
    flow/handoff_models.py $(HANDOFF_CONFIG) $(HANDOFF_FILES)
$(HANDOFF_OUT)/check.hash: $(CHECK_INPUTS) FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.def)
	$(call stamp,$(HANDOFF_BUILD)/final.def $(CHECK_INPUTS),$(PNR) $(STA))
$(HANDOFF_OUT)/check.txt: $(HANDOFF_OUT)/check.hash
	HANDOFF_OUT=$(HANDOFF_OUT) $(PNR) flow/handoff_check.tcl > $(HANDOFF_OUT)/check_views.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_OUT)/check_views.log; exit 1; }
	@if grep -E '^\[(WARNING|ERROR) STA' $(HANDOFF_OUT)/check_views.log; then \
	    echo "handoff: the constraints do not read cleanly on the logical netlist"; exit 1; fi
	$(HANDOFF_PYTHON) flow/handoff_netlists.py --logical $(HANDOFF_OUT)/$(HANDOFF_TOP).v \
	    --physical $(HANDOFF_OUT)/$(HANDOFF_TOP)_physical.v --lef $(HANDOFF_OUT)/$(HANDOFF_TOP).lef \
	    --top $(HANDOFF_TOP) --signal-ports 51 --physical-only $(foreach cell,$(PHYSICAL_ONLY),'$(cell)') \
	    --board $(HANDOFF_OUT)/board.v > $(HANDOFF_OUT)/check_netlists.log || { cat $(HANDOFF_OUT)/check_netlists.log; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_OUT=$(HANDOFF_OUT) $(STA) -no_init -no_splash -exit flow/handoff_model_check.tcl \
	        > $(HANDOFF_OUT)/check_model_$$corner.log 2>&1 || { grep -v '^Warning' $(HANDOFF_OUT)/check_model_$$corner.log | tail -n 20; exit 1; }; \
	    $(HANDOFF_PYTHON) flow/handoff_models.py check --model $(HANDOFF_OUT)/$(HANDOFF_TOP)_$$corner.lib --corner $$corner \
	        --config $(HANDOFF_CONFIG) --def $(HANDOFF_BUILD)/final.def --netlist $(HANDOFF_OUT)/$(HANDOFF_TOP).v \
	        --top $(HANDOFF_TOP) --sdc $(HANDOFF_OUT)/liberty_$$corner.sdc \
	        > $(HANDOFF_OUT)/check_liberty_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/check_liberty_$$corner.log; exit 1; }; \
	done
	@{ grep -E '^(netlist|constraints|abstract|obstructions|views):' $(HANDOFF_OUT)/check_views.log; \
	    cat $(HANDOFF_OUT)/check_netlists.log; \
	    for corner in $(HANDOFF_CORNERS); do grep -E '^model' $(HANDOFF_OUT)/check_model_$$corner.log; \
	        cat $(HANDOFF_OUT)/check_liberty_$$corner.log; done; \
	} > $@
	@cat $@

# Pad table of the routed chip. The release's page also lists the compact die's bond pads, from its own layout
# and settings.
COMPACT_LAYOUT_COMMIT ?= $(LAYOUT_COMMIT)
COMPACT_SETTINGS := flow/compact/settings.tcl
PINOUT_COMPACT_DEF ?= build/tpsmon_compact/final.def
PINOUT_ARGS ?=
PINOUT_COMPACT = $(if $(PINOUT_COMPACT_DEF),--compact-def $(PINOUT_COMPACT_DEF) --compact-settings $(COMPACT_SETTINGS) \
    --compact-layout $(COMPACT_LAYOUT_COMMIT))
PINOUT_INPUTS := flow/pinout.py flow/settings.tcl $(FLOW_LEVEL_SETTINGS) doc/units/io.rst doc/interface.rst \
    $(if $(PINOUT_COMPACT_DEF),$(COMPACT_SETTINGS))
$(HANDOFF_OUT)/pinout.hash: $(PINOUT_INPUTS) FORCE
	$(call nonempty,$(HANDOFF_BUILD)/final.def $(PINOUT_COMPACT_DEF))
	$(call stamp,$(HANDOFF_BUILD)/final.def $(PINOUT_COMPACT_DEF) $(PINOUT_INPUTS),$(HANDOFF_PYTHON) $(LAYOUT_COMMIT) \
	    $(PINOUT_ARGS) $(PINOUT_COMPACT))
$(HANDOFF_PINOUT): $(HANDOFF_OUT)/pinout.hash
	$(HANDOFF_PYTHON) flow/pinout.py --def $(HANDOFF_BUILD)/final.def --layout $(LAYOUT_COMMIT) $(PINOUT_ARGS) \
	    $(PINOUT_COMPACT) --output $@
pinout: doc/pinout.rst

# the views of one part
handoff_part: $(HANDOFF_FILES) $(HANDOFF_OUT)/check.txt $(HANDOFF_PINOUT)
	$(call nonempty,$(HANDOFF_FILES))
	@if grep -q '^They disagree' $(HANDOFF_PINOUT); then \
	    echo "handoff: the pinout disagrees with the specification, see $(HANDOFF_PINOUT)"; exit 1; fi
	@ls -l $(HANDOFF_FILES)

# The revised part's views come from the ECO's routed chip and the parasitics of its own sign-off, with its pinout
# in the build folder. The compact part's come from its own layout and sign-off parasitics, read with its level's
# settings, which give its die. Its clock pads are held to one pad pitch of the middle, since its floorplan gives no
# closer figure. Release 1.2 is a drop-in for release 1.1 on a smaller die, so the abstracts and pinouts of the
# parts are compared last.
ECO1_HANDOFF_OUT := build/handoff_eco1
ECO1_LAYOUT_COMMIT ?= $(LAYOUT_COMMIT)
ECO1_HANDOFF = HANDOFF_BUILD=$(ECO1) HANDOFF_OUT=$(ECO1_HANDOFF_OUT) HANDOFF_CONFIG=signoff/tpsmon_eco1.toml \
    HANDOFF_PINOUT=$(ECO1_HANDOFF_OUT)/pinout.rst LAYOUT_COMMIT=$(ECO1_LAYOUT_COMMIT) PINOUT_COMPACT_DEF=
COMPACT_HANDOFF_OUT := build/handoff_compact
COMPACT_HANDOFF = HANDOFF_BUILD=$(COMPACT) HANDOFF_OUT=$(COMPACT_HANDOFF_OUT) \
    HANDOFF_CONFIG=signoff/tpsmon_compact.toml HANDOFF_PINOUT=$(COMPACT_HANDOFF_OUT)/pinout.rst \
    LAYOUT_COMMIT=$(COMPACT_LAYOUT_COMMIT) FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS) PINOUT_COMPACT_DEF= \
    PINOUT_ARGS="--clock-offset pitch"
handoff:
	@$(MAKE) --no-print-directory handoff_part
	@$(MAKE) --no-print-directory handoff_part $(ECO1_HANDOFF)
	@$(MAKE) --no-print-directory handoff_part $(COMPACT_HANDOFF)
	@$(MAKE) --no-print-directory handoff_compare

# Releases 1.0.1 and 1.1 share one die, so their abstracts and pinouts must be equal. Release 1.2 must keep release
# 1.1's pads, in the same order with the same cells and directions, and its die and bond pad centres are reported.
handoff_compare:
	$(call nonempty,$(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(ECO1_HANDOFF_OUT)/$(HANDOFF_TOP).lef doc/pinout.rst \
	    $(ECO1_HANDOFF_OUT)/pinout.rst $(COMPACT_HANDOFF_OUT)/$(HANDOFF_TOP).lef $(COMPACT_HANDOFF_OUT)/pinout.rst)
	@status=0; \
	$(HANDOFF_PYTHON) flow/handoff_compare.py --lef $(HANDOFF_OUT)/$(HANDOFF_TOP).lef $(ECO1_HANDOFF_OUT)/$(HANDOFF_TOP).lef \
	    --pinout doc/pinout.rst $(ECO1_HANDOFF_OUT)/pinout.rst --labels "release 1.0.2" "release 1.1.1" \
	    > $(ECO1_HANDOFF_OUT)/compare.txt || status=1; \
	$(HANDOFF_PYTHON) flow/handoff_compare.py --mode other-die \
	    --lef $(ECO1_HANDOFF_OUT)/$(HANDOFF_TOP).lef $(COMPACT_HANDOFF_OUT)/$(HANDOFF_TOP).lef \
	    --pinout $(ECO1_HANDOFF_OUT)/pinout.rst $(COMPACT_HANDOFF_OUT)/pinout.rst --labels "release 1.1.1" "release 1.2" \
	    > $(COMPACT_HANDOFF_OUT)/compare.txt || status=1; \
	cat $(ECO1_HANDOFF_OUT)/compare.txt $(COMPACT_HANDOFF_OUT)/compare.txt; \
	exit $$status

# the compact part's comparison on copies of its views with one fault each, after make handoff
handoff_compare_bad_inputs:
	$(HANDOFF_PYTHON) tests/handoff_compare_bad_inputs.py
