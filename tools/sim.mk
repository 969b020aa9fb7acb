# four-state simulation of one bench run, included by the top Makefile
FOUR_STATE_DIR := $(CURDIR)/build/sim4

.PHONY: sim4

sim4:
	mkdir -p $(FOUR_STATE_DIR)
	poppy sim --top spray_pa_tb --seed $(SEED) --threads 4 --cache $(FOUR_STATE_DIR)/cache -nospecify \
	  $(RTL_FILES) $(CELL_MODELS) tb/models/macro_fault_pkg.sv $(MODEL_FILES) \
	  $(filter-out tb/models/macro_fault_pkg.sv,$(BENCH_FILES)) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=0.8889 > $(FOUR_STATE_DIR)/$(TEST).log 2>&1; \
	  status=$$?; tail -3 $(FOUR_STATE_DIR)/$(TEST).log; \
	  grep -q "^BENCH PASS" $(FOUR_STATE_DIR)/$(TEST).log && [ $$status -eq 0 ]
