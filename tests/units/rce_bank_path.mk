BANK_PATH_DIR ?= build/units/rce_bank_path
BANK_PATH_SOURCES = rtl/rce_pkg.sv rtl/rce_sync.sv rtl/rce_clock_gate.sv rtl/rce_sram_bank.sv \
  rtl/rce_bank.sv rtl/rce_bank_queue.sv rtl/rce_ingress.sv \
  model/macros/fakeram_256x128.sv model/macros/ICGx1_ASAP7_75t_R.sv \
  tests/units/rce_bank_path_tb.sv
BANK_PATH_RUNS = +test=latency +test=workload +test=hammer "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"

$(BANK_PATH_DIR)/Vrce_bank_path_tb: $(BANK_PATH_SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -j 2 \
	  --top-module rce_bank_path_tb -Mdir $(BANK_PATH_DIR) $(BANK_PATH_SOURCES)

.PHONY: unit-bank-path
unit-bank-path: $(BANK_PATH_DIR)/Vrce_bank_path_tb
	@for run in $(BANK_PATH_RUNS); do \
	  echo "run $$run"; \
	  $(BANK_PATH_DIR)/Vrce_bank_path_tb $$run > $(BANK_PATH_DIR)/run.log 2>&1; \
	  grep -E "^(FIGURE|burst|write latency|updates|escape stop)" $(BANK_PATH_DIR)/run.log; \
	  if grep -q "^BENCH PASS" $(BANK_PATH_DIR)/run.log && ! grep -q "%Error" $(BANK_PATH_DIR)/run.log; then \
	    echo "pass"; \
	  else \
	    cat $(BANK_PATH_DIR)/run.log; \
	    exit 1; \
	  fi; \
	done
