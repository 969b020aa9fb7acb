SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/spray_pa.toml
SIGNOFF_OUT := build/signoff
JOBS ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv
CELL_MODEL_FILES := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CELL_MODEL_FILES)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CELL_MODEL_FILES)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(CELL_MODEL_FILES)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
TEST ?= workload
SEED ?= 1

include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include mk/checks.mk
include mk/layout_figures.mk
include mk/drc.mk
include mk/eco.mk
include mk/spare.mk
include mk/eco2.mk
include tools/eco.mk

.PHONY: help ci lint function function-eco1 function-spare function-eco2 early early-eco1 early-spare early-eco2 \
  model signoff pin-orders

help:
	@echo "make ci          what continuous integration runs"
	@echo "make lint        lint the RTL"
	@echo "make sim TEST=x  one bench run in four-state simulation (workload, topologies, latency, stalls, ...)"
	@echo "make function    signoff's lock, design and bench checks on release 1.2's sources"
	@echo "make function-eco1 | function-spare  the same on the patched copies of ECO 1 and of the spare level"
	@echo "make function-eco2  the same with coverage and mutants on the metal change's copy, which holds every change"
	@echo "make early | early-eco1 | early-spare | early-eco2  sign-off's early checks on the placed layout, and on the"
	@echo "                 synthesized netlists of the later levels"
	@echo "make eco1-source | eco1-synth  the ECO's patched copy of the sources in build/eco1/src, and its synthesis"
	@echo "make eco1-layout the ECO on release 1.2's routed layout, into build/eco1/final"
	@echo "make eco1-checks the project's own checks on the ECO's layout"
	@echo "make spare-source | spare-synth | spare-layout | spare-checks  the same for the spare level (release 1.4,"
	@echo "                 step 1) on ECO 1's routed layout, into build/spare"
	@echo "make eco2-source | eco2-synth | eco2-layout | eco2-checks  the same for the metal-only change (release 1.4,"
	@echo "                 step 2) on the spare level's routed layout, into build/eco2"
	@echo "make eco2-views  the hand-off views of the metal change's layout in build/views, read back against its sign-off"
	@echo "make model       the Murphi models of the slot protocol and the count unit"
	@echo "make synth | floorplan | place | cts | route | layout | flow-reports"
	@echo "make unit-picture | density-picture | cell-growth  pictures and cell table of a routed layout"
	@echo "make views       the views of release 1.2's final layout in build/views (VIEWS_SOURCE=flow folder)"
	@echo "make views-check the views read back in the timer, against sign-off's slack"
	@echo "make views-check-selftest  the read-back on an SDC with an unknown port"
	@echo "make pin-orders  doc/pins/ from the final DEF"
	@echo "make signoff     every layout from a clean build: release 1.2's, ECO 1 on it with both DEFs held to their"
	@echo "                 recorded checksums, the spare level and the metal change; the whole sign-off run, the rule"
	@echo "                 deck and the own checks on the two new levels, and the metal change's views with their read-back"
	@echo "make signoff SIGNOFF_FLAGS=--release  the same as the release run: nothing open, figures against the record"
	@echo "make layout-drc  the flow's rule deck over the whole final GDS, in windows side by side (DRC_JOBS)"
	@echo "make layout-drc-selftest  the same stage on a GDS with one M6 plate too wide"
	@echo "make own-checks  the project's own checks on release 1.2's final layout"
	@echo "make own-checks-selftest  the same checks on their bad inputs"
	@echo "make mask-layers-selftest  the mask comparison on generated GDS pairs, one metal-only, and on an unreadable file"
	@echo "make eco-patch-selftest  the ECO patch on small netlists, one differing where only the proof sees it, and"
	@echo "                 with a resource count too small for any proof and a solver that gives no answer"

# continuous integration
ci: function function-eco1 function-spare function-eco2 flow-ci equivalence early early-eco1 early-spare early-eco2

# rtl and bench
# warnings are printed and pass; an error, or a linter that can't run, fails
lint:
	@command -v verilator > /dev/null || { echo "lint fails: no verilator on the PATH"; exit 1; }
	output=$$(verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --top-module spray_pa $(RTL_FILES) tb/models/macro_fault_pkg.sv $(MODEL_FILES) $(CELL_MODELS) 2>&1); \
	  status=$$?; \
	  grep -E "^%(Error|Warning)" <<< "$$output" | grep -v "^%Warning.*asap7sc7p5t"; \
	  if [ $$status -ne 0 ] || grep -q "^%Error" <<< "$$output"; then echo "lint fails: the linter ended with status $$status"; exit 1; fi

# sign-off checks on the sources of every level; coverage and mutants run on
# the metal change's copy, which holds all of release 1.2's RTL and bench with
# every later change
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function

function-eco1: $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-eco1

