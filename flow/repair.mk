# Release 1.0.1 with the repair: the released sources with the repair's patch, in a copy that the patch must fit
# exactly, from which the level tpsmon is synthesized and laid out. The released files stay beside it in
# $(REPAIR)/released, for the patch and for runs of release 1.0.1 as released.
REPAIR := build/tpsmon
REPAIR_SRC := $(REPAIR)/src
RELEASE_REPAIR_PATCH := eco/tpsmon_repair.patch
RELEASE_BASE := design.json $(sort $(wildcard rtl/*.v tb/* model/*.py tests/cases/* tests/models/* tests/unit/control/* \
    tests/unit/rotator/* tests/unit/fft_engine/*))

.PHONY: tpsmon_src tpsmon_repair_patch

$(REPAIR)/src.hash: $(RELEASE_BASE) $(RELEASE_REPAIR_PATCH) FORCE
	$(call stamp,$(RELEASE_BASE) $(RELEASE_REPAIR_PATCH),patch -p1)
$(REPAIR_SRC)/design.json: $(REPAIR)/src.hash
	@rm -rf $(REPAIR_SRC) $(REPAIR)/released
	@mkdir -p $(REPAIR_SRC) $(REPAIR)/released
	@cp --parents $(RELEASE_BASE) $(REPAIR_SRC)
	@cp --parents $(RELEASE_BASE) $(REPAIR)/released
	patch -p1 -d $(REPAIR_SRC) --forward --batch --no-backup-if-mismatch -r - < $(RELEASE_REPAIR_PATCH)
	@grep -q '"build/tpsmon/src/rtl/' $@ || { echo "tpsmon_src: the patched design.json does not name the copy"; exit 1; }
tpsmon_src: $(REPAIR_SRC)/design.json

# the list of the copy's RTL files for the layout of the level, remade with the copy
$(REPAIR)/src.mk: $(REPAIR_SRC)/design.json
	@python3 -c 'import json, sys; print("RTL_FILES ?= " + " ".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
include $(REPAIR)/src.mk

tpsmon_repair_patch:
	@test -d $(REPAIR)/released -a -d $(REPAIR_SRC) || { echo "tpsmon_repair_patch: run make tpsmon_src first"; exit 1; }
	@(cd $(REPAIR) && { diff -ruN -x __pycache__ -x build released src > patch.raw; test $$? -le 1; }; \
	    sed -e 's#^diff -ruN -x __pycache__ -x build released/\([^ ]*\) src/.*#diff -ruN a/\1 b/\1#' -e 's#^--- released/\([^\t]*\).*#--- a/\1#' \
	    -e 's#^+++ src/\([^\t]*\).*#+++ b/\1#' patch.raw) > $(RELEASE_REPAIR_PATCH)
	@grep -c '^+++ ' $(RELEASE_REPAIR_PATCH) | sed 's/^/tpsmon_repair_patch: files changed: /'
