# step 1 of release 1.4, spray_pa_spare: the ID register, the metal revision
# bits and the spare modules on release 1.3's routed layout, included by the
# top Makefile after mk/eco.mk; its sources are ECO 1's copy with the step's
# own patches

SPARE := build/spare
SPARE_SOURCE := $(SPARE)/src
SPARE_FINAL := $(SPARE)/final
SPARE_CONFIG := signoff/spray_pa_spare.toml
SPARE_SIGNOFF_OUT := $(SIGNOFF_OUT)/spare
SPARE_PATCHES := $(ECO1_PATCHES) eco/spare/rtl.patch eco/spare/bench.patch
SPARE_PREFIX := step1_
# the select net of the revision gates, which the step's own list wires
SPARE_EXPORT := u_reg_bridge\.g_revision\[\d\]\.u_revision\.u_gate/A1

.PHONY: spare-source spare-checks spare-clean

spare-source: $(SPARE_SOURCE)/design.json

$(SPARE)/source.sha256: force
	@for patch in $(SPARE_PATCHES); do \
	  test -f $$patch || { echo "$$patch is missing, so the step's copy of the sources can't be made"; exit 1; }; \
	done
	$(call content_sums,mk/spare.mk $(SPARE_PATCHES) $$(find $(ECO1_COPIED) -type f | sort))

$(SPARE_SOURCE)/design.json: $(SPARE)/source.sha256
	rm -rf $(SPARE_SOURCE) $(SPARE_SOURCE).new
	mkdir -p $(SPARE_SOURCE).new
	cp -r $(ECO1_COPIED) $(SPARE_SOURCE).new/
	for patch in $(SPARE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(SPARE_SOURCE).new -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(SPARE_SOURCE)/\1/#g' $(SPARE_SOURCE).new/design.json
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $(SPARE_SOURCE).new/design.json
	mv $(SPARE_SOURCE).new $(SPARE_SOURCE)

# own checks on the step's layout
SPARE_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPARE_SOURCE)/design.json)
spare-checks: $(SPARE_SOURCE)/design.json
	$(MAKE) own-checks CHECKS_DEF=$(SPARE_FINAL)/spray_pa.def CHECKS_NETLIST=$(SPARE_FINAL)/spray_pa.v \
	  CHECKS_CHAIN_ORDER=$(SPARE_FINAL)/scan_chains.txt CHECKS_WORK=$(SPARE)/checks \
	  CHECKS_SET=parasitics=$(SPARE_SIGNOFF_OUT)/parasitics RTL_FILES='$(SPARE_RTL_FILES)'

spare-clean:
	rm -rf $(SPARE) $(SPARE_SIGNOFF_OUT) $(SIGNOFF_OUT)/function-spare $(SIGNOFF_OUT)/early-spare
