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
