# hand-off views of the final layout and their read-back, included by the top
# Makefile; VIEWS_SOURCE names another flow folder to take the layout from

VIEWS_SOURCE ?= $(FLOW_WORK)
VIEWS_DB = $(VIEWS_SOURCE)/results/asap7/spray_pa/base/6_final.odb
VIEWS_GDS_SOURCE = $(VIEWS_SOURCE)/final/spray_pa.gds
VIEWS := $(CURDIR)/build/views
VIEWS_THREADS ?= 4
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
VIEWS_MODES := func mbist shift
VIEWS_CORNERS := SS FF

# one corner's libraries: the three thresholds and the two macros
views_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz,$(VIEWS_LIB_DIR)/asap7sc7p5t_$(group))) \
  $(VIEWS_LIB_DIR)/fakeram7_64x256.lib $(VIEWS_LIB_DIR)/fakeregfile_64x64.lib
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

VIEWS_GDS := $(VIEWS)/gds/spray_pa.gds
VIEWS_LEF := $(VIEWS)/lef/spray_pa.lef
VIEWS_NETLIST := $(VIEWS)/verilog/spray_pa.v
VIEWS_PHYSICAL_NETLIST := $(VIEWS)/verilog/spray_pa_physical.v
VIEWS_SPEFS := $(foreach corner,SS TT FF,$(VIEWS)/spef/spray_pa_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/sdc/spray_pa_$(mode)_$(corner).sdc))
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/liberty/spray_pa_$(corner).lib)
VIEWS_SCRIPTS := $(wildcard flow/views/*.tcl)
# the timer reads cells arc by arc, as sign-off does (tools/views_timer.tcl)
VIEWS_TIMER_HOOK := $(CURDIR)/tools/views_timer.tcl

.PHONY: views views-check views-check-selftest views-clean

views: $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL_NETLIST) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBERTY)
	ls -l $^ | awk '{print $$5, $$9}'

views-clean:
	rm -rf $(VIEWS)

# gds as sign-off reads it
$(VIEWS_GDS): $(VIEWS_GDS_SOURCE)
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists
$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PHYSICAL_NETLIST) &: $(VIEWS_DB) flow/views/abstract.tcl
	mkdir -p $(VIEWS)/lef $(VIEWS)/verilog
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PHYSICAL_NETLIST=$(VIEWS_PHYSICAL_NETLIST) \
	  $(LAYOUT_EXE) -exit flow/views/abstract.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

# parasitics
# the platform's rules hold one model, so the typical and fast files are
# copies of the one extraction; OpenROAD extracts them from the final DEF, as
# sign-off does, because laypnr's extraction of the same DEF with the same
# rules held 6.8% more net capacitance (492.1 against 460.8 pF at SS on the
# ECO layout), and the views' read-back then missed sign-off by 24 ps
# (runs/eco-02.rst)
VIEWS_DEF = $(VIEWS_SOURCE)/final/spray_pa.def
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(VIEWS_PLATFORM)/lef/fakeram7_64x256.lef $(VIEWS_PLATFORM)/lef/fakeregfile_64x64.lef
$(VIEWS)/spef/spray_pa_SS.spef: $(VIEWS_DEF) flow/views/parasitics.tcl
	mkdir -p $(@D)
	VIEWS_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(VIEWS_PLATFORM) VIEWS_DEF=$(VIEWS_DEF) VIEWS_LEFS='$(VIEWS_LEFS)' VIEWS_SPEF=$@ \
	  openroad -exit flow/views/parasitics.tcl > $(VIEWS)/parasitics.log 2>&1 || { tail -20 $(VIEWS)/parasitics.log; exit 1; }

$(VIEWS)/spef/spray_pa_TT.spef $(VIEWS)/spef/spray_pa_FF.spef: $(VIEWS)/spef/spray_pa_SS.spef
	cp $< $@

# constraints, one mode and corner a session
$(VIEWS)/sdc/spray_pa_%.sdc: $(VIEWS)/spef/spray_pa_SS.spef $(VIEWS)/spef/spray_pa_FF.spef $(CONSTRAINTS) flow/views/constraints.tcl
	mkdir -p $(@D)
	VIEWS_MODE=$(call mode_of,$*) VIEWS_CORNER=$(call corner_of,$*) VIEWS_LIBS='$(call views_libs,$(call corner_of,$*))' \
	  VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/spef/spray_pa_$(call corner_of,$*).spef VIEWS_ROOT=$(CURDIR) VIEWS_SDC=$@ \
	  $(LAYOUT_EXE) -exit flow/views/constraints.tcl > $(VIEWS)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

# timing models, one corner a session
$(VIEWS)/liberty/spray_pa_%.lib: $(VIEWS)/sdc/spray_pa_func_%.sdc $(VIEWS)/spef/spray_pa_%.spef flow/views/timing_model.tcl $(VIEWS_TIMER_HOOK)
	mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_LIBS='$(call views_libs,$*)' VIEWS_DB=$(VIEWS_DB) VIEWS_SDC=$< VIEWS_SPEF=$(VIEWS)/spef/spray_pa_$*.spef VIEWS_LIBERTY=$@ \
	  VIEWS_TIMER_HOOK=$(VIEWS_TIMER_HOOK) \
	  $(LAYOUT_EXE) -exit flow/views/timing_model.tcl > $(VIEWS)/liberty_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS)/liberty_$*.log; exit 1; }

# read-back of the hand-off netlist, SPEF and SDC in a fresh timer session a
# mode and corner, against sign-off's figures of the same layout
VIEWS_CHECK := $(VIEWS)/check
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json
# sign-off extracts the layout afresh with its own tool, and the two
# extractions move the worst slack apart by some picoseconds
VIEWS_TOLERANCE_NS ?= 0.015
VIEWS_CHECK_SDC_DIR ?= $(VIEWS)/sdc
VIEWS_RESULTS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(mode)_$(corner).txt))

# the kit's clock gates time their clock arc only when ENA or SE, which the
# timer reads as false with SE held at 1, so shift would lose the clock behind
# every gate; the read-back takes copies of the sequential libraries without
# that condition
views_check_libs = $(foreach lib,$(call views_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(VIEWS_CHECK)/liberty/$(notdir $(lib)),$(lib)))

$(VIEWS_CHECK)/liberty/%.lib: $(VIEWS_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed -e '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $@)

$(VIEWS_CHECK)/%.txt: $(VIEWS_CHECK_SDC_DIR)/spray_pa_%.sdc $(VIEWS_NETLIST) $(VIEWS_SPEFS) flow/views/readback.tcl $(VIEWS_TIMER_HOOK) \
  $(foreach corner,$(VIEWS_CORNERS),$(filter $(VIEWS_CHECK)/%,$(call views_check_libs,$(corner))))
	mkdir -p $(@D)
	rm -f $@
	VIEWS_LIBS='$(call views_check_libs,$(call corner_of,$*))' VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SDC=$< VIEWS_TIMER_HOOK=$(VIEWS_TIMER_HOOK) \
	  VIEWS_SPEF=$(VIEWS)/spef/spray_pa_$(call corner_of,$*).spef VIEWS_RESULT=$@ \
	  $(LAYOUT_EXE) -exit flow/views/readback.tcl > $(VIEWS_CHECK)/$*.log 2>&1 || { tail -20 $(VIEWS_CHECK)/$*.log; exit 1; }

views-check: $(VIEWS_RESULTS)
	tclsh scripts/views_check.tcl $(VIEWS_SIGNOFF_REPORT) $(VIEWS_TOLERANCE_NS) $(VIEWS_RESULTS)

# the same read-back on the func SDC with a port that the block lacks; it
# must fail and name the port
VIEWS_BAD := $(VIEWS)/check_bad
views-check-selftest: $(VIEWS)/sdc/spray_pa_func_SS.sdc $(VIEWS_NETLIST) $(VIEWS_SPEFS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)/sdc
	cat $< tests/cases/views/bogus_port.sdc > $(VIEWS_BAD)/sdc/spray_pa_func_SS.sdc
	$(MAKE) --no-print-directory VIEWS_CHECK=$(VIEWS_BAD) VIEWS_CHECK_SDC_DIR=$(VIEWS_BAD)/sdc VIEWS_MODES=func VIEWS_CORNERS=SS \
	  VIEWS_RESULTS=$(VIEWS_BAD)/func_SS.txt views-check > $(VIEWS_BAD)/check.log 2>&1; \
	  status=$$?; grep "^FAIL" $(VIEWS_BAD)/check.log; [ $$status -ne 0 ] && grep -q "^FAIL func SS: .*WARNING STA-0366.*vw_strobe" $(VIEWS_BAD)/check.log
