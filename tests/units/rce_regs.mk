REGS_DIR ?= build/units/rce_regs
REGS_SEEDS = 1 2 3 4
REGS_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --x-assign unique --x-initial unique -O3 -CFLAGS -O2 -j 2
REGS_SOURCES = rtl/rce_pkg.sv rtl/rce_sync.sv rtl/rce_clock_gate.sv model/macros/ICGx1_ASAP7_75t_R.sv \
  rtl/rce_regs.sv rtl/rce_stats.sv tests/units/rce_regs_tb.sv
STATS_SOURCES = rtl/rce_pkg.sv rtl/rce_clock_gate.sv model/macros/ICGx1_ASAP7_75t_R.sv rtl/rce_stats.sv \
  tests/units/rce_stats_tb.sv

# The register bench is built for eight banks and for six, where two banks are missing.
$(REGS_DIR)/banks8/Vrce_regs_tb: $(REGS_SOURCES)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module rce_regs_tb -GNUM_BANKS=8 -Mdir $(@D) $(REGS_SOURCES)

$(REGS_DIR)/banks6/Vrce_regs_tb: $(REGS_SOURCES)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module rce_regs_tb -GNUM_BANKS=6 -Mdir $(@D) $(REGS_SOURCES)

$(REGS_DIR)/stats/Vrce_stats_tb: $(STATS_SOURCES)
	mkdir -p $(@D)
	$(REGS_VERILATOR) --top-module rce_stats_tb -Mdir $(@D) $(STATS_SOURCES)

# Every run starts from random register contents, and passes only on its closing BENCH PASS.
# $(1) is the bench binary.
define regs_run
	@for seed in $(REGS_SEEDS); do \
	  log=$(dir $(1))run_$$seed.log; \
	  $(1) +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if ! tail -n 20 $$log | grep -q "^BENCH PASS" || grep -qE "%Error|BENCH FAIL" $$log; then cat $$log; exit 1; fi; \
	  echo "$(1) seed $$seed"; \
	  grep -E "^(seed|wait states|checks)" $$log; \
	done
endef

.PHONY: unit-regs unit-stats
unit-regs: $(REGS_DIR)/banks8/Vrce_regs_tb $(REGS_DIR)/banks6/Vrce_regs_tb
	$(call regs_run,$(REGS_DIR)/banks8/Vrce_regs_tb)
	$(call regs_run,$(REGS_DIR)/banks6/Vrce_regs_tb)

unit-stats: $(REGS_DIR)/stats/Vrce_stats_tb
	$(call regs_run,$(REGS_DIR)/stats/Vrce_stats_tb)
