# the project's own checks on the final layout, and their test on bad inputs

CHECKS_DEF ?= build/flow/final/spray_pa.def
CHECKS_NETLIST ?= build/flow/final/spray_pa.v
CHECKS_CHAIN_ORDER ?= $(FLOW_REPORTS)/scan_chains.txt
CHECKS_WORK ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_ONLY ?=
CHECKS_SET ?=
CHECKS_RUN = FLOW_HOME=$(FLOW_HOME) python3 scripts/checks/run.py --work $(1) --threads $(CHECKS_THREADS) \
  $(if $(CHECKS_ONLY),--only $(CHECKS_ONLY)) $(addprefix --set ,$(CHECKS_SET))

.PHONY: own-checks own-checks-selftest mask-layers-selftest

own-checks:
	$(call CHECKS_RUN,$(CHECKS_WORK)) --def $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) $(if $(CHECKS_CHAIN_ORDER),--order $(CHECKS_CHAIN_ORDER))

own-checks-selftest:
	$(call CHECKS_RUN,$(CHECKS_WORK)/selftest) --selftest
	tclsh tests/cases/checks2/selftest.tcl $(CHECKS_WORK)/checks2

# mask comparison on generated GDS pairs: each case's exit status and last line
MASKS_WORK ?= $(CHECKS_WORK)/masks
MASKS_METAL := M1,M2,M3,M4,M5,M6,M7,M8,M9,V0,V1,V2,V3,V4,V5,V6,V7,V8,V9
MASKS_CASE = FLOW_HOME=$(FLOW_HOME) python3 scripts/mask_layers.py $(2) > $(MASKS_WORK)/$(1).log 2>&1; status=$$?; cat $(MASKS_WORK)/$(1).log; \
  if [ $$status -ne $(3) ] || ! tail -1 $(MASKS_WORK)/$(1).log | grep -qx "$(4)"; then echo "FAIL $(1): wanted exit status $(3) and the last line $(4)"; exit 1; fi

mask-layers-selftest:
	python3 tests/cases/masks/make_cases.py $(MASKS_WORK)
	@$(call MASKS_CASE,metal,$(MASKS_WORK)/base.gds $(MASKS_WORK)/metal.gds --expect $(MASKS_METAL),0,layers that differ: M2)
	@$(call MASKS_CASE,moved,$(MASKS_WORK)/base.gds $(MASKS_WORK)/moved.gds,0,layers that differ: well GATE Active M1)
	@$(call MASKS_CASE,moved_metal_only,$(MASKS_WORK)/base.gds $(MASKS_WORK)/moved.gds --expect $(MASKS_METAL),1,layers that differ: well GATE Active M1)
	@$(call MASKS_CASE,via,$(MASKS_WORK)/base.gds $(MASKS_WORK)/via.gds,0,layers that differ: V1)
	@$(call MASKS_CASE,unreadable,$(MASKS_WORK)/base.gds $(MASKS_WORK)/broken.gds,1,mask_layers not compared: .* can't be read: .*)
	@$(call MASKS_CASE,no_top_cell,$(MASKS_WORK)/empty.gds $(MASKS_WORK)/base.gds,1,mask_layers not compared: .* has no top cell)
	@echo "mask-layers selftest PASS"
