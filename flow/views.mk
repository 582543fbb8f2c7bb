# HAND-OFF VIEWS
# The views are written from a routed database with its DEF, netlist and GDS beside it. The standard cells'
# Liberty files (by folder or by corner) and the extraction rules can be taken from another copy of the kit.
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_DEF ?= $(VIEWS_DB:.odb=.def)
VIEWS_NETLIST ?= $(VIEWS_DB:.odb=.v)
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_RULES ?= $(PLATFORM)/rcx_patterns.rules
VIEWS_LIB_DIR ?= $(LIB_DIR)
views_cell_libraries = $(addprefix $(VIEWS_LIB_DIR)/,$(notdir $(foreach vt,RVT LVT SLVT,$(call kit_libraries,$(vt),$(1)))))
VIEWS_LIB_ss ?= $(call views_cell_libraries,SS) $(MACRO_LIBS)
VIEWS_LIB_tt ?= $(call views_cell_libraries,TT) $(MACRO_LIBS)
VIEWS_LIB_ff ?= $(call views_cell_libraries,FF) $(MACRO_LIBS)
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PORT_ORDER ?= doc/south_port_order.csv

VIEWS_RUN := $(VIEWS_OUT)/run
VIEWS_MODES := func shift
VIEWS_CORNERS := ss tt ff
VIEWS_MODEL_CORNERS_func := ss tt ff
VIEWS_MODEL_CORNERS_shift := ss ff
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_MODEL_CORNERS_$(mode))))
VIEWS_SCRIPTS = flow/views.tcl $(LAYOUT_SETUP)

VIEWS_LEF := $(VIEWS_OUT)/$(TOP).lef
VIEWS_SPEF := $(VIEWS_OUT)/$(TOP).spef
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(TOP)_$(mode).sdc)
VIEWS_LIBERTY := $(foreach model,$(VIEWS_MODELS),$(VIEWS_OUT)/$(TOP)_$(model).lib)
VIEWS_FILES := $(VIEWS_OUT)/$(TOP).gds $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/south_port_order.csv
VIEWS_STAMPS := $(foreach stamp,lef spef $(addprefix sdc_,$(VIEWS_MODES)) $(addprefix liberty_,$(VIEWS_MODELS)) files, \
  $(VIEWS_RUN)/$(stamp).done)

.PHONY: views views-check views-check-fault
views: $(VIEWS_STAMPS)
views-check: $(VIEWS_RUN)/check.done
views-check-fault: $(VIEWS_RUN)/check_fault.done

# STAMPS
# As for the flow's stages, with the stamps kept beside the views.
$(VIEWS_RUN)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(VIEWS_SETTINGS_$*)'; sha256sum $(VIEWS_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every session takes the views' thread count, which its prerequisites do not inherit.
$(VIEWS_RUN)/%.done: private THREADS = $(VIEWS_THREADS)

# $(1) is the job and $(2) its result.
views_env = VIEWS_JOB=$(1) VIEWS_RESULT=$(2) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF)
# $(1) names the corners that a session loads.
views_corners = VIEWS_CORNERS='$(1)'
export VIEWS_LIB_ss VIEWS_LIB_tt VIEWS_LIB_ff

# ABSTRACT
VIEWS_INPUTS_lef = $(VIEWS_DB) $(VIEWS_SCRIPTS)
VIEWS_SETTINGS_lef = $(VIEWS_THREADS)
$(VIEWS_RUN)/lef.done: $(VIEWS_RUN)/lef.hash
	$(call views_env,lef,$(VIEWS_LEF)) $(call layout,flow/views.tcl,$(VIEWS_RUN)/lef.log)
	cp $< $@

# PARASITICS
VIEWS_INPUTS_spef = $(VIEWS_DB) $(VIEWS_RULES) $(VIEWS_SCRIPTS)
VIEWS_SETTINGS_spef = $(VIEWS_THREADS)
$(VIEWS_RUN)/spef.done: $(VIEWS_RUN)/spef.hash
	$(call views_env,spef,$(VIEWS_SPEF)) VIEWS_RULES=$(VIEWS_RULES) $(call layout,flow/views.tcl,$(VIEWS_RUN)/spef.log)
	cp $< $@

