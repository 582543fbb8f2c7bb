# KIT-UPDATE ECO
# The ECO starts from the frozen design's routed database and writes its own under $(ECO). Its stages use the
# updated kit copy, which must pass its QA first.
ECO := build/$(TOP)_eco
ECO_SIGNOFF := signoff/$(TOP)_eco.toml
ECO_ENV = FLOW_KIT=$(KIT_DIR)
ECO_SETUP = $(LAYOUT_SETUP) $(KIT_COPY)

$(ECO)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# STAGES
# Banned cells are swapped in place, then timing, slew and hold are repaired with unchanged cells locked, and
# only the nets whose pins changed or moved are routed again.
INPUTS_eco_swap = $(BUILD)/final.odb eco/swap.tcl $(ECO_SETUP)
INPUTS_eco_repair = $(ECO)/1_swapped.odb $(ECO)/swapped.spef eco/repair.tcl $(ECO_SETUP)
INPUTS_eco_route = $(ECO)/2_repaired.odb flow/route_detail.tcl $(ECO_SETUP)

$(ECO)/eco_swap.hash: $(BUILD)/route_detail.done $(BUILD)/kit_qa.done
$(ECO)/eco_repair.hash: $(ECO)/eco_swap.done
$(ECO)/eco_route.hash: $(ECO)/eco_repair.done

$(ECO)/eco_swap.done: $(ECO)/eco_swap.hash
	$(ECO_ENV) ECO_START=$(BUILD)/final.odb $(call layout_in,eco/swap.tcl,$(ECO)/swap.log,$(ECO))
	cp $< $@

$(ECO)/eco_repair.done: $(ECO)/eco_repair.hash
	$(ECO_ENV) ECO_SPEF=$(ECO)/swapped.spef $(call layout_in,eco/repair.tcl,$(ECO)/repair.log,$(ECO))
	cp $< $@

$(ECO)/eco_route.done: $(ECO)/eco_route.hash
	$(ECO_ENV) ROUTE_FROM=2_repaired $(call layout_in,flow/route_detail.tcl,$(ECO)/route.log,$(ECO))
	cp $< $@

INPUTS_eco_gds = $(ECO)/final.def flow/gds.py
$(ECO)/eco_gds.hash: $(ECO)/eco_route.done
$(ECO)/eco_gds.done: $(ECO)/eco_gds.hash
	klayout -zz -rd def_file=$(ECO)/final.def -rd gds_file=$(ECO)/final.gds -rd top_name=$(TOP) \
	  -rd empty_cells='^(fakeram_256x128|fakeregfile_128x64)$$' -r flow/gds.py > $(ECO)/gds.log 2>&1 \
	  || { tail -20 $(ECO)/gds.log; exit 1; }
	cp $< $@

.PHONY: eco eco-own-checks
eco: $(ECO)/eco_gds.done

# CHECKS OF THE ECO DATABASE
# The layout check also holds the ECO to the frozen outline, macros and pins, and finds any banned cell. Its
# fault case puts one banned cell back and moves one bank.
ECO_ROUTED := $(ECO)/final.odb $(ECO)/final.spef $(ECO)/final.v

INPUTS_eco_check = $(ECO_ROUTED) $(BUILD)/layout_facts.txt flow/check_layout.tcl $(ECO_SETUP)
$(ECO)/eco_check.hash: $(ECO)/eco_route.done $(BUILD)/check_final.done
$(ECO)/eco_check.done: $(ECO)/eco_check.hash
	$(ECO_ENV) CHECK_DB=$(ECO)/final.odb CHECK_FROZEN_FACTS=$(BUILD)/layout_facts.txt \
	  $(call layout_in,flow/check_layout.tcl,$(ECO)/check_final.log,$(ECO))
	cp $< $@

