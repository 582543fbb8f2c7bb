TOP := snipe_rce
THREADS := 8
BUILD := build/$(TOP)

# SOURCES
RTL := rtl/rce_pkg.sv $(filter-out rtl/rce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF := signoff/$(TOP).toml

# KIT
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib

# $(1) is LVT, RVT or SLVT and $(2) the corner.
kit_libraries = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

empty :=
space := $(empty) $(empty)
comma := ,

include tools/tools.mk

.PHONY: all synth floorplan place clock route gds own-checks signoff ci ci-flow check-layout check-layout-fault equiv early \
  picture FORCE
all: gds

# CONTENT STAMPS
# A stage runs again when the hash of its inputs and settings changes, not their dates. Each stage lists
# its inputs in INPUTS_stage and its settings in SETTINGS_stage, and its .done file keeps the hash it ran on.
$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
INPUTS_synth = $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
SETTINGS_synth = $(synth_libraries) $(SYNTH_DONT_USE) $(THREADS)

# Synthesis reads a copy of the RTL, which the equivalence proof later takes as its reference.
$(BUILD)/synth.done: $(BUILD)/synth.hash
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth/rtl
	cp $(RTL) $(BUILD)/synth/rtl/
	$(call synthesize,$(BUILD)/synth,$(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL))))
	cp $< $@

synth: $(BUILD)/synth.done

# LAYOUT STAGES
# Each stage starts from the database of the stage before it.
LAYOUT_SETUP := flow/setup.tcl tools/tools.mk $(LAYOUT_HOOKS) $(FUNC_SDC)
INPUTS_floorplan = $(BUILD)/synth/synth.v flow/floorplan.tcl $(LAYOUT_SETUP)
INPUTS_scan = $(BUILD)/1_floorplan.odb flow/scan.tcl $(LAYOUT_SETUP)
INPUTS_power = $(BUILD)/2_scan.odb flow/power.tcl $(LAYOUT_SETUP)
INPUTS_place_global = $(BUILD)/3_power.odb flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP)
INPUTS_place_detail = $(BUILD)/4_global.odb flow/place_detail.tcl $(LAYOUT_SETUP)
INPUTS_clock = $(BUILD)/5_placed.odb flow/clock.tcl $(LAYOUT_SETUP)
INPUTS_route_global = $(BUILD)/6_clock.odb flow/route_global.tcl $(LAYOUT_SETUP)
INPUTS_route_detail = $(BUILD)/7_route_global.odb flow/route_detail.tcl $(LAYOUT_SETUP)

$(BUILD)/floorplan.hash: $(BUILD)/synth.done
$(BUILD)/scan.hash: $(BUILD)/floorplan.done
$(BUILD)/power.hash: $(BUILD)/scan.done
$(BUILD)/place_global.hash: $(BUILD)/power.done
$(BUILD)/place_detail.hash: $(BUILD)/place_global.done
$(BUILD)/clock.hash: $(BUILD)/place_detail.done
$(BUILD)/route_global.hash: $(BUILD)/clock.done
$(BUILD)/route_detail.hash: $(BUILD)/route_global.done

$(BUILD)/%.done: $(BUILD)/%.hash
	$(call layout,flow/$*.tcl,$(BUILD)/$*.log)
	cp $< $@

floorplan: $(BUILD)/power.done
place: $(BUILD)/place_detail.done
clock: $(BUILD)/clock.done
route: $(BUILD)/route_detail.done

# GDS
# The routed DEF is streamed with the kit's cell layouts. The macros have none and stay empty.
INPUTS_gds = $(BUILD)/final.def flow/gds.py
$(BUILD)/gds.hash: $(BUILD)/route_detail.done
$(BUILD)/gds.done: $(BUILD)/gds.hash
	klayout -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.gds -rd top_name=$(TOP) \
	  -rd empty_cells='^(fakeram_256x128|fakeregfile_128x64)$$' -r flow/gds.py > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }
	cp $< $@

gds: $(BUILD)/gds.done

