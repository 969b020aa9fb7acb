# synthesis of the ECO's patched copy, included by the top Makefile after
# mk/eco.mk; sign-off's equivalence check of the ECO level reads this netlist

ECO1_SYNTH := $(ECO1)/synth
ECO1_NETLIST := $(ECO1_SYNTH)/spray_pa.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1)/synth.sha256: $(ECO1_SOURCE)/design.json force
	$(call content_sums,tools/synth.tcl $$(find $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/constraints -type f | sort))

# the script reads rtl/*.sv and constraints/flow.sdc from where it runs, so
# it runs in the copy
$(ECO1_NETLIST): $(ECO1)/synth.sha256
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	cd $(ECO1_SOURCE) && FLOW_HOME=$(FLOW_HOME) gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO1_SYNTH) > $(CURDIR)/$(ECO1_SYNTH).log 2>&1 \
	  || { rm -f $(CURDIR)/$(ECO1_NETLIST); tail -20 $(CURDIR)/$(ECO1_SYNTH).log; exit 1; }
	grep -E "FLOW-04[0-9]|^cells|^registers|^area" $(ECO1_SYNTH).log

# the ECO on release 1.2's routed layout: the patch from the two netlists, the
# router's run of eco/eco.tcl on the routed database, then the flow's last
# stage for the DEF, netlist and GDS of the ECO's layout
ECO1_RESULTS := $(ECO1)/results/asap7/spray_pa/base
ECO1_LOGS := $(ECO1)/logs/asap7/spray_pa/base
ECO1_ORFS := LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1) \
  OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO1_NETLIST) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco1-layout

eco1-layout: $(ECO1_FINAL)/spray_pa.def

$(ECO1)/layout.sha256: $(ECO1_NETLIST) force
	$(call content_sums,$(ECO1_NETLIST) $(FINAL)/spray_pa.def $(RESULTS)/6_final.odb $(FLOW_REPORTS)/scan_chains.txt eco/eco.tcl scripts/eco_patch.py $(LAYOUT_SCRIPTS))

$(ECO1_FINAL)/spray_pa.def: $(ECO1)/layout.sha256
	rm -rf $(ECO1)/results $(ECO1)/logs $(ECO1)/reports $(ECO1)/objects $(ECO1_FINAL)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FINAL)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/6_0_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_0_eco_start.sdc
	python3 scripts/eco_patch.py --new $(ECO1_NETLIST) --layout $(FINAL)/spray_pa.v --out $(ECO1)/patch.tcl
	ECO_PATCH=$(CURDIR)/$(ECO1)/patch.tcl ECO_CHAINS_IN=$(FLOW_REPORTS)/scan_chains.txt \
	  ECO_CHAINS_OUT=$(CURDIR)/$(ECO1_FINAL)/scan_chains.txt \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	  || { tail -20 $(ECO1_LOGS)/6_0_eco.log; exit 1; }
	grep -E "FLW-00(8[1-9]|9[0-2])" $(ECO1_LOGS)/6_0_eco.log
	$(ECO1_ORFS) do-6_report do-gds > $(ECO1)/finish.log 2>&1 || { tail -20 $(ECO1)/finish.log; exit 1; }
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/spray_pa.v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/spray_pa.gds
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/spray_pa.def

# step 1 of release 1.4 on ECO 1's routed layout: synthesis of its copy, the
# patch with the step's prefix and the select net of the revision gates, and
# the same script with the step's own insertion of revision bits and spare
# modules
SPARE_SYNTH := $(SPARE)/synth
SPARE_NETLIST := $(SPARE_SYNTH)/spray_pa.v
SPARE_RESULTS := $(SPARE)/results/asap7/spray_pa/base
SPARE_LOGS := $(SPARE)/logs/asap7/spray_pa/base
SPARE_ORFS := LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SPARE) \
  OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SPARE_NETLIST) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: spare-synth spare-layout

spare-synth: $(SPARE_NETLIST)

$(SPARE)/synth.sha256: $(SPARE_SOURCE)/design.json force
	$(call content_sums,tools/synth.tcl $$(find $(SPARE_SOURCE)/rtl $(SPARE_SOURCE)/constraints -type f | sort))

$(SPARE_NETLIST): $(SPARE)/synth.sha256
	rm -rf $(SPARE_SYNTH)
	mkdir -p $(SPARE_SYNTH)
	cd $(SPARE_SOURCE) && FLOW_HOME=$(FLOW_HOME) gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(SPARE_SYNTH) > $(CURDIR)/$(SPARE_SYNTH).log 2>&1 \
	  || { rm -f $(CURDIR)/$(SPARE_NETLIST); tail -20 $(CURDIR)/$(SPARE_SYNTH).log; exit 1; }
	grep -E "FLOW-04[0-9]|^cells|^registers|^area" $(SPARE_SYNTH).log

spare-layout: $(SPARE_FINAL)/spray_pa.def

