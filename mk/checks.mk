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

.PHONY: own-checks own-checks-selftest mask-layers-selftest eco-patch-selftest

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

# the ECO patch script on small netlists of one register behind a 16-bit
# decode: a layout of the same function, one whose difference simulation on
# random words can't see and only the proof finds, the same layout with a
# resource count too small for any proof, and a solver that gives no answer;
# each case's exit status and a line that its log must hold
ECO_PATCH_WORK ?= $(CHECKS_WORK)/eco_patch
ECO_PATCH_CASE = FLOW_HOME=$(FLOW_HOME) python3 scripts/eco_patch.py --new tests/cases/eco_patch/new.v \
  --out $(ECO_PATCH_WORK)/$(1).tcl $(2) > $(ECO_PATCH_WORK)/$(1).log 2>&1; status=$$?; cat $(ECO_PATCH_WORK)/$(1).log; \
  if [ $$status -ne $(3) ] || ! grep -qx "$(4)" $(ECO_PATCH_WORK)/$(1).log; then \
    echo "FAIL $(1): wanted exit status $(3) and the line $(4)"; exit 1; fi

eco-patch-selftest:
	rm -rf $(ECO_PATCH_WORK) && mkdir -p $(ECO_PATCH_WORK)/silent
	printf '#!/bin/sh\nexit 1\n' > $(ECO_PATCH_WORK)/silent/z3 && chmod +x $(ECO_PATCH_WORK)/silent/z3
	@$(call ECO_PATCH_CASE,same,--layout tests/cases/eco_patch/layout.v,0,eco_patch: 0 new registers and clock gates$(comma) 0 changed register inputs.*)
	@$(call ECO_PATCH_CASE,differs,--layout tests/cases/eco_patch/layout_differs.v,0,eco_patch: 1 nets nearly constant in the random words$(comma) 1 register inputs behind them proved$(comma) 1 differ$(comma) 0 of them undecided)
	@grep -qx '  {{hit_q$$_DFF_P_} D layout {decode}}' $(ECO_PATCH_WORK)/differs.tcl || { echo "FAIL differs: the patch does not take hit_q's input from the layout's decode"; exit 1; }
	@$(call ECO_PATCH_CASE,undecided,--layout tests/cases/eco_patch/layout.v --proof-resources 1,1,eco_patch: 1 nets nearly constant in the random words$(comma) 1 register inputs behind them proved$(comma) 1 differ$(comma) 1 of them undecided)
	@PATH=$(CURDIR)/$(ECO_PATCH_WORK)/silent:$$PATH; $(call ECO_PATCH_CASE,no_answer,--layout tests/cases/eco_patch/layout.v,1,eco_patch: the prover gave no answer (status 1): .*)
	@echo "eco-patch selftest PASS"
