# the flow's own rule deck over the whole final GDS, and its test on a bad input

DRC_GDS ?= build/flow/final/spray_pa.gds
DRC_WORK ?= build/drc
DRC_THREADS ?= 4
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

# rules that stock ASAP7 blocks break as well (the kit's cells, and the
# router's and the grid generator's via shapes); their markers are counted in
# the report and not judged, as at sign-off
DRC_STOCK_RULES := GATE.S.1 GATE.ACTIVE.S.4 LIG.S.4-5 LIG.LISD.S.7 V0.S.1 M1.S.2 V2.M3.AUX.2 \
  M4.S.3 M4.S.4 M4.S.5 V4.M5.AUX.2 M5.S.5 V5.M6.AUX.2 V7.M8.AUX.2

.PHONY: layout-drc layout-drc-selftest

# the deck fixes its own thread count, so it runs from a copy with ours
layout-drc:
	rm -rf $(DRC_WORK) && mkdir -p $(DRC_WORK)
	sed -e 's/^threads([0-9]*)\r*$$/threads($(DRC_THREADS))/' $(DRC_DECK) > $(DRC_WORK)/deck.lydrc
	grep -q '^threads($(DRC_THREADS))$$' $(DRC_WORK)/deck.lydrc
	timeout 10800 /usr/bin/time -v klayout -b -rd in_gds=$(abspath $(DRC_GDS)) -rd report_file=$(abspath $(DRC_WORK))/spray_pa.lyrdb \
	  -r $(DRC_WORK)/deck.lydrc > $(DRC_WORK)/klayout.log 2>&1 || { tail -20 $(DRC_WORK)/klayout.log; exit 1; }
	grep -E "Elapsed \(wall|Maximum resident" $(DRC_WORK)/klayout.log
	python3 scripts/drc_count.py --stock '$(DRC_STOCK_RULES)' $(DRC_WORK)/spray_pa.lyrdb > $(DRC_WORK)/count.rpt; status=$$?; cat $(DRC_WORK)/count.rpt; exit $$status

# a GDS with one M6 plate too wide must fail the stage on M6.W.2
layout-drc-selftest:
	rm -rf $(DRC_WORK)/selftest && mkdir -p $(DRC_WORK)/selftest
	klayout -zz -rd out_gds=$(abspath $(DRC_WORK))/selftest/wide_m6.gds -r tests/cases/drc/wide_m6.py
	! $(MAKE) --no-print-directory layout-drc DRC_GDS=$(DRC_WORK)/selftest/wide_m6.gds DRC_WORK=$(DRC_WORK)/selftest/run DRC_THREADS=1
	grep -q "^M6.W.2 1$$" $(DRC_WORK)/selftest/run/count.rpt
	@echo "layout-drc fails on a wide M6 plate, as it should"
