# step 2 of release 1.4, spray_pa_eco2: a metal-only change on the spare
# level's routed layout, made from its spare cells and revision bits; its
# sources are the spare level's copy with the step's own patches

ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_FINAL := $(ECO2)/final
ECO2_CONFIG := signoff/spray_pa_eco2.toml
ECO2_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco2
ECO2_PATCHES := $(SPARE_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
ECO2_PREFIX := step2_

.PHONY: eco2-source eco2-checks eco2-views eco2-masks eco2-clean

eco2-source: $(ECO2_SOURCE)/design.json

$(ECO2)/source.sha256: force
	@for patch in $(ECO2_PATCHES); do \
	  test -f $$patch || { echo "$$patch is missing, so the step's copy of the sources can't be made"; exit 1; }; \
	done
	$(call content_sums,mk/eco2.mk $(ECO2_PATCHES) $$(find $(ECO1_COPIED) -type f | sort))

$(ECO2_SOURCE)/design.json: $(ECO2)/source.sha256
	rm -rf $(ECO2_SOURCE) $(ECO2_SOURCE).new
	mkdir -p $(ECO2_SOURCE).new
	cp -r $(ECO1_COPIED) $(ECO2_SOURCE).new/
	for patch in $(ECO2_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO2_SOURCE).new -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(ECO2_SOURCE)/\1/#g' $(ECO2_SOURCE).new/design.json
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $(ECO2_SOURCE).new/design.json
	mv $(ECO2_SOURCE).new $(ECO2_SOURCE)

# own checks on the step's layout
ECO2_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SOURCE)/design.json)
eco2-checks: $(ECO2_SOURCE)/design.json
	$(MAKE) own-checks CHECKS_DEF=$(ECO2_FINAL)/spray_pa.def CHECKS_NETLIST=$(ECO2_FINAL)/spray_pa.v \
	  CHECKS_CHAIN_ORDER=$(SPARE_FINAL)/scan_chains.txt CHECKS_WORK=$(ECO2)/checks \
	  CHECKS_SET=parasitics=$(ECO2_SIGNOFF_OUT)/parasitics RTL_FILES='$(ECO2_RTL_FILES)'

# the hand-off views are the metal change's, read back against its sign-off run
eco2-views:
	$(MAKE) views views-check VIEWS_SOURCE=$(CURDIR)/$(ECO2) VIEWS_SIGNOFF_REPORT=$(ECO2_SIGNOFF_OUT)/report.json

eco2-clean:
	rm -rf $(ECO2) $(ECO2_SIGNOFF_OUT) $(SIGNOFF_OUT)/function-eco2 $(SIGNOFF_OUT)/early-eco2

# the masks that the metal change alters, against the spare level's GDS; a
# layer outside the list fails
ECO2_MASKS := M1,V1,M2,V2,M3,V3,M4,V4,M5
eco2-masks:
	python3 scripts/mask_layers.py $(SPARE_FINAL)/spray_pa.gds $(ECO2_FINAL)/spray_pa.gds --expect $(ECO2_MASKS)