INPUTS_eco_check_fault = $(INPUTS_eco_check) tests/cases/eco_faults.tcl
$(ECO)/eco_check_fault.hash: $(ECO)/eco_route.done $(BUILD)/check_final.done
$(ECO)/eco_check_fault.done: $(ECO)/eco_check_fault.hash
	! $(ECO_ENV) CHECK_DB=$(ECO)/final.odb CHECK_FROZEN_FACTS=$(BUILD)/layout_facts.txt CHECK_EDIT=tests/cases/eco_faults.tcl \
	  $(call layout_in,flow/check_layout.tcl,$(ECO)/check_fault.log,$(ECO))
	grep -q "^check: FAIL banned: banned cells left: AND2x2_ASAP7_75t_SL 1$$" $(ECO)/check_fault.log
	grep -q "^check: FAIL frozen: 1 lines of the frozen database differ" $(ECO)/check_fault.log
	cp $< $@

# Clock insertion, skew and slew on the ECO's extracted wires, with the updated kit.
INPUTS_eco_clock_report = $(ECO_ROUTED) flow/clock_report.tcl $(ECO_SETUP) $(SHIFT_SDC)
$(ECO)/eco_clock_report.hash: $(ECO)/eco_route.done
$(ECO)/eco_clock_report.done: $(ECO)/eco_clock_report.hash
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(ECO)/clock_$${mode}_$${corner}.log; \
	  $(ECO_ENV) $(call clock_report,$$mode,$$corner,constraints/$$mode.sdc,$$log,$(ECO)) || status=1; \
	  grep -E '^clock: (FAIL|PASS [a-z]+/[a-z]+$$)' $$log || { tail -5 $$log; status=1; }; \
	done; done; test $$status -eq 0
	cp $< $@

# Scan shift through every chain and control outputs after reset, on the ECO's netlist.
INPUTS_eco_scan_shift = $(ECO)/final.v $(BUILD)/scan_chains.txt tests/gate/scan_shift_tb.sv $(GATE_MODELS)
$(ECO)/eco_scan_shift.hash: $(ECO)/eco_route.done $(BUILD)/cells/cells.v
$(ECO)/eco_scan_shift.done: $(ECO)/eco_scan_shift.hash
	$(call gate_simulation,scan_shift_tb,$(ECO)/final.v,$(ECO)/scan_shift.log,+chains=$(BUILD)/scan_chains.txt +seed=1)
	cp $< $@

INPUTS_eco_reset_outputs = $(ECO)/final.v tests/gate/reset_outputs_tb.sv $(GATE_MODELS)
$(ECO)/eco_reset_outputs.hash: $(ECO)/eco_route.done $(BUILD)/cells/cells.v
$(ECO)/eco_reset_outputs.done: $(ECO)/eco_reset_outputs.hash
	$(call gate_simulation,reset_outputs_tb,$(ECO)/final.v,$(ECO)/reset_outputs.log,)
	cp $< $@

ECO_OWN_CHECKS := eco_check eco_check_fault eco_clock_report eco_scan_shift eco_reset_outputs
eco-own-checks: $(foreach check,$(ECO_OWN_CHECKS),$(ECO)/$(check).done) kit-qa kit-qa-fault

# Path summaries before repair, on the swapped database, and of the ECO database, with the updated kit.
$(ECO)/paths_swapped.csv $(ECO)/paths.csv: export FLOW_KIT = $(KIT_DIR)

$(ECO)/paths_swapped.csv: $(ECO)/eco_swap.done flow/path_report.tcl
	$(call path_summaries,$(ECO)/1_swapped.odb,$(ECO)/swapped.spef,$@)

$(ECO)/paths.csv: $(ECO)/eco_route.done flow/path_report.tcl
	$(call path_summaries,$(ECO)/final.odb,$(ECO)/final.spef,$@)

.PHONY: eco-paths
eco-paths: $(ECO)/paths_swapped.csv $(ECO)/paths.csv

# The README's picture of the ECO database.
runs/routed_eco_small.png: $(ECO)/eco_route.done flow/picture.tcl
	PICTURE_DEF=$(ECO)/final.def PICTURE_PNG=$(ECO)/routed_small.png PICTURE_WIDTH=520 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(ECO)/picture_small.log 2>&1
	cp $(ECO)/routed_small.png $@

.PHONY: eco-picture
eco-picture: runs/routed_eco_small.png
