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

.PHONY: all synth floorplan place ci ci-flow check-layout check-layout-fault equiv early picture FORCE
all: place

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
LAYOUT_SETUP := flow/setup.tcl tools/tools.mk $(FUNC_SDC)
INPUTS_floorplan = $(BUILD)/synth/synth.v flow/floorplan.tcl $(LAYOUT_SETUP)
INPUTS_scan = $(BUILD)/1_floorplan.odb flow/scan.tcl $(LAYOUT_SETUP)
INPUTS_power = $(BUILD)/2_scan.odb flow/power.tcl $(LAYOUT_SETUP)
INPUTS_place_global = $(BUILD)/3_power.odb flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_SETUP)
INPUTS_place_detail = $(BUILD)/4_global.odb flow/place_detail.tcl $(LAYOUT_SETUP)

$(BUILD)/floorplan.hash: $(BUILD)/synth.done
$(BUILD)/scan.hash: $(BUILD)/floorplan.done
$(BUILD)/power.hash: $(BUILD)/scan.done
$(BUILD)/place_global.hash: $(BUILD)/power.done
$(BUILD)/place_detail.hash: $(BUILD)/place_global.done

$(BUILD)/%.done: $(BUILD)/%.hash
	$(call layout,flow/$*.tcl,$(BUILD)/$*.log)
	cp $< $@

floorplan: $(BUILD)/power.done
place: $(BUILD)/place_detail.done

# CHECKS
# The layout check holds the floorplan and the placed design to the floorplan and scan targets. Its fault
# case plants three faults and must report each.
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

# PICTURE
runs/placed.png: $(BUILD)/place_detail.done flow/picture.tcl
	FLOW_BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	cp $(BUILD)/placed.png $@

picture: runs/placed.png

# CI
ci-flow: check-layout check-layout-fault equiv early
ci: ci-flow
