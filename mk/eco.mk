# the functional ECO spray_pa_eco1 on release 1.2's routed layout, included by
# the top Makefile; the project's RTL, bench and constraints stay those of
# release 1.2, and the ECO's changes are patches applied to a copy of them

ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_FINAL := $(ECO1)/final
ECO1_CONFIG := signoff/spray_pa_eco1.toml
ECO1_SIGNOFF_OUT := $(SIGNOFF_OUT)/eco1
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_COPIED := rtl tb constraints design.json

.PHONY: eco1-source eco1-checks eco1-views eco1-clean force

force:

# inputs by content
# a stage depends on a list of its inputs' checksums, which is written anew
# only when a checksum changes, so that a new date alone redoes nothing
define content_sums
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the patched copy
eco1-source: $(ECO1_SOURCE)/design.json

$(ECO1)/source.sha256: force
	@for patch in $(ECO1_PATCHES); do \
	  test -f $$patch || { echo "$$patch is missing, so the ECO's copy of the sources can't be made"; exit 1; }; \
	done
	$(call content_sums,mk/eco.mk $(ECO1_PATCHES) $$(find $(ECO1_COPIED) -type f | sort))

# file paths in the copy's design.json are given from the project's root,
# where sign-off runs; the specification, the flow's settings and the
# constraints stay the project's, as the configuration's modes name them
$(ECO1_SOURCE)/design.json: $(ECO1)/source.sha256
	rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new
	mkdir -p $(ECO1_SOURCE).new
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE).new/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO1_SOURCE).new -p1 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb)/#"$(ECO1_SOURCE)/\1/#g' $(ECO1_SOURCE).new/design.json
	python3 -c 'import json, sys; json.load(open(sys.argv[1]))' $(ECO1_SOURCE).new/design.json
	mv $(ECO1_SOURCE).new $(ECO1_SOURCE)

# own checks on the ECO's layout; the layout's chain list comes with it, and
# the run from power up reads the copy's RTL
ECO1_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SOURCE)/design.json)
eco1-checks: $(ECO1_SOURCE)/design.json
	$(MAKE) own-checks CHECKS_DEF=$(ECO1_FINAL)/spray_pa.def CHECKS_NETLIST=$(ECO1_FINAL)/spray_pa.v \
	  CHECKS_CHAIN_ORDER=$(ECO1_FINAL)/scan_chains.txt CHECKS_WORK=$(ECO1)/checks \
	  CHECKS_SET=parasitics=$(ECO1_SIGNOFF_OUT)/parasitics RTL_FILES='$(ECO1_RTL_FILES)'

# the hand-off views are the ECO's, read back against its own sign-off run;
# the ECO's layout folder is laid out as the flow's
eco1-views:
	$(MAKE) views views-check VIEWS_SOURCE=$(CURDIR)/$(ECO1) VIEWS_SIGNOFF_REPORT=$(ECO1_SIGNOFF_OUT)/report.json

eco1-clean:
	rm -rf $(ECO1) $(ECO1_SIGNOFF_OUT) $(SIGNOFF_OUT)/function-eco1 $(SIGNOFF_OUT)/early-eco1
