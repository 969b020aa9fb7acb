# pictures and cell growth table of a routed layout, drawn from the DEF and
# netlist in build/flow or in the build folder that LAYOUT_SOURCE names

LAYOUT_SOURCE ?= build/flow
FIGURES_DIR ?= build/figures
FIGURE_DEF = $(LAYOUT_SOURCE)/final/spray_pa.def
FIGURE_NETLIST = $(LAYOUT_SOURCE)/final/spray_pa.v
FIGURE_SYNTH_NETLIST = $(LAYOUT_SOURCE)/synth/spray_pa.v
FIGURE_CONGESTION = $(LAYOUT_SOURCE)/reports/asap7/spray_pa/base/congestion.rpt
FIGURE_LEF = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
KLAYOUT_BATCH = QT_QPA_PLATFORM=offscreen klayout -z

.PHONY: unit-picture density-picture cell-growth

# the targets always redraw, since the source folder can change between calls

# placement by unit, for the README
unit-picture:
	mkdir -p $(FIGURES_DIR)
	rm -f $(FIGURES_DIR)/spray_pa_units.png
	$(KLAYOUT_BATCH) -rd def_file=$(FIGURE_DEF) -rd netlist=$(FIGURE_NETLIST) -rd lef="$(FIGURE_LEF)" \
	  -rd picture=$(FIGURES_DIR)/spray_pa_units.png -r scripts/unit_picture.py > $(FIGURES_DIR)/unit_picture.log 2>&1 \
	  || { tail -20 $(FIGURES_DIR)/unit_picture.log; exit 1; }
	test -s $(FIGURES_DIR)/spray_pa_units.png
	cat $(FIGURES_DIR)/unit_picture.log

# routed wire by layer and the last global route's overflow
density-picture:
	mkdir -p $(FIGURES_DIR)
	rm -f $(FIGURES_DIR)/spray_pa_density.png
	$(KLAYOUT_BATCH) -rd def_file=$(FIGURE_DEF) -rd congestion=$(FIGURE_CONGESTION) -rd lef="$(FIGURE_LEF)" \
	  -rd picture=$(FIGURES_DIR)/spray_pa_density.png -r scripts/density_picture.py > $(FIGURES_DIR)/density_picture.log 2>&1 \
	  || { tail -20 $(FIGURES_DIR)/density_picture.log; exit 1; }
	test -s $(FIGURES_DIR)/spray_pa_density.png
	cat $(FIGURES_DIR)/density_picture.log

# cells that the layout added to the synthesized netlist, by origin
cell-growth:
	mkdir -p $(FIGURES_DIR)
	python3 scripts/cell_growth.py --synth $(FIGURE_SYNTH_NETLIST) --netlist $(FIGURE_NETLIST) --def $(FIGURE_DEF) \
	  --lef $(FIGURE_LEF) > $(FIGURES_DIR)/cell_growth.txt || { rm -f $(FIGURES_DIR)/cell_growth.txt; exit 1; }
	cat $(FIGURES_DIR)/cell_growth.txt

# clock arrival at the port registers of the routed layout in build/flow,
# slow and fast corners, on the flow's extraction
PORT_ARRIVALS ?= $(FIGURES_DIR)/port_arrivals.tsv
.PHONY: port-arrivals
port-arrivals:
	mkdir -p $(FIGURES_DIR)
	PORT_ARRIVALS=$(abspath $(PORT_ARRIVALS)) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/port_arrivals.tcl \
	  RUN_LOG_NAME_STEM=port_arrivals > $(FIGURES_DIR)/port_arrivals.log 2>&1 || { tail -20 $(FIGURES_DIR)/port_arrivals.log; exit 1; }
	python3 scripts/port_arrivals.py $(PORT_ARRIVALS)

# the worst setup paths into and out of one SRAM macro with their clock
# paths, at a saved stage of build/flow
MACRO_STAGE ?= 6_final
MACRO_NAME ?= g_bank[7].u_bank/u_mem1.u_macro
.PHONY: macro-clock-paths
macro-clock-paths:
	mkdir -p $(FIGURES_DIR)
	MACRO_STAGE=$(MACRO_STAGE) MACRO_NAME='$(MACRO_NAME)' $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/macro_clock_paths.tcl \
	  RUN_LOG_NAME_STEM=macro_clock_paths_$(MACRO_STAGE) > $(FIGURES_DIR)/macro_clock_paths_$(MACRO_STAGE).log 2>&1 \
	  || { tail -20 $(FIGURES_DIR)/macro_clock_paths_$(MACRO_STAGE).log; exit 1; }
	grep -E "^Startpoint|^Endpoint|clkbuf|/clk |slack" $(FIGURES_DIR)/macro_clock_paths_$(MACRO_STAGE).log
