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

.PHONY: own-checks own-checks-selftest

own-checks:
	$(call CHECKS_RUN,$(CHECKS_WORK)) --def $(CHECKS_DEF) --netlist $(CHECKS_NETLIST) $(if $(CHECKS_CHAIN_ORDER),--order $(CHECKS_CHAIN_ORDER))

own-checks-selftest:
	$(call CHECKS_RUN,$(CHECKS_WORK)/selftest) --selftest
	tclsh tests/cases/checks2/selftest.tcl $(CHECKS_WORK)/checks2
