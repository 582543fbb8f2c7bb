RECLAIM_DIR ?= build/units/rce_reclaim
RECLAIM_SEEDS = 1 2 3
RECLAIM_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2

RECLAIM_QUEUE_SOURCES = rtl/rce_pkg.sv rtl/rce_sram_queue.sv rtl/rce_reclaim_queue.sv \
  model/macros/fakeregfile_128x64.sv tests/units/rce_reclaim_queue_tb.sv
SWEEPER_SOURCES = rtl/rce_pkg.sv rtl/rce_sweeper.sv tests/units/rce_sweeper_tb.sv
INFLIGHT_SOURCES = rtl/rce_pkg.sv rtl/rce_clock_gate.sv rtl/rce_assoc_table.sv rtl/rce_inflight.sv \
  model/macros/ICGx1_ASAP7_75t_R.sv tests/units/rce_inflight_tb.sv
RECLAIM_PATH_SOURCES = rtl/rce_pkg.sv rtl/rce_clock_gate.sv rtl/rce_assoc_table.sv rtl/rce_inflight.sv \
  rtl/rce_sram_queue.sv rtl/rce_reclaim_queue.sv rtl/rce_sweeper.sv \
  model/macros/fakeregfile_128x64.sv model/macros/ICGx1_ASAP7_75t_R.sv tests/units/rce_reclaim_path_tb.sv

# $(1) is the bench, $(2) its sources.
define reclaim_build
$(RECLAIM_DIR)/$(1)/V$(1): $(2)
	mkdir -p $(RECLAIM_DIR)/$(1)
	$(RECLAIM_VERILATOR) --top-module $(1) -Mdir $(RECLAIM_DIR)/$(1) $(2)
endef

$(eval $(call reclaim_build,rce_reclaim_queue_tb,$(RECLAIM_QUEUE_SOURCES)))
$(eval $(call reclaim_build,rce_sweeper_tb,$(SWEEPER_SOURCES)))
$(eval $(call reclaim_build,rce_inflight_tb,$(INFLIGHT_SOURCES)))
$(eval $(call reclaim_build,rce_reclaim_path_tb,$(RECLAIM_PATH_SOURCES)))

# Each bench runs once a seed and fails the target on an error, a failed assertion or a missing summary.
define reclaim_run
	@for seed in $(RECLAIM_SEEDS); do \
	  log=$(RECLAIM_DIR)/$(1)/run_$$seed.log; \
	  $(RECLAIM_DIR)/$(1)/V$(1) +verilator+seed+$$seed > $$log 2>&1 || { cat $$log; exit 1; }; \
	  grep -q "^1 passed, 0 failed$$" $$log || { cat $$log; exit 1; }; \
	  echo "$(1) seed $$seed"; \
	  grep -vE "^(- |1 passed)" $$log; \
	done
endef

.PHONY: unit-reclaim unit-reclaim-queue unit-sweeper unit-inflight unit-reclaim-path
unit-reclaim: unit-reclaim-queue unit-sweeper unit-inflight unit-reclaim-path

unit-reclaim-queue: $(RECLAIM_DIR)/rce_reclaim_queue_tb/Vrce_reclaim_queue_tb
	$(call reclaim_run,rce_reclaim_queue_tb)

unit-sweeper: $(RECLAIM_DIR)/rce_sweeper_tb/Vrce_sweeper_tb
	$(call reclaim_run,rce_sweeper_tb)

unit-inflight: $(RECLAIM_DIR)/rce_inflight_tb/Vrce_inflight_tb
	$(call reclaim_run,rce_inflight_tb)

unit-reclaim-path: $(RECLAIM_DIR)/rce_reclaim_path_tb/Vrce_reclaim_path_tb
	$(call reclaim_run,rce_reclaim_path_tb)