# CONSTRAINTS
# $(1) is the mode. Its constraints are read on the extracted block with every corner loaded.
define views_constraints
VIEWS_INPUTS_sdc_$(1) = $$(VIEWS_DB) $$(VIEWS_SPEF) constraints/$(1).sdc \
  $$(foreach corner,$$(VIEWS_CORNERS),$$(VIEWS_LIB_$$(corner))) $$(VIEWS_SCRIPTS)
VIEWS_SETTINGS_sdc_$(1) = $$(VIEWS_THREADS) $$(VIEWS_CORNERS)
$$(VIEWS_RUN)/sdc_$(1).hash: $$(VIEWS_RUN)/spef.done
$$(VIEWS_RUN)/sdc_$(1).done: $$(VIEWS_RUN)/sdc_$(1).hash
	$$(call views_env,sdc,$$(VIEWS_OUT)/$$(TOP)_$(1).sdc) VIEWS_SDC=constraints/$(1).sdc \
	  $$(call views_corners,$$(VIEWS_CORNERS)) $$(call layout,flow/views.tcl,$$(VIEWS_RUN)/sdc_$(1).log)
	cp $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# TIMING MODELS
# $(1) is the mode and $(2) the corner. Each model is written from its mode's resolved constraints, with
# one corner loaded, and the models can be made side by side.
define views_model
VIEWS_INPUTS_liberty_$(1)_$(2) = $$(VIEWS_DB) $$(VIEWS_SPEF) $$(VIEWS_OUT)/$$(TOP)_$(1).sdc $$(VIEWS_LIB_$(2)) \
  $$(VIEWS_SCRIPTS)
VIEWS_SETTINGS_liberty_$(1)_$(2) = $$(VIEWS_THREADS)
$$(VIEWS_RUN)/liberty_$(1)_$(2).hash: $$(VIEWS_RUN)/sdc_$(1).done
$$(VIEWS_RUN)/liberty_$(1)_$(2).done: $$(VIEWS_RUN)/liberty_$(1)_$(2).hash
	$$(call views_env,liberty,$$(VIEWS_OUT)/$$(TOP)_$(1)_$(2).lib) VIEWS_MODE=$(1) \
	  VIEWS_SDC=$$(VIEWS_OUT)/$$(TOP)_$(1).sdc $$(call views_corners,$(2)) \
	  $$(call layout,flow/views.tcl,$$(VIEWS_RUN)/liberty_$(1)_$(2).log)
	cp $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_MODEL_CORNERS_$(mode)),$(eval $(call views_model,$(mode),$(corner)))))

# GDS, NETLIST AND PORT ORDER
# The port order is written again from the database's DEF. The check holds it to the agreed order.
VIEWS_INPUTS_files = $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_DEF) flow/port_order.tcl
$(VIEWS_RUN)/files.done: $(VIEWS_RUN)/files.hash
	cp $(VIEWS_GDS) $(VIEWS_OUT)/$(TOP).gds
	cp $(VIEWS_NETLIST) $(VIEWS_OUT)/$(TOP).v
	PORT_ORDER_DEF=$(VIEWS_DEF) PORT_ORDER_CSV=$(VIEWS_OUT)/south_port_order.csv QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads $(VIEWS_THREADS) -exit flow/port_order.tcl > $(VIEWS_RUN)/port_order.log 2>&1 \
	  || { tail -5 $(VIEWS_RUN)/port_order.log; exit 1; }
	cp $< $@

# CHECK
# Each mode's constraints are read in a fresh session on the netlist, where no object may go unmatched.
# The script then holds the LEF, netlist, models, DEF and port order to one another.
VIEWS_INPUTS_check = $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_FILES) $(VIEWS_DEF) \
  $(VIEWS_PORT_ORDER) $(VIEWS_LIB_ss) flow/check_views.py $(VIEWS_SCRIPTS)
