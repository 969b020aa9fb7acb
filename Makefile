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

.PHONY: help ci lint function early model signoff pin-orders

help:
	@echo "make ci          what continuous integration runs"
	@echo "make lint        lint the RTL"
	@echo "make sim TEST=x  one bench run in four-state simulation (workload, topologies, latency, stalls, ...)"
	@echo "make function    signoff's lock, design, bench and mutant checks"
	@echo "make model       the Murphi models of the slot protocol and the count unit"
	@echo "make synth | floorplan | place | cts | route | layout | flow-reports"
	@echo "make unit-picture | density-picture | cell-growth  pictures and cell table of a routed layout"
	@echo "make views       the hand-off views of the final layout in build/views (VIEWS_SOURCE=flow folder)"
	@echo "make views-check the views read back in the timer, against sign-off's slack"
	@echo "make views-check-selftest  the read-back on an SDC with an unknown port"
	@echo "make pin-orders  doc/pins/ from the final DEF"
	@echo "make signoff     the layout from a clean build, the whole sign-off run, the own checks and views-check"
	@echo "make signoff SIGNOFF_FLAGS=--release  the same as the release run: nothing open, figures against the record"
	@echo "make layout-drc  the flow's rule deck over the whole final GDS, in windows side by side (DRC_JOBS)"
	@echo "make layout-drc-selftest  the same stage on a GDS with one M6 plate too wide"
	@echo "make own-checks  the project's own checks on the final layout"
	@echo "make own-checks-selftest  the same checks on their bad inputs"

# continuous integration
ci: function flow-ci equivalence early

# rtl and bench
lint:
	verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --top-module spray_pa $(RTL_FILES) tb/models/macro_fault_pkg.sv $(MODEL_FILES) $(CELL_MODELS) 2>&1 | grep -E "^%(Error|Warning)" | grep -v "asap7sc7p5t" || true

# sign-off checks on the sources
function:
	signoff run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

early: $(RESULTS)/3_3_place_gp.def
	signoff run $(CONFIG) -j $(JOBS) --early $(RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/early

# pin orders handed to integration, from the placed pins of the final DEF
PIN_ORDER_DEF ?= $(FINAL)/spray_pa.def
pin-orders:
	tclsh scripts/pin_orders.tcl $(PIN_ORDER_DEF) doc/pins

# the whole sign-off: layout from a clean build to GDS, every check of the
# sign-off command in every mode and corner with the flow's rule deck over the
# whole GDS beside it, then the project's own checks and the hand-off views
# read back against sign-off's figures; the run renews runs/signoff.csv, and
# SIGNOFF_FLAGS=--release makes it the release run instead, at which no item
# may be open and the figures are compared with that record
SIGNOFF_FLAGS ?= --record
# sign-off's parallel checks; each takes up to about 6 GB
SIGNOFF_JOBS ?= 4
signoff:
	rm -rf $(FLOW_WORK) $(VIEWS)
	$(MAKE) layout
	mkdir -p build
	$(MAKE) layout-drc > build/layout-drc.log 2>&1 & drc=$$!; \
	  signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full; status=$$?; \
	  wait $$drc || status=1; tail -40 build/layout-drc.log; \
	  $(MAKE) own-checks || status=1; \
	  $(MAKE) views-check || status=1; exit $$status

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
