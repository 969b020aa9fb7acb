# synthesis, layout and equivalence, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_THREADS ?= 8

FLOW_WORK := $(CURDIR)/build/flow
SYNTH_DIR := $(FLOW_WORK)/synth
NETLIST := $(SYNTH_DIR)/spray_pa.v
RESULTS := $(FLOW_WORK)/results/asap7/spray_pa/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/spray_pa/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/spray_pa/base
RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SOURCES ?=
CONSTRAINTS := $(wildcard constraints/*.sdc)
# the router's own options, which the layout's scripts source
LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
LAYOUT_SCRIPTS := flow/config.mk flow/south_pins.txt $(wildcard flow/*.tcl) tools/layout_hooks.tcl

# the platform's list, with flops that have no scan twin or another threshold
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQN*_75t_R DFFHQN*_75t_SL

ORFS := LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(NETLIST) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route eco finish layout flow-ci flow-check flow-reports equivalence flow-clean

# synthesis
synth: $(NETLIST)

$(NETLIST): $(RTL) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SOURCES) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	grep -E "FLOW-04[0-9]|^cells|^registers|^area" $(SYNTH_DIR).log

# a new netlist or constraint starts the layout afresh, since the stages are
# called with the netlist marked old
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(CONSTRAINTS) $(LAYOUT_SCRIPTS)
	rm -rf $(RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $@
	cp constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc

# layout
floorplan: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(RESULTS)/2_floorplan.odb
	$(call write_def,2_floorplan)

place: floorplan
	$(ORFS) place
	$(ORFS) place_repair_timing
	$(call write_def,3_3_place_gp)
	$(call write_def,3_place)
	$(call write_def,3_6_place_repair_timing)

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# repair of what routing leaves, on the routed database; its result becomes
# the routed design that the last stage reads
eco: route
	if [ ! $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_3_fillcell.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }; \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	fi
	grep FLW-006 $(FLOW_LOGS)/5_4_eco.log
	$(call write_def,5_route)

# the last stage writes the DEF, netlist and GDS that sign-off reads
FINAL := $(FLOW_WORK)/final
finish: eco
	$(ORFS) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/spray_pa.def
	cp $(RESULTS)/6_final.v $(FINAL)/spray_pa.v
	cp $(RESULTS)/6_final.gds $(FINAL)/spray_pa.gds

layout: finish

# a DEF beside each saved stage, for the open tools
define write_def
	echo 'read_db $(RESULTS)/$(1).odb; write_def $(RESULTS)/$(1).def' > $(FLOW_WORK)/write_def.tcl
	$(LAYOUT_EXE) -exit $(FLOW_WORK)/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1
endef

# continuous integration: through global placement, then the checks
flow-ci: $(RESULTS)/1_2_yosys.v
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(call write_def,2_floorplan)
	$(call write_def,3_3_place_gp)
	$(call flow_check,3_3_place_gp)

# floorplan and scan targets on a saved stage; the flow's own checks run in
# its global placement step
define flow_check
	grep -E "^(PASS|FAIL)" $(FLOW_LOGS)/3_3_place_gp.log
	tclsh scripts/check_floorplan.tcl $(RESULTS)/$(1).def $(RESULTS)/2_floorplan.def flow/config.mk
endef

flow-check:
	$(call flow_check,3_6_place_repair_timing)

flow-clean:
	rm -rf $(FLOW_WORK)

# equivalence of the last netlist of the CI flow (EQ_STAGE=synth: of synthesis)
# with the RTL, in functional mode; the checker refuses linked paths, so it
# runs in the real folder
comma := ,
empty :=
space := $(empty) $(empty)
EQ_DIR = $(realpath $(CURDIR)/build)/flow/eqcheck
EQ_STAGE ?= 3_3_place_gp
EQ_SOURCES ?= $(RTL)
EQ_GOLDEN_X ?= free
EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

equivalence:
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top spray_pa $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out --findings $(EQ_DIR)/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_SOURCES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_STAGE),synth)
	cp $(NETLIST) $(EQ_DIR)/in/layout.v
else
	echo 'read_db $(RESULTS)/$(EQ_STAGE).odb; write_verilog $(EQ_DIR)/in/layout.v' > $(EQ_DIR)/write_netlist.tcl
	$(LAYOUT_EXE) -exit $(EQ_DIR)/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1
endif
	tclsh tools/drop_ports.tcl $(EQ_DIR)/in/layout.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'spray_pa'" \
	  "verilog_design2_top: 'spray_pa'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $(EQ_GOLDEN_X)" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'reg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(FLOW_THREADS)" \
	  "budget_wall_s: 1500" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# reports after placement
PLACED_STAGE ?= 3_6_place_repair_timing
CONGESTION ?= 0
flow-reports:
	CONGESTION=$(CONGESTION) STAGE_DB=$(RESULTS)/$(PLACED_STAGE).odb REPORT_DIR=$(FLOW_WORK)/placed_reports REPORT_LIBS='$(EQ_LIBS)' \
	  $(LAYOUT_EXE) -exit flow/reports.tcl > $(FLOW_WORK)/reports.log 2>&1 || { tail -20 $(FLOW_WORK)/reports.log; exit 1; }
	cat $(FLOW_WORK)/placed_reports/size.rpt $(FLOW_WORK)/placed_reports/wns.rpt
	grep "sram paths" $(FLOW_WORK)/reports.log