VIEWS_SETTINGS_check = $(VIEWS_THREADS)

# $(1) is the constraints file and $(2) the session's log.
views_read = $(call views_env,read,none) VIEWS_SDC=$(1) VIEWS_NETLIST=$(VIEWS_OUT)/$(TOP).v $(call views_corners,ss) \
  $(call layout,flow/views.tcl,$(2))

# $(1) is the LEF, $(2) the func constraints and $(3) the log of their session.
views_check_args = --lef $(1) --def $(VIEWS_DEF) --netlist $(VIEWS_OUT)/$(TOP).v --liberty $(VIEWS_LIBERTY) \
  --port-order $(VIEWS_PORT_ORDER) $(VIEWS_OUT)/south_port_order.csv \
  --sdc $(2) $(VIEWS_OUT)/$(TOP)_shift.sdc --read-log $(3) $(VIEWS_RUN)/read_shift.log

$(VIEWS_RUN)/check.hash: $(VIEWS_STAMPS)
$(VIEWS_RUN)/check.done: $(VIEWS_RUN)/check.hash
	$(call views_read,$(VIEWS_OUT)/$(TOP)_func.sdc,$(VIEWS_RUN)/read_func.log)
	$(call views_read,$(VIEWS_OUT)/$(TOP)_shift.sdc,$(VIEWS_RUN)/read_shift.log)
	python3 flow/check_views.py \
	  $(call views_check_args,$(VIEWS_LEF),$(VIEWS_OUT)/$(TOP)_func.sdc,$(VIEWS_RUN)/read_func.log) \
	  > $(VIEWS_RUN)/check.log 2>&1 || { cat $(VIEWS_RUN)/check.log; exit 1; }
	cat $(VIEWS_RUN)/check.log
	cp $< $@

# The fault case writes the abstract after moving a south pin to the north edge, and adds a budget on a
# port that the block lacks. The check must report both. The session on those constraints is expected to
# warn, so its own exit code is ignored and the check judges its log.
VIEWS_FAULT := $(VIEWS_RUN)/fault
VIEWS_INPUTS_check_fault = $(VIEWS_INPUTS_check) tests/cases/moved_pin.tcl tests/cases/missing_port.sdc
VIEWS_SETTINGS_check_fault = $(VIEWS_THREADS)
$(VIEWS_RUN)/check_fault.hash: $(VIEWS_RUN)/check.done
$(VIEWS_RUN)/check_fault.done: $(VIEWS_RUN)/check_fault.hash
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	$(call views_env,lef,$(VIEWS_FAULT)/$(TOP).lef) VIEWS_EDIT=tests/cases/moved_pin.tcl \
	  $(call layout,flow/views.tcl,$(VIEWS_FAULT)/lef.log)
	cat $(VIEWS_OUT)/$(TOP)_func.sdc tests/cases/missing_port.sdc > $(VIEWS_FAULT)/$(TOP)_func.sdc
	-$(call views_read,$(VIEWS_FAULT)/$(TOP)_func.sdc,$(VIEWS_FAULT)/read_func.log)
	! python3 flow/check_views.py \
	  $(call views_check_args,$(VIEWS_FAULT)/$(TOP).lef,$(VIEWS_FAULT)/$(TOP)_func.sdc,$(VIEWS_FAULT)/read_func.log) \
	  > $(VIEWS_FAULT)/check.log 2>&1
	grep -q "^views: FAIL edge free_ready: north in the LEF, south in the DEF" $(VIEWS_FAULT)/check.log
	grep -q "^views: FAIL south_order" $(VIEWS_FAULT)/check.log
	grep -q "^views: FAIL sdc_read .*port 'upd_error' not found" $(VIEWS_FAULT)/check.log
	cp $< $@