$(SPARE)/layout.sha256: $(SPARE_NETLIST) $(ECO1_FINAL)/spray_pa.def force
	$(call content_sums,$(SPARE_NETLIST) $(ECO1_FINAL)/spray_pa.def $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/scan_chains.txt \
	  eco/eco.tcl eco/spare/insert.tcl scripts/eco_patch.py $(LAYOUT_SCRIPTS))

$(SPARE_FINAL)/spray_pa.def: $(SPARE)/layout.sha256
	rm -rf $(SPARE)/results $(SPARE)/logs $(SPARE)/reports $(SPARE)/objects $(SPARE_FINAL)
	mkdir -p $(SPARE_RESULTS) $(SPARE_FINAL)
	cp $(ECO1_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_0_eco_start.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_0_eco_start.sdc
	python3 scripts/eco_patch.py --new $(SPARE_NETLIST) --layout $(ECO1_FINAL)/spray_pa.v --prefix $(SPARE_PREFIX) \
	  --export '$(SPARE_EXPORT)' --out $(SPARE)/patch.tcl
	ECO_PATCH=$(CURDIR)/$(SPARE)/patch.tcl ECO_PREFIX=$(SPARE_PREFIX) ECO_INSERT=$(CURDIR)/eco/spare/insert.tcl \
	  ECO_CHAINS_IN=$(CURDIR)/$(ECO1_FINAL)/scan_chains.txt ECO_CHAINS_OUT=$(CURDIR)/$(SPARE_FINAL)/scan_chains.txt \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	  || { tail -20 $(SPARE_LOGS)/6_0_eco.log; exit 1; }
	grep -E "FLW-00(8[1-9]|9[0-6])" $(SPARE_LOGS)/6_0_eco.log
	$(SPARE_ORFS) do-6_report do-gds > $(SPARE)/finish.log 2>&1 || { tail -20 $(SPARE)/finish.log; exit 1; }
	cp $(SPARE_RESULTS)/6_final.v $(SPARE_FINAL)/spray_pa.v
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_FINAL)/spray_pa.gds
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_FINAL)/spray_pa.def

# step 2 of release 1.4, metal-only on the spare level's routed layout: the
# synthesis of its copy is the reference of the equivalence check, and the
# layout is the router's run of eco/eco2/eco2.tcl with the step's list
ECO2_SYNTH := $(ECO2)/synth
ECO2_NETLIST := $(ECO2_SYNTH)/spray_pa.v
ECO2_RESULTS := $(ECO2)/results/asap7/spray_pa/base
ECO2_LOGS := $(ECO2)/logs/asap7/spray_pa/base
ECO2_ORFS := LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO2) \
  OPENROAD_EXE=$(LAYOUT_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SPARE_NETLIST) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco2-synth eco2-layout

eco2-synth: $(ECO2_NETLIST)

$(ECO2)/synth.sha256: $(ECO2_SOURCE)/design.json force
	$(call content_sums,tools/synth.tcl $$(find $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/constraints -type f | sort))

$(ECO2_NETLIST): $(ECO2)/synth.sha256
	rm -rf $(ECO2_SYNTH)
	mkdir -p $(ECO2_SYNTH)
	cd $(ECO2_SOURCE) && FLOW_HOME=$(FLOW_HOME) gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO2_SYNTH) > $(CURDIR)/$(ECO2_SYNTH).log 2>&1 \
	  || { rm -f $(CURDIR)/$(ECO2_NETLIST); tail -20 $(CURDIR)/$(ECO2_SYNTH).log; exit 1; }
	grep -E "FLOW-04[0-9]|^cells|^registers|^area" $(ECO2_SYNTH).log

eco2-layout: $(ECO2_FINAL)/spray_pa.def

$(ECO2)/layout.sha256: $(SPARE_FINAL)/spray_pa.def force
	$(call content_sums,$(SPARE_FINAL)/spray_pa.def $(SPARE_RESULTS)/6_final.odb eco/eco2/eco2.tcl eco/eco2/changes.tcl mk/eco2.mk $(LAYOUT_SCRIPTS))

$(ECO2_FINAL)/spray_pa.def: $(ECO2)/layout.sha256
	rm -rf $(ECO2)/results $(ECO2)/logs $(ECO2)/reports $(ECO2)/objects $(ECO2_FINAL)
	mkdir -p $(ECO2_RESULTS) $(ECO2_FINAL)
	cp $(SPARE_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_0_eco_start.odb
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_0_eco_start.sdc
	ECO_CHANGES=$(CURDIR)/eco/eco2/changes.tcl ECO_PREFIX=$(ECO2_PREFIX) \
	  $(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	  || { tail -20 $(ECO2_LOGS)/6_0_eco.log; exit 1; }
	grep -E "FLW-00(9[0-9])" $(ECO2_LOGS)/6_0_eco.log
	$(ECO2_ORFS) do-6_report do-gds > $(ECO2)/finish.log 2>&1 || { tail -20 $(ECO2)/finish.log; exit 1; }
	cp $(SPARE_FINAL)/scan_chains.txt $(ECO2_FINAL)/scan_chains.txt
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/spray_pa.v
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/spray_pa.gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/spray_pa.def