# CHECKS
# The layout check holds the floorplan and the placed design to the floorplan and scan targets. Its fault
# case plants four faults and must report each.
INPUTS_check = $(BUILD)/3_power.odb $(BUILD)/5_placed.odb flow/check_layout.tcl $(LAYOUT_SETUP)
$(BUILD)/check.hash: $(BUILD)/place_detail.done
$(BUILD)/check.done: $(BUILD)/check.hash
	CHECK_DB=$(BUILD)/3_power.odb $(call layout,flow/check_layout.tcl,$(BUILD)/check_floorplan.log)
	CHECK_DB=$(BUILD)/5_placed.odb $(call layout,flow/check_layout.tcl,$(BUILD)/check_placed.log)
	cp $< $@

INPUTS_check_fault = $(INPUTS_check) tests/cases/bad_floorplan.tcl
$(BUILD)/check_fault.hash: $(BUILD)/place_detail.done
$(BUILD)/check_fault.done: $(BUILD)/check_fault.hash
	! CHECK_DB=$(BUILD)/5_placed.odb CHECK_EDIT=tests/cases/bad_floorplan.tcl \
	  $(call layout,flow/check_layout.tcl,$(BUILD)/check_fault.log)
	grep -q "^check: FAIL channel/bank0" $(BUILD)/check_fault.log
	grep -q "^check: FAIL south_order" $(BUILD)/check_fault.log
	grep -q "^check: FAIL pin_sides" $(BUILD)/check_fault.log
	grep -q "^check: FAIL frozen_outline" $(BUILD)/check_fault.log
	cp $< $@

INPUTS_equiv = $(BUILD)/placed_equiv.v $(BUILD)/synth/ref/ref.v
$(BUILD)/equiv.hash: $(BUILD)/place_detail.done
$(BUILD)/equiv.done: $(BUILD)/equiv.hash
	$(call equivalence,$(BUILD)/equiv,$(BUILD)/placed_equiv.v)
	cp $< $@