function-spare: $(SPARE_SOURCE)/design.json
	signoff run $(SPARE_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function-spare

function-eco2: $(ECO2_SOURCE)/design.json
	signoff run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function-eco2

early: $(RESULTS)/3_3_place_gp.def
	signoff run $(CONFIG) -j $(JOBS) --early $(RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# the ECO is not placed in continuous integration, so its level is checked
# early on the synthesized netlist
early-eco1: $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) -j $(JOBS) --early $(ECO1_NETLIST) --out $(SIGNOFF_OUT)/early-eco1

early-spare: $(SPARE_NETLIST)
	signoff run $(SPARE_CONFIG) -j $(JOBS) --early $(SPARE_NETLIST) --out $(SIGNOFF_OUT)/early-spare

early-eco2: $(ECO2_NETLIST)
	signoff run $(ECO2_CONFIG) -j $(JOBS) --early $(ECO2_NETLIST) --out $(SIGNOFF_OUT)/early-eco2

# pin orders handed to integration, from the placed pins of the final DEF
PIN_ORDER_DEF ?= $(FINAL)/spray_pa.def
pin-orders:
	tclsh scripts/pin_orders.tcl $(PIN_ORDER_DEF) doc/pins

# the whole sign-off of release 1.4: release 1.2's layout from a clean build
# to GDS and ECO 1 on it, each DEF held to the checksum of its release, then
# the spare level and the metal change; for each of these two in turn every
# check of the sign-off command in every mode and corner with the flow's rule
# deck over the whole GDS beside it, the project's own checks on each layout,
# the masks that the metal change alters, and the hand-off views, which are
# the metal change's, read back against its sign-off figures; the run renews
# runs/signoff.csv, and SIGNOFF_FLAGS=--release makes it the release run
# instead, at which no item may be open and the figures are compared with
# that record; release 1.2 and ECO 1 keep the verdicts of their own release
# runs, which their release commits give again
SIGNOFF_FLAGS ?= --record
# sign-off's parallel checks; each takes up to about 6 GB, so the two levels'
# runs go one after the other
SIGNOFF_JOBS ?= 4
# make is called through a variable in the lines that also run sign-off, so
# that make -n prints those lines instead of running them
SUBMAKE = $(MAKE)
signoff:
	rm -rf $(FLOW_WORK) $(ECO1) $(SPARE) $(ECO2) $(VIEWS)
	$(MAKE) layout
	$(MAKE) eco1-layout
	md5sum -c runs/released-layouts.md5
	$(MAKE) spare-layout
	$(MAKE) eco2-layout
	$(MAKE) spare-synth eco2-synth
	mkdir -p build
	$(SUBMAKE) layout-drc DRC_GDS=$(SPARE_FINAL)/spray_pa.gds DRC_WORK=$(SPARE)/drc > $(SPARE)/layout-drc.log 2>&1 & drc=$$!; \
	  signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT); status=$$?; \
	  wait $$drc || status=1; tail -40 $(SPARE)/layout-drc.log; \
	  $(SUBMAKE) layout-drc DRC_GDS=$(ECO2_FINAL)/spray_pa.gds DRC_WORK=$(ECO2)/drc > $(ECO2)/layout-drc.log 2>&1 & drc=$$!; \
	  signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO2_SIGNOFF_OUT) || status=1; \
	  wait $$drc || status=1; tail -40 $(ECO2)/layout-drc.log; \
	  $(SUBMAKE) spare-checks || status=1; \
	  $(SUBMAKE) eco2-checks || status=1; \
	  $(SUBMAKE) eco2-masks || status=1; \
	  $(SUBMAKE) eco2-views || status=1; exit $$status

# protocol models, outside continuous integration; the count unit runs in full
# with evictions at once, and on a bounded depth with evictions held back, and
# the reserve run checks the count buffer's reservation on a bounded depth
MODEL_DIR := build/model
MODEL_RUN = rumur --threads 4 $(2) $(1).m --output $(1).c && cc -O2 -mcx16 -o $(1) $(1).c -lpthread && timeout 300 ./$(1) > $(1).log 2>&1; status=$$?; tail -4 $(1).log; exit $$status
model:
	rm -rf $(MODEL_DIR) && mkdir -p $(MODEL_DIR)
	cp model/slot_protocol.m model/count_unit.m $(MODEL_DIR)/
	sed -e 's/EVICT_HOLD: 0;/EVICT_HOLD: 1;/' -e '/^liveness/,$$d' \
	  model/count_unit.m > $(MODEL_DIR)/count_unit_hold.m
	sed -e 's/SLOTS_PER_WORD: 2;/SLOTS_PER_WORD: 1;/' -e 's/ENTRIES: 2;/ENTRIES: 3;/' -e 's/EVICT_HOLD: 0;/EVICT_HOLD: 1;/' \
	  -e '/^liveness/,$$d' model/count_unit.m > $(MODEL_DIR)/count_unit_reserve.m
	cd $(MODEL_DIR) && ( $(call MODEL_RUN,slot_protocol) )
	cd $(MODEL_DIR) && ( $(call MODEL_RUN,count_unit) )
	cd $(MODEL_DIR) && ( $(call MODEL_RUN,count_unit_hold,--bound 12) )
	cd $(MODEL_DIR) && ( $(call MODEL_RUN,count_unit_reserve,--bound 12) )
