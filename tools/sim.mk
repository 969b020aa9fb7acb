# bench runs in four-state simulation, included by the top Makefile
SIM_DIR := $(CURDIR)/build/sim

.PHONY: sim

# pass needs both the bench's own result line and a clean exit
sim:
	mkdir -p $(SIM_DIR)
	poppy sim --top spray_pa_tb --seed $(SEED) --threads 4 --cache $(SIM_DIR)/cache -nospecify \
	  $(RTL_FILES) $(CELL_MODELS) tb/models/macro_fault_pkg.sv $(MODEL_FILES) \
	  $(filter-out tb/models/macro_fault_pkg.sv,$(BENCH_FILES)) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=0.8889 > $(SIM_DIR)/$(TEST).log 2>&1; \
	  status=$$?; tail -3 $(SIM_DIR)/$(TEST).log; \
	  grep -q "^BENCH PASS" $(SIM_DIR)/$(TEST).log && [ $$status -eq 0 ]

# four-state run from power up with every flop unknown, on the RTL or, with
# NETLIST=FILE on the command line, on a netlist with the kit's cell models;
# the kit ships RVT models only, so the LVT and SLVT ones are renamed copies
RESET_UNKNOWN_DIR ?= $(SIM_DIR)/reset_unknown
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_MODELS_RVT := $(foreach group,$(CELL_MODEL_GROUPS),$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS_OTHER := $(RESET_UNKNOWN_DIR)/cells_L.v $(RESET_UNKNOWN_DIR)/cells_SL.v

ifeq ($(origin NETLIST),command line)
RESET_UNKNOWN_DESIGN := $(NETLIST) $(CELL_MODELS_RVT) $(CELL_MODELS_OTHER)
RESET_UNKNOWN_NAME := $(basename $(notdir $(NETLIST)))
RESET_UNKNOWN_KEY := reset_unknown_netlist
else
RESET_UNKNOWN_DESIGN := $(RTL_FILES) $(CELL_MODELS)
RESET_UNKNOWN_NAME := rtl
RESET_UNKNOWN_KEY := reset_unknown
endif

.PHONY: reset-unknown

# the primitives are left out of the copies, because the RVT models define them once
CELL_MODEL_COPY = mkdir -p $(@D) && cat $(CELL_MODELS_RVT) | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' > $@

%/cells_L.v: $(CELL_MODELS_RVT)
	$(call CELL_MODEL_COPY,L)

%/cells_SL.v: $(CELL_MODELS_RVT)
	$(call CELL_MODEL_COPY,SL)

reset-unknown: $(if $(filter command line,$(origin NETLIST)),$(CELL_MODELS_OTHER))
	mkdir -p $(RESET_UNKNOWN_DIR)
	poppy sim --top reset_unknown_tb --seed 1 --threads 4 --cache $(RESET_UNKNOWN_DIR)/cache -nospecify \
	  $(RESET_UNKNOWN_DESIGN) tb/models/macro_fault_pkg.sv $(MODEL_FILES) tb/reset_unknown_tb.sv +figure=$(RESET_UNKNOWN_KEY) \
	  > $(RESET_UNKNOWN_DIR)/$(RESET_UNKNOWN_NAME).log 2>&1; \
	  status=$$?; grep -E "^(unknown|$(RESET_UNKNOWN_KEY)) " $(RESET_UNKNOWN_DIR)/$(RESET_UNKNOWN_NAME).log; \
	  grep -q "^$(RESET_UNKNOWN_KEY) 0 " $(RESET_UNKNOWN_DIR)/$(RESET_UNKNOWN_NAME).log && [ $$status -eq 0 ] \
	  || { grep -q "^$(RESET_UNKNOWN_KEY) " $(RESET_UNKNOWN_DIR)/$(RESET_UNKNOWN_NAME).log || { tail -20 $(RESET_UNKNOWN_DIR)/$(RESET_UNKNOWN_NAME).log; echo "$(RESET_UNKNOWN_KEY) no result"; }; exit 1; }

# scan shift through every chain of a netlist with the kit's cell models, scan
# flops included; the check writes the bench into SCAN_SHIFT_DIR and reads the log
SCAN_SHIFT_DIR ?= build/checks/scan_shift
SCAN_SHIFT_THREADS ?= 4

.PHONY: scan-shift

scan-shift: $(SCAN_SHIFT_DIR)/cells_L.v $(SCAN_SHIFT_DIR)/cells_SL.v
	poppy sim --top scan_shift_tb --seed 1 --threads $(SCAN_SHIFT_THREADS) --cache $(SCAN_SHIFT_DIR)/cache -nospecify \
	  $(CELL_MODELS_RVT) $^ tb/models/macro_fault_pkg.sv $(MODEL_FILES) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/scan_shift_tb.sv \
	  > $(SCAN_SHIFT_DIR)/run.log 2>&1
