# The including Makefile keeps its own default goal.
goal_before_tools := $(.DEFAULT_GOAL)

# TOOLS
SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SIMULATOR = poppy
PICTURE = openroad
export RCX = openroad
THREADS ?= 8
PNR_THREADS ?= $(THREADS)
TOOL_VERSIONS = { $(SYNTH) --version; $(PNR) --version; $(EQUIV) --version; echo "$(RCX) $$($(RCX) -version)"; } 2>&1

# SYNTHESIS
# One script for both levels. The kit's settings reach it through the environment, so that a level may call
# $(SYNTH) $(SYNTH_SCRIPT) with SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_NETLIST and, for hardened blocks,
# SYNTH_BLOCKS and SYNTH_BLOCK_LIBS of its own. The bank uses $(call synthesize,TOP,FILES,SDC,NETLIST,STAGES,LOG).
SYNTH_SCRIPT = tools/synth.tcl
export SYNTH_LIBS = $(CELL_LIBS_SLOW)
export SYNTH_MACRO_LIBS = $(MACRO_LIBS_SLOW)
export SYNTH_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export SYNTH_DONT_USE = *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_ALLOW = ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L
export SYNTH_EFFORT = medium
export SYNTH_THREADS = $(THREADS)
SYNTH_SETTINGS = $(SYNTH_DONT_USE) $(SYNTH_ALLOW) $(SYNTH_CLOCK_GATE) $(SYNTH_EFFORT)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) top=$(1) 'files=$(2)' sdc=$(3) netlist=$(4) stages=$(5) \
	report=$(basename $(4)) > $(6) 2>&1; status=$$?; grep -E "^Note: \[FLOW-040\]" $(6); exit $$status

# Cell counts of a netlist: $(call count_cells,TOP,NETLIST,REPORT)
count_cells = $(SYNTH) counts --top $(1) $(foreach lib,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) -o $(3) $(2)

# LAYOUT
# The tree builder's own bounds on skew and leaf slew. The layout scripts expand this word list with the
# level's CTS_MAX_SKEW and CTS_MAX_SLEW, so they keep to OpenROAD's clock_tree_synthesis otherwise.
export CTS_TOOL_ARGS = -max_skew $$::env(CTS_MAX_SKEW) -max_slew $$::env(CTS_MAX_SLEW)
# The top's tree is evened out on its global routes by the router's own command.
export ROUTE_CLOCK_HOOK = tools/hooks/route_clock.tcl
# The top's estimates of wires follow the kit's extraction rules, by the router's own command.
export ESTIMATE_HOOK = tools/hooks/estimates.tcl
# A functional ECO changes the routed netlist and places and routes the change by the router's own commands.
export ECO_HOOK = tools/hooks/eco.tcl
# A layout script in a session of its own: $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1
# Pictures come from OpenROAD, which reads the DEF: $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen $(PICTURE) -exit -no_init -no_splash $(1) > $(2) 2>&1

.PHONY: tool-versions
tool-versions:
	@$(TOOL_VERSIONS)

# EQUIVALENCE
# A netlist against its RTL, with macros compared at their pins: $(call prove_equal,TOP,RTL,NETLIST,STAGES,
# FOLDER,REMOVED OUTPUTS,CONSTANTS). The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one below. Only exit 0 passes.
EQUIV_BUDGET_S = 600
define prove_equal
	@echo "Equivalence of $(3), log $(5)/check.log"
	@rm -rf $(5) && mkdir -p $(5)/in
	@$(SYNTH) ref --top $(1) $(foreach lib,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
		$(foreach port,$(6),--remove-port $(port)) --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) \
		> $(5)/ref.log 2>&1
	@cp $(3) $(5)/in/net.v
	@cp -r $(4) $(5)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call yaml_list,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {$(7)}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	@cd $$(realpath $(5)) && { $(EQUIV) --config job.yaml > check.log 2>&1; status=$$?; \
		tail -1 check.log; exit $$status; }
endef
comma = ,
empty =
space = $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(strip $(1)),'$(item)'))

.DEFAULT_GOAL := $(goal_before_tools)

# GATE-LEVEL SIMULATION
# Four states, no timing, with the kit's cell models: $(call simulate_gates,FILE LIST,TOP,SEED,PLUSARGS,LOG)
simulate_gates = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --seed $(3) $(4) > $(5) 2>&1