INPUTS_early = $(BUILD)/placed.def $(FUNC_SDC) $(SHIFT_SDC) $(wildcard signoff/*.toml)
$(BUILD)/early.hash: $(BUILD)/place_detail.done
$(BUILD)/early.done: $(BUILD)/early.hash
	signoff run $(SIGNOFF) --early $(BUILD)/placed.def > $(BUILD)/early.log 2>&1 || { tail -30 $(BUILD)/early.log; exit 1; }
	cp $< $@

check-layout: $(BUILD)/check.done
check-layout-fault: $(BUILD)/check_fault.done
equiv: $(BUILD)/equiv.done
early: $(BUILD)/early.done

# CHECKS OF THE ROUTED DESIGN
# Targets that the sign-off command does not measure. Each has a fault case in tests/cases/ that must fail.
MODES := func shift
CORNERS := ss tt ff
ROUTED := $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.v

# The layout check on the routed design: outline, utilization, SLVT share, pins, keep-outs and chains. It also
# writes the outline, macros and pins, which the ECO must keep.
INPUTS_check_final = $(ROUTED) flow/check_layout.tcl $(LAYOUT_SETUP)
$(BUILD)/check_final.hash: $(BUILD)/route_detail.done
$(BUILD)/check_final.done: $(BUILD)/check_final.hash
	CHECK_DB=$(BUILD)/final.odb CHECK_FACTS=$(BUILD)/layout_facts.txt $(call layout,flow/check_layout.tcl,$(BUILD)/check_final.log)
	cp $< $@

# Clock insertion, skew and slew on the extracted wires, in every mode at every corner.
INPUTS_clock_report = $(ROUTED) flow/clock_report.tcl $(LAYOUT_SETUP) $(SHIFT_SDC)
$(BUILD)/clock_report.hash: $(BUILD)/route_detail.done
$(BUILD)/clock_report.done: $(BUILD)/clock_report.hash
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(BUILD)/clock_$${mode}_$${corner}.log; \
	  $(call clock_report,$$mode,$$corner,constraints/$$mode.sdc,$$log) || status=1; \
	  grep -E '^clock: (FAIL|PASS [a-z]+/[a-z]+$$)' $$log || { tail -5 $$log; status=1; }; \
	done; done; test $$status -eq 0
	cp $< $@

INPUTS_clock_report_fault = $(INPUTS_clock_report) tests/cases/weak_clock_buffer.tcl
$(BUILD)/clock_report_fault.hash: $(BUILD)/route_detail.done
$(BUILD)/clock_report_fault.done: $(BUILD)/clock_report_fault.hash
	! CLOCK_EDIT=tests/cases/weak_clock_buffer.tcl \
	  $(call clock_report,func,ss,$(FUNC_SDC),$(BUILD)/clock_fault.log)
	grep -q "^clock: FAIL slew/clk/func/ss" $(BUILD)/clock_fault.log
	cp $< $@

# Cell models for simulation. The kit has them for RVT alone; the other flavours are renamed copies, made at
# run time in the build folder, without the primitives that the first copy already defines.
CELL_MODELS := $(PLATFORM)/verilog/stdcell
$(BUILD)/cells/cells.v: $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
	mkdir -p $(@D)
	cat $^ > $@.rvt
	{ cat $@.rvt; for flavor in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $@.rvt; done; } > $@
	rm $@.rvt

GATE_MODELS := $(BUILD)/cells/cells.v model/macros/fakeram_256x128.sv model/macros/fakeregfile_128x64.sv

# Scan shift through every chain of the final netlist, and the same on a netlist with one chain cut.
INPUTS_scan_shift = $(BUILD)/final.v $(BUILD)/scan_chains.txt tests/gate/scan_shift_tb.sv $(GATE_MODELS)
$(BUILD)/scan_shift.hash: $(BUILD)/route_detail.done $(BUILD)/cells/cells.v
$(BUILD)/scan_shift.done: $(BUILD)/scan_shift.hash
	$(call gate_simulation,scan_shift_tb,$(BUILD)/final.v,$(BUILD)/scan_shift.log,+chains=$(BUILD)/scan_chains.txt +seed=1)
	cp $< $@

INPUTS_scan_shift_fault = $(INPUTS_scan_shift) tests/cases/broken_chain.tcl flow/edit_netlist.tcl
$(BUILD)/scan_shift_fault.hash: $(BUILD)/route_detail.done $(BUILD)/cells/cells.v
$(BUILD)/scan_shift_fault.done: $(BUILD)/scan_shift_fault.hash
	EDIT_SCRIPT=tests/cases/broken_chain.tcl EDIT_NETLIST=$(BUILD)/broken_chain.v \
	  $(call layout,flow/edit_netlist.tcl,$(BUILD)/broken_chain.log)
	! $(call gate_simulation,scan_shift_tb,$(BUILD)/broken_chain.v,$(BUILD)/scan_shift_fault.log,+chains=$(BUILD)/scan_chains.txt +seed=1)
	grep -q "^scan: FAIL chain 3:" $(BUILD)/scan_shift_fault.log
	cp $< $@

# Control outputs after reset in four states, and the same with upd_ready left open.
INPUTS_reset_outputs = $(BUILD)/final.v tests/gate/reset_outputs_tb.sv $(GATE_MODELS)
$(BUILD)/reset_outputs.hash: $(BUILD)/route_detail.done $(BUILD)/cells/cells.v
$(BUILD)/reset_outputs.done: $(BUILD)/reset_outputs.hash
	$(call gate_simulation,reset_outputs_tb,$(BUILD)/final.v,$(BUILD)/reset_outputs.log,)
	cp $< $@

INPUTS_reset_outputs_fault = $(INPUTS_reset_outputs) tests/cases/floating_ready.tcl flow/edit_netlist.tcl
$(BUILD)/reset_outputs_fault.hash: $(BUILD)/route_detail.done $(BUILD)/cells/cells.v
$(BUILD)/reset_outputs_fault.done: $(BUILD)/reset_outputs_fault.hash
	EDIT_SCRIPT=tests/cases/floating_ready.tcl EDIT_NETLIST=$(BUILD)/floating_ready.v \
	  $(call layout,flow/edit_netlist.tcl,$(BUILD)/floating_ready.log)
	! $(call gate_simulation,reset_outputs_tb,$(BUILD)/floating_ready.v,$(BUILD)/reset_outputs_fault.log,)
	grep -q "^reset: upd_ready is" $(BUILD)/reset_outputs_fault.log
	cp $< $@

OWN_CHECKS := check_final clock_report clock_report_fault scan_shift scan_shift_fault reset_outputs reset_outputs_fault
own-checks: $(foreach check,$(OWN_CHECKS),$(BUILD)/$(check).done) check-layout check-layout-fault

# KIT UPDATE AND ECO
include eco/kit.mk
include eco/eco.mk

# HAND-OFF VIEWS
# The views are written from the ECO database, with the updated kit's Liberty and extraction rules.
VIEWS_DB := $(ECO)/final.odb
VIEWS_LIB_DIR := $(KIT_DIR)/lib
VIEWS_RULES := $(KIT_DIR)/rcx_patterns.rules
include flow/views.mk
$(foreach stamp,$(VIEWS_STAMPS),$(stamp:.done=.hash)): $(ECO)/eco_gds.done

# SIGN-OFF
# The whole run of the sign-off command on the frozen design and then on the ECO database, each after the
# project's own checks of it. Every part runs to the end, and the target fails if any fails.
SIGNOFF_JOBS := 4
SIGNOFF_ARGS :=

signoff: $(BUILD)/gds.done
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory -k eco eco-own-checks views views-check views-check-fault || status=1; \
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(ECO)/signoff.log 2>&1 || status=1; \
	cat $(ECO)/signoff.log; \
	exit $$status

# PATH SUMMARIES
# The five worst setup paths at SS in functional mode, the five worst hold paths at FF in both modes, and the
# worst path of each interface, for the run records. $(1) is the database, $(2) its parasitics and $(3) the
# summary.
define path_summaries
$(call path_report,func,ss,max,$(1),$(2),$(3).func_ss,$(3).func_ss.log)
$(call path_report,func,ff,min,$(1),$(2),$(3).func_ff,$(3).func_ff.log)
$(call path_report,shift,ff,min,$(1),$(2),$(3).shift_ff,$(3).shift_ff.log)
cat $(3).func_ss > $(3)
tail -n +2 $(3).func_ff >> $(3)
tail -n +2 $(3).shift_ff >> $(3)
endef

$(BUILD)/paths.csv: $(BUILD)/route_detail.done flow/path_report.tcl
	$(call path_summaries,$(BUILD)/final.odb,$(BUILD)/final.spef,$@)

.PHONY: paths
paths: $(BUILD)/paths.csv

# PICTURES
runs/placed.png: $(BUILD)/place_detail.done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	cp $(BUILD)/placed.png $@

runs/routed.png: $(BUILD)/route_detail.done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture_routed.log 2>&1
	cp $(BUILD)/routed.png $@

# The README shows a small copy of the routed layout.
runs/routed_small.png: $(BUILD)/route_detail.done flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/routed_small.png PICTURE_WIDTH=520 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture_small.log 2>&1
	cp $(BUILD)/routed_small.png $@

picture: runs/placed.png runs/routed.png runs/routed_small.png

# PORT ORDER
# The south-edge order handed to the remap engine, written from the routed layout.
doc/south_port_order.csv: $(BUILD)/route_detail.done flow/port_order.tcl
	PORT_ORDER_DEF=$(BUILD)/final.def PORT_ORDER_CSV=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/port_order.tcl > $(BUILD)/port_order.log 2>&1 || { tail -5 $(BUILD)/port_order.log; exit 1; }

.PHONY: port-order
port-order: doc/south_port_order.csv

# CI
ci-flow: check-layout check-layout-fault equiv early
# The bench, its coverage and its mutants, from the sources alone.
.PHONY: ci-function
ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

ci: ci-function ci-flow

# PROTOCOL MODELS
# Run outside CI: about four minutes on two threads.
.PHONY: model
model:
	$(MAKE) -C model BUILD=$(abspath build)/model
