# the flow's own rule deck over the whole final GDS, and its test on a bad input

DRC_GDS ?= build/flow/final/spray_pa.gds
DRC_WORK ?= build/drc
DRC_THREADS ?= 1
DRC_DECK := $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc

# rules that stock ASAP7 blocks break as well (the kit's cells, and the
# router's and the grid generator's via shapes); their markers are counted in
# the report and not judged, as at sign-off
DRC_STOCK_RULES := GATE.S.1 GATE.ACTIVE.S.4 LIG.S.4-5 LIG.LISD.S.7 V0.S.1 M1.S.2 V2.M3.AUX.2 \
  M4.S.3 M4.S.4 M4.S.5 V4.M5.AUX.2 M5.S.5 V5.M6.AUX.2 V7.M8.AUX.2

.PHONY: layout-drc layout-drc-selftest

# The deck in its own deep mode over the whole die ran on one core for hours
# and did not finish, so the die is cut into windows that run side by side,
# each grown by a border of twice the deck's own tile border. The copy of the
# deck runs flat with our thread count, so that every marker is placed in the
# die's frame, and a marker is counted in the window that holds its centre.
DRC_WINDOW_UM ?= 40
DRC_BORDER_UM ?= 2
DRC_JOBS ?= 8
DRC_WINDOW_TIMEOUT ?= 5400
DRC_WINDOWS = $(DRC_WORK)/windows

layout-drc:
	rm -rf $(DRC_WORK) && mkdir -p $(DRC_WINDOWS)
	sed -e 's/^threads([0-9]*)\r*$$/threads($(DRC_THREADS))/' -e 's/^deep\r*$$/flat/' $(DRC_DECK) > $(DRC_WORK)/deck.lydrc
	grep -q '^threads($(DRC_THREADS))$$' $(DRC_WORK)/deck.lydrc && grep -q '^flat$$' $(DRC_WORK)/deck.lydrc && ! grep -q '^deep' $(DRC_WORK)/deck.lydrc
	klayout -b -r scripts/drc_clip.py -rd in_gds=$(abspath $(DRC_GDS)) -rd out_dir=$(abspath $(DRC_WINDOWS)) \
	  -rd window_um=$(DRC_WINDOW_UM) -rd border_um=$(DRC_BORDER_UM) > $(DRC_WORK)/clip.log 2>&1 || { tail -20 $(DRC_WORK)/clip.log; exit 1; }
	tail -1 $(DRC_WORK)/clip.log
	start=$$(date +%s); cut -d' ' -f1 $(DRC_WINDOWS)/windows.txt | xargs -P $(DRC_JOBS) -I{} sh -c \
	  'timeout $(DRC_WINDOW_TIMEOUT) klayout -b -rd in_gds=$(abspath $(DRC_WINDOWS))/{}.gds -rd report_file=$(abspath $(DRC_WINDOWS))/{}.lyrdb \
	     -r $(DRC_WORK)/deck.lydrc > $(DRC_WINDOWS)/{}.log 2>&1 || { echo "{}: the deck failed or ran out of time"; exit 1; }'; \
	  status=$$?; echo "$$(wc -l < $(DRC_WINDOWS)/windows.txt) windows in $$(( $$(date +%s) - start )) s, $(DRC_JOBS) at a time"; exit $$status
	python3 scripts/drc_count.py --stock '$(DRC_STOCK_RULES)' --windows $(DRC_WINDOWS)/windows.txt > $(DRC_WORK)/count.rpt; \
	  status=$$?; cat $(DRC_WORK)/count.rpt; exit $$status

# a GDS with one M6 plate too wide must fail the stage on M6.W.2; cut into
# windows of 1 um, the plate lies in two windows and in both their borders,
# and its one marker must count once
layout-drc-selftest:
	rm -rf $(DRC_WORK)/selftest && mkdir -p $(DRC_WORK)/selftest
	klayout -zz -rd out_gds=$(abspath $(DRC_WORK))/selftest/wide_m6.gds -r tests/cases/drc/wide_m6.py
	! $(MAKE) --no-print-directory layout-drc DRC_GDS=$(DRC_WORK)/selftest/wide_m6.gds DRC_WORK=$(DRC_WORK)/selftest/run \
	  DRC_WINDOW_UM=1 DRC_JOBS=2
	grep -q "^windows 2, markers in the windows and their borders 2, counted once 1$$" $(DRC_WORK)/selftest/run/count.rpt
	grep -q "^M6.W.2 1$$" $(DRC_WORK)/selftest/run/count.rpt
	@echo "layout-drc fails on a wide M6 plate, as it should, and counts its marker once"
