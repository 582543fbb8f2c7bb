TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version)

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
SYNTH_VT := LVT RVT

synth_libraries = $(foreach vt,$(SYNTH_VT),$(call kit_libraries,$(vt),SS)) $(MACRO_LIBS)

# $(1) is the stage's folder and $(2) its copy of the RTL. The reference for the equivalence proof is
# written from the same copy, so that both describe one state of the RTL.
define synthesize
SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(2)" SYNTH_SDC=$(FUNC_SDC) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(synth_libraries)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SCAN_EN_FREE=1 \
  gatesyn --run-record $(1)/record.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }
mkdir -p $(1)/ref
gatesyn ref --top $(TOP) $(foreach lib,$(synth_libraries),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(2) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# LAYOUT
# $(1) is the stage's script, $(2) its log. The timer only warns where a constraint names an object that
# does not exist or does nothing, so the log is searched for those warnings.
LAYOUT_HOOKS := tools/layout_hooks.tcl

define layout
$(call layout_in,$(1),$(2),$(BUILD))
endef

# The same in another build folder $(3), such as the ECO's.
define layout_in
FLOW_BUILD=$(3) FLOW_SDC=$(FUNC_SDC) FLOW_THREADS=$(THREADS) FLOW_NETLIST=$(BUILD)/synth/synth.v SCAN_EN_FREE=1 \
  FLOW_HOOKS=$(LAYOUT_HOOKS) laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
! grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)
endef

# LAYOUT REPORTS
# $(1) is the mode, $(2) the corner, $(3) the mode's constraints and $(4) the log, and $(5) the build folder if
# not $(BUILD). Reports read the constraints as sign-off does, with scan_en held in each mode. The caller
# decides on the exit code.
define clock_report
CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_DB=$(or $(5),$(BUILD))/final.odb \
  CLOCK_SPEF=$(or $(5),$(BUILD))/final.spef FLOW_BUILD=$(or $(5),$(BUILD)) FLOW_SDC=$(FUNC_SDC) FLOW_THREADS=$(THREADS) \
  laypnr -exit flow/clock_report.tcl > $(4) 2>&1
endef

# GATE SIMULATION
# $(1) is the testbench, $(2) the netlist, $(3) the log and $(4) plusargs. The simulator starts from X, with the
# kit's cell models and no timing, and exits 1 on an error of the testbench.
define gate_simulation
poppy sim $(GATE_MODELS) $(2) tests/gate/$(1).sv --top $(1) -nospecify $(4) > $(3) 2>&1
endef

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder
# with the reference and netlist one level below. Scan is proved in functional mode, with scan_en held low
# and the scan outputs taken off both designs.
EQUIV_BUDGET_S := 600

define equivalence
rm -rf $(1) && mkdir -p $(1)/net
cp -r $(BUILD)/synth/stages $(1)/stages
cp -r $(BUILD)/synth/ref $(1)/ref
cp $(2) $(1)/net/netlist.v
{ echo "input_paths:"; \
  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
  echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(equiv_libraries)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, pclk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef

# The layout may choose any flavour, so the proof reads all of them.
equiv_libraries = $(foreach vt,LVT RVT SLVT,$(call kit_libraries,$(vt),SS)) $(MACRO_LIBS)

# $(1) is the mode, $(2) the corner, $(3) max or min, $(4) the database, $(5) its parasitics, $(6) the summary
# and $(7) the log.
define path_report
PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_SIDE=$(3) PATHS_SDC=constraints/$(1).sdc PATHS_DB=$(4) PATHS_SPEF=$(5) \
  PATHS_OUT=$(6) FLOW_BUILD=$(BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_THREADS=$(THREADS) \
  laypnr -exit flow/path_report.tcl > $(7) 2>&1 || { tail -20 $(7); exit 1; }
endef
