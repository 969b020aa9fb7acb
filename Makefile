SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/spray_pa.toml
SIGNOFF_OUT := build/signoff
JOBS ?= 8
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES := tb/models/fakeram7_64x256.sv tb/models/fakeregfile_64x64.sv
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TEST ?= workload
SEED ?= 1

include tools/flow.mk
include tools/sim.mk
include tools/views.mk
include mk/checks.mk
include mk/layout_figures.mk
include mk/drc.mk
include mk/eco.mk
include tools/eco.mk

.PHONY: help ci lint function function-eco1 early early-eco1 model signoff pin-orders

help:
	@echo "make ci          what continuous integration runs"
	@echo "make lint        lint the RTL"
	@echo "make sim TEST=x  one bench run in four-state simulation (workload, topologies, latency, stalls, ...)"
	@echo "make function    signoff's lock, design and bench checks on release 1.2's sources"
	@echo "make function-eco1  the same with coverage and mutants on the ECO's patched copy (spray_pa_eco1)"
	@echo "make early | early-eco1  sign-off's early checks on the placed layout, and on the ECO's synthesized netlist"
	@echo "make eco1-source | eco1-synth  the ECO's patched copy of the sources in build/eco1/src, and its synthesis"
	@echo "make eco1-layout the ECO on release 1.2's routed layout, into build/eco1/final"
	@echo "make eco1-checks the project's own checks on the ECO's layout"
	@echo "make eco1-views  the hand-off views of the ECO's layout in build/views, read back against its sign-off run"
	@echo "make model       the Murphi models of the slot protocol and the count unit"
	@echo "make synth | floorplan | place | cts | route | layout | flow-reports"
	@echo "make unit-picture | density-picture | cell-growth  pictures and cell table of a routed layout"
	@echo "make views       the views of release 1.2's final layout in build/views (VIEWS_SOURCE=flow folder)"
	@echo "make views-check the views read back in the timer, against sign-off's slack"
	@echo "make views-check-selftest  the read-back on an SDC with an unknown port"
	@echo "make pin-orders  doc/pins/ from the final DEF"
	@echo "make signoff     both levels from a clean build: release 1.2's layout and the ECO on it, the whole sign-off"
	@echo "                 run, the rule deck and the own checks on each, and the ECO's views with their read-back"
	@echo "make signoff SIGNOFF_FLAGS=--release  the same as the release run: nothing open, figures against the record"
	@echo "make layout-drc  the flow's rule deck over the whole final GDS, in windows side by side (DRC_JOBS)"
	@echo "make layout-drc-selftest  the same stage on a GDS with one M6 plate too wide"
	@echo "make own-checks  the project's own checks on release 1.2's final layout"
	@echo "make own-checks-selftest  the same checks on their bad inputs"

# continuous integration
ci: function function-eco1 flow-ci equivalence early early-eco1

# rtl and bench
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --top-module spray_pa $(RTL_FILES) tb/models/macro_fault_pkg.sv $(MODEL_FILES) $(CELL_MODELS) 2>&1 | grep -E "^%(Error|Warning)" | grep -v "asap7sc7p5t" || true

# sign-off checks on the sources; coverage and mutants run on the ECO's copy,
# which holds all of release 1.2's RTL and bench with the ECO's changes
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/function

function-eco1: $(ECO1_SOURCE)/design.json
	signoff run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function-eco1

early: $(RESULTS)/3_3_place_gp.def
	signoff run $(CONFIG) -j $(JOBS) --early $(RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# the ECO is not placed in continuous integration, so its level is checked
# early on the synthesized netlist
early-eco1: $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) -j $(JOBS) --early $(ECO1_NETLIST) --out $(SIGNOFF_OUT)/early-eco1

# pin orders handed to integration, from the placed pins of the final DEF
PIN_ORDER_DEF ?= $(FINAL)/spray_pa.def
pin-orders:
	tclsh scripts/pin_orders.tcl $(PIN_ORDER_DEF) doc/pins

# the whole sign-off of both levels: release 1.2's layout from a clean build
# to GDS and the ECO on it, then for each level in turn every check of the
# sign-off command in every mode and corner with the flow's rule deck over the
# whole GDS beside it, the project's own checks on each layout, and the
# hand-off views, which are the ECO's, read back against its sign-off figures;
# the run renews runs/signoff.csv, and SIGNOFF_FLAGS=--release makes it the
# release run instead, at which no item may be open and the figures are
# compared with that record
SIGNOFF_FLAGS ?= --record
# sign-off's parallel checks; each takes up to about 6 GB, so the two levels'
# runs go one after the other
SIGNOFF_JOBS ?= 4
# make is called through a variable in the lines that also run sign-off, so
# that make -n prints those lines instead of running them
SUBMAKE = $(MAKE)
signoff:
	rm -rf $(FLOW_WORK) $(ECO1) $(VIEWS)
	$(MAKE) layout
	$(MAKE) eco1-layout
	$(MAKE) eco1-synth
	mkdir -p build
	$(SUBMAKE) layout-drc > build/layout-drc.log 2>&1 & drc=$$!; \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	  wait $$drc || status=1; tail -40 build/layout-drc.log; \
	  $(SUBMAKE) layout-drc DRC_GDS=$(ECO1_FINAL)/spray_pa.gds DRC_WORK=$(ECO1)/drc > $(ECO1)/layout-drc.log 2>&1 & drc=$$!; \
	  signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) || status=1; \
	  wait $$drc || status=1; tail -40 $(ECO1)/layout-drc.log; \
	  $(SUBMAKE) own-checks || status=1; \
	  $(SUBMAKE) eco1-checks || status=1; \
	  $(SUBMAKE) eco1-views || status=1; exit $$status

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
