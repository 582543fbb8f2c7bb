OVERFLOW_DIR ?= build/units/rce_overflow
OVERFLOW_RTL = rtl/rce_pkg.sv rtl/rce_clock_gate.sv rtl/rce_assoc_table.sv rtl/rce_overflow.sv \
  model/macros/ICGx1_ASAP7_75t_R.sv
OVERFLOW_SEEDS = 1 2 3
ASSOC_TABLE_DIR ?= build/units/rce_assoc_table
ASSOC_TABLE_SOURCES = rtl/rce_clock_gate.sv rtl/rce_assoc_table.sv model/macros/ICGx1_ASAP7_75t_R.sv \
  tests/units/rce_assoc_table_tb.sv

$(OVERFLOW_DIR)/Vrce_overflow_tb: $(OVERFLOW_RTL) tests/units/rce_overflow_tb.sv
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module rce_overflow_tb -Mdir $(OVERFLOW_DIR) $(OVERFLOW_RTL) tests/units/rce_overflow_tb.sv

$(ASSOC_TABLE_DIR)/Vrce_assoc_table_tb: $(ASSOC_TABLE_SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module rce_assoc_table_tb -Mdir $(ASSOC_TABLE_DIR) $(ASSOC_TABLE_SOURCES)

.PHONY: unit-overflow unit-assoc-table
unit-overflow: $(OVERFLOW_DIR)/Vrce_overflow_tb
	@for seed in $(OVERFLOW_SEEDS); do \
	  echo "seed $$seed"; \
	  $(OVERFLOW_DIR)/Vrce_overflow_tb +verilator+seed+$$seed > $(OVERFLOW_DIR)/run_$$seed.log 2>&1 \
	    || { cat $(OVERFLOW_DIR)/run_$$seed.log; exit 1; }; \
	  grep -E "^(latency|totals|parks|rce_overflow_tb)" $(OVERFLOW_DIR)/run_$$seed.log; \
	done

unit-assoc-table: $(ASSOC_TABLE_DIR)/Vrce_assoc_table_tb
	@$(ASSOC_TABLE_DIR)/Vrce_assoc_table_tb > $(ASSOC_TABLE_DIR)/run.log 2>&1 || { cat $(ASSOC_TABLE_DIR)/run.log; exit 1; }
	@tail -n +1 $(ASSOC_TABLE_DIR)/run.log | grep -E "assoc table|PASSED"
