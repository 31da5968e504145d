# The project's own checks of both levels, beside what the sign-off command measures.
# The including Makefile keeps its own default goal, and includes tools/tools.mk, flow/flow.mk and flow/top.mk first.
goal_before_checks := $(.DEFAULT_GOAL)

CHECKS = build/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_SEED ?= 1
PACKAGE = rtl/vwb_pkg.sv
SRAM_MODEL = tb/models/fakeram7_64x256.sv
CELL_MODELS = $(CHECKS)/cells.v
SIGNOFF_OUT = build/signoff
BANK_COPIES = 8

# LAYOUTS AND NETLISTS
# Each check reads the latest result of a level: the final DEF once the flow writes it, else the last numbered
# stage, and a netlist written from that DEF. Flat timing and power take sign-off's final netlists with its
# SPEF instead, since the two belong together. Results of the flow and of sign-off are never prerequisites
# here, so that a check can never start a layout run: a recipe tests that they exist, and the files derived
# from them here are remade when they are older.
latest_def = $(firstword $(wildcard $(1)/final/$(2).def) $(lastword $(sort $(wildcard $(3)/[0-9]_*.def))) \
	$(3)/no_stage_yet.def)
CHECK_BANK_DEF ?= $(call latest_def,$(BANK_BUILD),$(BANK),$(BANK_RESULTS))
CHECK_TOP_DEF ?= $(call latest_def,$(TOP_BUILD),$(TOP),$(TOP_LAYOUT))
CHECK_BANK_NETLIST ?= $(CHECKS)/bank/netlist.v
CHECK_TOP_NETLIST ?= $(CHECKS)/top/netlist.v
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CHECK_TOP_LEFS = $(CHECK_LEFS) $(BANK_VIEWS)/$(BANK).lef
own_files = $(filter $(CHECKS)/%,$(1))
need = @for file in $(1); do test -f $$file || { echo "checks: FAIL missing $$file"; exit 1; }; done
fresh = test -f $@ $(foreach file,$(1),&& test $@ -nt $(file))

.PHONY: checks check-scan-bank check-scan-top check-xprop-bank check-xprop-top check-slvt check-utilization \
	check-flat-timing check-port-budgets check-idle-power check-selftests check-selftest-scan \
	check-selftest-xprop check-selftest-slvt check-selftest-utilization check-selftest-flat-timing \
	check-selftest-flat-boundary check-selftest-port-budgets check-selftest-idle-power check-selftest-idle-clock \
	check-selftest-idle-boundary

checks: check-scan-bank check-scan-top check-xprop-bank check-xprop-top check-slvt check-utilization \
	check-flat-timing check-port-budgets check-idle-power

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --output $@

$(CHECKS)/bank/netlist.v: FORCE
	$(call need,$(CHECK_BANK_DEF))
	@$(call fresh,$(CHECK_BANK_DEF) checks/write_netlist.tcl) || { mkdir -p $(@D) && \
		NETLIST_LEFS='$(CHECK_LEFS)' NETLIST_DEF=$(CHECK_BANK_DEF) NETLIST_OUT=$@ \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		&& grep "^netlist:" $(@D)/netlist.log || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }; }

$(CHECKS)/top/netlist.v: FORCE
	$(call need,$(CHECK_TOP_DEF) $(BANK_VIEWS)/$(BANK).lef)
	@$(call fresh,$(CHECK_TOP_DEF) $(BANK_VIEWS)/$(BANK).lef checks/write_netlist.tcl) || { mkdir -p $(@D) && \
		NETLIST_LEFS='$(CHECK_TOP_LEFS)' NETLIST_DEF=$(CHECK_TOP_DEF) NETLIST_OUT=$@ \
		openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		&& grep "^netlist:" $(@D)/netlist.log || { tail -5 $(@D)/netlist.log; rm -f $@; exit 1; }; }

# The gate-level simulation macro holds the simulator's own options, so it lives in tools/tools.mk.
need_simulator = $(if $(value simulate_gates),,$(error tools/tools.mk defines no simulate_gates for gate-level runs))

##############################################################################################################
# SCAN SHIFT
# Chains are traced from each scan output back to its scan input through the netlists (a bank's chains through
# the bank copies at the top), then a pattern is shifted through all chains at once in the simulator with the
# kit's cell models. $(call scan_flush,LEVEL,MODULE,TESTBENCH,NETLISTS,FOLDER)
define scan_flush
	$(need_simulator)
	@rm -rf $(5) && mkdir -p $(5)
	@echo "Scan shift of $(2) from $(4), log $(5)"
	@python3 checks/scan_chains.py trace --top $(2) --level $(1) --package $(PACKAGE) $(addprefix --netlist ,$(4)) \
		--models $(CELL_MODELS) --models $(SRAM_MODEL) --json $(5)/chains.json > $(5)/trace.log 2>&1; \
		grep -v "^scan: chain" $(5)/trace.log; test -s $(5)/chains.json
	@python3 checks/scan_chains.py patterns --json $(5)/chains.json --patterns $(5)/patterns.txt
	@printf '%s\n' $(PACKAGE) $(3) $(4) $(CELL_MODELS) $(SRAM_MODEL) > $(5)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(5)/files.f,$(basename $(notdir $(3))),$(CHECK_SEED),\
		+patterns=$(5)/patterns.txt +result=$(5)/result.txt +cycles=$$(wc -l < $(5)/patterns.txt),$(5)/sim.log) \
		|| { echo "scan: FAIL the simulation stopped (exit $$?)"; tail -20 $(5)/sim.log; exit 1; }
	@grep -q "^scan: [0-9]* shift cycles done" $(5)/sim.log || { echo "scan: FAIL the simulation did not finish"; exit 1; }
	@python3 checks/scan_chains.py compare --json $(5)/chains.json --result $(5)/result.txt > $(5)/compare.log; \
		status=$$?; cat $(5)/compare.log; exit $$status
endef

SCAN_BANK_FOLDER ?= $(CHECKS)/scan-bank
SCAN_TOP_FOLDER ?= $(CHECKS)/scan-top

check-scan-bank: $(call own_files,$(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_BANK_NETLIST))
	$(call scan_flush,bank,$(BANK),checks/scan_bank_tb.sv,$(CHECK_BANK_NETLIST),$(SCAN_BANK_FOLDER))

check-scan-top: $(call own_files,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call scan_flush,top,$(TOP),checks/scan_top_tb.sv,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST),$(SCAN_TOP_FOLDER))

# Self-test: one flop in the middle of chain 3 has SE tied low, so it captures D during shift.
check-selftest-scan: $(call own_files,$(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_BANK_NETLIST))
	@rm -rf $(CHECKS)/selftest-scan && mkdir -p $(CHECKS)/selftest-scan
	@python3 checks/scan_chains.py trace --top $(BANK) --level bank --package $(PACKAGE) \
		--netlist $(CHECK_BANK_NETLIST) --models $(CELL_MODELS) --models $(SRAM_MODEL) \
		--json $(CHECKS)/selftest-scan/good.json > /dev/null
	@python3 checks/doctor_netlist.py --input $(CHECK_BANK_NETLIST) --output $(CHECKS)/selftest-scan/bad.v \
		--chain $(CHECKS)/selftest-scan/good.json 3 --tie SE "1'b0"
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-bank CHECK_BANK_NETLIST=$(CHECKS)/selftest-scan/bad.v \
		SCAN_BANK_FOLDER=$(CHECKS)/selftest-scan/run > $(CHECKS)/selftest-scan/run.log 2>&1; then \
		echo "self-test FAIL: check-scan-bank passed a netlist with a broken chain"; exit 1; fi
	@grep -q "^scan: FAIL chain 3:" $(CHECKS)/selftest-scan/run.log \
		|| { echo "self-test FAIL: check-scan-bank failed for another reason"; tail $(CHECKS)/selftest-scan/run.log; exit 1; }
	@echo "self-test: check-scan-bank fails as expected: $$(grep '^scan: FAIL' $(CHECKS)/selftest-scan/run.log)"

##############################################################################################################
# UNKNOWN VALUES AFTER RESET
# Four-state run from an unknown state: reset with the clocks running and inputs idle, then idle cycles in
# which no control output and no data output that carries data may be unknown.
# $(call xprop_run,TESTBENCH,NETLISTS,FOLDER)
define xprop_run
	$(need_simulator)
	@rm -rf $(3) && mkdir -p $(3)
	@echo "Reset from unknown state of $(2), log $(3)/sim.log"
	@printf '%s\n' $(PACKAGE) $(1) $(2) $(CELL_MODELS) $(SRAM_MODEL) > $(3)/files.f
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(3)/files.f,$(basename $(notdir $(1))),$(CHECK_SEED),,$(3)/sim.log); \
		status=$$?; grep -E "^xprop:|XPROP" $(3)/sim.log; \
		if [ $$status -ne 0 ] || ! grep -q "XPROP PASS" $(3)/sim.log; then \
		echo "xprop: FAIL (simulator exit $$status)"; exit 1; fi
endef

XPROP_BANK_FOLDER ?= $(CHECKS)/xprop-bank
XPROP_TOP_FOLDER ?= $(CHECKS)/xprop-top

check-xprop-bank: $(call own_files,$(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_BANK_NETLIST))
	$(call xprop_run,checks/xprop_bank_tb.sv,$(CHECK_BANK_NETLIST),$(XPROP_BANK_FOLDER))

check-xprop-top: $(call own_files,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call xprop_run,checks/xprop_top_tb.sv,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST),$(XPROP_TOP_FOLDER))

# Self-test: the register behind busy is fed from its own output, so reset never reaches it.
XPROP_SELFTEST_FLOP = busy$$_DFF_P_

check-selftest-xprop: $(call own_files,$(CHECK_BANK_NETLIST)) $(CELL_MODELS)
	$(call need,$(CHECK_BANK_NETLIST))
	@rm -rf $(CHECKS)/selftest-xprop && mkdir -p $(CHECKS)/selftest-xprop
	@python3 checks/doctor_netlist.py --input $(CHECK_BANK_NETLIST) --output $(CHECKS)/selftest-xprop/bad.v \
		--instance '$(XPROP_SELFTEST_FLOP)' --hold
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xprop-bank CHECK_BANK_NETLIST=$(CHECKS)/selftest-xprop/bad.v \
		XPROP_BANK_FOLDER=$(CHECKS)/selftest-xprop/run > $(CHECKS)/selftest-xprop/run.log 2>&1; then \
		echo "self-test FAIL: check-xprop-bank passed a netlist whose busy register is never reset"; exit 1; fi
	@grep -q "unknown: busy" $(CHECKS)/selftest-xprop/run.log \
		|| { echo "self-test FAIL: check-xprop-bank failed for another reason"; tail $(CHECKS)/selftest-xprop/run.log; exit 1; }
	@echo "self-test: check-xprop-bank fails as expected: $$(grep -m1 'unknown:' $(CHECKS)/selftest-xprop/run.log)"

##############################################################################################################
# SLVT SHARE
# Standard cells by threshold voltage in each level's latest DEF, the bank counted once for every copy.
# Without a top DEF the check fails, unless PREVIEW=1 asks for the bank alone.
SLVT_LIMIT = 25
preview_flag = $(if $(filter 1,$(PREVIEW)),--preview)
top_def_if_any = $(if $(wildcard $(CHECK_TOP_DEF)),--top $(CHECK_TOP_DEF))

check-slvt:
	$(call need,$(CHECK_BANK_DEF))
	@python3 checks/slvt_share.py --bank $(CHECK_BANK_DEF) $(top_def_if_any) --copies $(BANK_COPIES) \
		--limit $(SLVT_LIMIT) $(preview_flag)

# Self-test: the bank's LVT cells renamed to their SLVT twins.
check-selftest-slvt:
	$(call need,$(CHECK_BANK_DEF))
	@mkdir -p $(CHECKS)/selftest-slvt
	@sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_BANK_DEF) > $(CHECKS)/selftest-slvt/bank.def
	@if python3 checks/slvt_share.py --bank $(CHECKS)/selftest-slvt/bank.def --preview \
		> $(CHECKS)/selftest-slvt/run.log 2>&1; then \
		echo "self-test FAIL: check-slvt passed a bank of SLVT cells"; exit 1; fi
	@echo "self-test: check-slvt fails as expected: $$(grep FAIL $(CHECKS)/selftest-slvt/run.log)"

##############################################################################################################
# UTILIZATION, CHANNELS AND ASPECT
# The bank's cells, taps and SRAM over its core, the gaps between bank copies in each row of the top (the
# crossbar column between banks 1 and 2, 5 and 6 aside) and the die's aspect. The tolerances are those of the
# floorplan check.
UTILIZATION_TOLERANCE = 2
CHANNEL_MAX = 12
DIE_ASPECT = 1.6
DIE_ASPECT_TOLERANCE = 0.1
utilization = python3 checks/utilization.py $(addprefix --lef ,$(CHECK_TOP_LEFS)) --target $(BANK_CORE_UTILIZATION) \
	--tolerance $(UTILIZATION_TOLERANCE) --channel-max $(CHANNEL_MAX) --aspect $(DIE_ASPECT) \
	--aspect-tolerance $(DIE_ASPECT_TOLERANCE) --copies $(BANK_COPIES)

check-utilization:
	$(call need,$(CHECK_BANK_DEF) $(CHECK_TOP_LEFS))
	@$(utilization) --bank $(CHECK_BANK_DEF) $(top_def_if_any) $(preview_flag)

# Self-test: a top whose bank u_bank3 stands 13 um further east than placed, so its channel is too wide.
check-selftest-utilization:
	$(call need,$(CHECK_BANK_DEF) $(CHECK_TOP_DEF) $(CHECK_TOP_LEFS))
	@mkdir -p $(CHECKS)/selftest-utilization
	@python3 checks/move_component.py --input $(CHECK_TOP_DEF) --output $(CHECKS)/selftest-utilization/top.def \
		--component u_bank3 --dx 13
	@if $(utilization) --bank $(CHECK_BANK_DEF) --top $(CHECKS)/selftest-utilization/top.def \
		> $(CHECKS)/selftest-utilization/run.log 2>&1; then \
		echo "self-test FAIL: check-utilization passed a channel widened by 13 um"; exit 1; fi
	@grep -q "FAIL channel u_bank2 to u_bank3" $(CHECKS)/selftest-utilization/run.log \
		|| { echo "self-test FAIL: check-utilization failed for another reason"; tail -3 $(CHECKS)/selftest-utilization/run.log; exit 1; }
	@echo "self-test: check-utilization fails as expected: $$(grep 'FAIL channel' $(CHECKS)/selftest-utilization/run.log)"

##############################################################################################################
# FLAT TIMING
# OpenSTA reads the top's netlist and the bank's under every copy, with the top's SPEF and the bank's SPEF
# under each copy's path, one mode and one corner a session (make -j runs them side by side). The nets between
# the top and the banks are read once more from a SPEF that joins both sides of each at the bank pin. Each level's
# routed netlist and SPEF come from sign-off (its final netlist, SS and FF parasitics), or from the flow's final
# folder where sign-off has not run on the latest layout (one SPEF for both corners, as ASAP7 has one set of
# RC rules). A level with neither fails the check, unless PREVIEW=1: its latest DEF is then timed with
# parasitics estimated from placement, all clocks ideal, and every figure is labelled PREVIEW.
FLAT = $(CHECKS)/flat
FLAT_MODES = func shift
FLAT_CORNERS = slow fast
FLAT_BANKS = $(foreach index,0 1 2 3 4 5 6 7,u_bank$(index))
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).log))

# Sign-off names its extraction corners after the kit's libraries.
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_fast = FF
level_build = $(if $(filter $(TOP),$(1)),$(TOP_BUILD),$(BANK_BUILD))
signoff_files = $(SIGNOFF_OUT)/$(1)/layout/final.v \
	$(foreach corner,$(FLAT_CORNERS),$(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)
flow_files = $(call level_build,$(1))/final/$(1).v $(call level_build,$(1))/final/$(1).spef
all_exist = $(if $(filter-out $(wildcard $(1)),$(1)),,1)
signoff_current = $(and $(call all_exist,$(call signoff_files,$(1))),\
	$(shell test $(call level_build,$(1))/final/$(1).def -nt $(SIGNOFF_OUT)/$(1)/layout/final.v || echo 1))
source_of = $(if $(call signoff_current,$(1)),signoff,$(if $(call all_exist,$(call flow_files,$(1))),flow,\
	$(if $(filter 1,$(PREVIEW)),preview,none)))
FLAT_SOURCES := $(call source_of,$(TOP)) $(call source_of,$(BANK))
flat_preview = $(if $(filter none,$(FLAT_SOURCES)),none,$(if $(filter preview,$(FLAT_SOURCES)),1,0))
flat_label = $(if $(filter 1,$(flat_preview)),PREVIEW,routed)
flat_netlist = $(call flat_netlist_$(call source_of,$(1)),$(1))
flat_netlist_signoff = $(SIGNOFF_OUT)/$(1)/layout/final.v
flat_netlist_flow = $(call level_build,$(1))/final/$(1).v
flat_netlist_preview = $(FLAT)/preview/$(1).v
flat_spef = $(call flat_spef_$(call source_of,$(1)),$(1),$(2))
flat_spef_signoff = $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
flat_spef_flow = $(call level_build,$(1))/final/$(1).spef
flat_spef_preview = $(FLAT)/preview/$(1).spef
flat_libs = $(CELL_LIBS_$(call upper,$(1))) $(MACRO_LIBS_$(call upper,$(1)))
upper = $(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1))))
flat_missing = $(foreach level,$(TOP) $(BANK),$(if $(filter none,$(call source_of,$(level))),$(level)))

$(FLAT)/preview/$(BANK).spef: FORCE
	$(call need,$(CHECK_BANK_DEF))
	@$(call fresh,$(CHECK_BANK_DEF) checks/estimate_parasitics.tcl) || { mkdir -p $(@D) && PLATFORM_DIR=$(PLATFORM_DIR) PREVIEW_LEFS='$(CHECK_LEFS)' PREVIEW_LIBS='$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)' \
		PREVIEW_DEF=$(CHECK_BANK_DEF) PREVIEW_SPEF=$@ PREVIEW_NETLIST=$(@D)/$(BANK).v openroad -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) checks/estimate_parasitics.tcl > $(@D)/$(BANK).log 2>&1 \
		&& grep "^preview:" $(@D)/$(BANK).log || { tail -5 $(@D)/$(BANK).log; rm -f $@; exit 1; }; }

$(FLAT)/preview/$(TOP).spef: FORCE
	$(call need,$(CHECK_TOP_DEF) $(CHECK_TOP_LEFS) $(BANK_VIEWS)/$(BANK)_slow.lib)
	@$(call fresh,$(CHECK_TOP_DEF) $(BANK_VIEWS)/$(BANK)_slow.lib checks/estimate_parasitics.tcl) || { mkdir -p $(@D) && \
		PLATFORM_DIR=$(PLATFORM_DIR) PREVIEW_LEFS='$(CHECK_TOP_LEFS)' \
		PREVIEW_LIBS='$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW) $(BANK_VIEWS)/$(BANK)_slow.lib' \
		PREVIEW_DEF=$(CHECK_TOP_DEF) PREVIEW_SPEF=$@ PREVIEW_NETLIST=$(@D)/$(TOP).v openroad -exit -no_init -no_splash \
		-threads $(CHECK_THREADS) checks/estimate_parasitics.tcl > $(@D)/$(TOP).log 2>&1 \
		&& grep "^preview:" $(@D)/$(TOP).log || { tail -5 $(@D)/$(TOP).log; rm -f $@; exit 1; }; }

flat_inputs = $(foreach level,$(TOP) $(BANK),$(if $(filter preview,$(call source_of,$(level))),$(FLAT)/preview/$(level).spef))
flat_known = @if [ "$(flat_preview)" = none ]; then echo "flat: FAIL no routed netlist and SPEF of $(flat_missing);" \
	"PREVIEW=1 times the latest DEF of such a level instead"; exit 1; fi

# BOUNDARY NETS
# Each corner's nets between the top and the bank copies, both sides joined at the bank pin. The file is
# remade when an input is newer or another input is taken, as when sign-off catches up with the flow.
FLAT_BOUNDARY = $(foreach corner,$(FLAT_CORNERS),$(FLAT)/boundary_$(corner).spef)
boundary_inputs = $(call flat_spef,$(TOP),$(1)) $(call flat_spef,$(BANK),$(1)) $(call flat_netlist,$(TOP)) \
	$(call flat_netlist,$(BANK))

$(FLAT_BOUNDARY): $(FLAT)/boundary_%.spef: $(flat_inputs) checks/stitch_spef.py FORCE
	$(flat_known)
	$(call need,$(call boundary_inputs,$*))
	@$(call fresh,$(call boundary_inputs,$*) checks/stitch_spef.py) && \
		[ "$$(cat $@.inputs 2>/dev/null)" = "$(call boundary_inputs,$*)" ] || { mkdir -p $(@D) && rm -f $@ && \
		python3 checks/stitch_spef.py --top-spef $(call flat_spef,$(TOP),$*) --bank-spef $(call flat_spef,$(BANK),$*) \
		--top-netlist $(call flat_netlist,$(TOP)) --bank-netlist $(call flat_netlist,$(BANK)) \
		$(addprefix --copy ,$(FLAT_BANKS)) --output $@ && echo "$(call boundary_inputs,$*)" > $@.inputs; }

$(FLAT_SESSIONS): $(FLAT)/%.log: $(flat_inputs) $(FLAT_BOUNDARY) checks/flat_timing.tcl FORCE
	$(flat_known)
	@mkdir -p $(@D)
	@echo "Flat timing $*, log $@"
	@FLAT_PREVIEW=$(flat_preview) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
		FLAT_SDC=constraints/$(TOP)_$(word 1,$(subst _, ,$*)).sdc FLAT_TOP=$(TOP) FLAT_BANKS='$(FLAT_BANKS)' \
		FLAT_LIBS='$(call flat_libs,$(word 2,$(subst _, ,$*)))' \
		FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP)) FLAT_BANK_NETLIST=$(call flat_netlist,$(BANK)) \
		FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(word 2,$(subst _, ,$*))) \
		FLAT_BANK_SPEF=$(call flat_spef,$(BANK),$(word 2,$(subst _, ,$*))) \
		FLAT_BOUNDARY_SPEF=$(FLAT)/boundary_$(word 2,$(subst _, ,$*)).spef \
		FLAT_REPORT=$(@D)/$*.rpt FLAT_BUDGETS=$(@D)/$*.budgets \
		timeout $(CHECK_TIMEOUT) sta -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl > $@.new 2>&1; \
		status=$$?; mv $@.new $@; grep -q "^flat: done" $@ || { echo "flat: FAIL session $* (exit $$status)"; \
		grep -E "^Error|rror:" $@ | head -5; exit 1; }

check-flat-timing: $(FLAT_SESSIONS)
	@python3 checks/flat_summary.py $(FLAT_SESSIONS)

# Self-test: a flat session log cut off before its result, as after a crash of the timer.
check-selftest-flat-timing:
	@mkdir -p $(CHECKS)/selftest-flat
	@printf 'flat: routed func slow setup WNS 12.0 TNS 0.0 hold WNS 3.0 TNS 0.0 (ps)\n' > $(CHECKS)/selftest-flat/cut.log
	@printf 'flat: routed func fast setup WNS 80.0 TNS 0.0 hold WNS -4.5 TNS -9.0 (ps)\nflat: done\n' \
		> $(CHECKS)/selftest-flat/hold.log
	@if python3 checks/flat_summary.py $(CHECKS)/selftest-flat/cut.log > $(CHECKS)/selftest-flat/run.log 2>&1; then \
		echo "self-test FAIL: check-flat-timing passed a log without its end"; exit 1; fi
	@if python3 checks/flat_summary.py $(CHECKS)/selftest-flat/hold.log >> $(CHECKS)/selftest-flat/run.log 2>&1; then \
		echo "self-test FAIL: check-flat-timing passed a hold miss"; exit 1; fi
	@echo "self-test: check-flat-timing fails as expected:"; grep FAIL $(CHECKS)/selftest-flat/run.log

# Self-test: the bank's SPEF without the net of its port st_valid, so that no copy's st_valid can be joined.
check-selftest-flat-boundary:
	$(flat_known)
	$(call need,$(call boundary_inputs,slow))
	@rm -rf $(CHECKS)/selftest-boundary && mkdir -p $(CHECKS)/selftest-boundary
	@awk '/^\*D_NET/ { inside = 1; block = "" } inside { block = block $$0 "\n" } !inside { print } \
		inside && /^\*END/ { inside = 0; if (block !~ /\n\*P st_valid /) printf "%s", block }' \
		$(call flat_spef,$(BANK),slow) > $(CHECKS)/selftest-boundary/bank.spef
	@test $$(grep -c '^\*D_NET' $(CHECKS)/selftest-boundary/bank.spef) -eq \
		$$(($$(grep -c '^\*D_NET' $(call flat_spef,$(BANK),slow)) - 1)) \
		|| { echo "self-test FAIL: no net of the port st_valid found to take out"; exit 1; }
	@if python3 checks/stitch_spef.py --top-spef $(call flat_spef,$(TOP),slow) \
		--bank-spef $(CHECKS)/selftest-boundary/bank.spef --top-netlist $(call flat_netlist,$(TOP)) \
		--bank-netlist $(call flat_netlist,$(BANK)) $(addprefix --copy ,$(FLAT_BANKS)) \
		--output $(CHECKS)/selftest-boundary/boundary.spef > $(CHECKS)/selftest-boundary/run.log 2>&1; then \
		echo "self-test FAIL: the boundary nets were joined without the bank's st_valid"; exit 1; fi
	@grep -q "no D_NET holds the bank's port st_valid" $(CHECKS)/selftest-boundary/run.log \
		|| { echo "self-test FAIL: the boundary nets failed for another reason"; tail -3 $(CHECKS)/selftest-boundary/run.log; exit 1; }
	@test ! -e $(CHECKS)/selftest-boundary/boundary.spef || { echo "self-test FAIL: a SPEF was left behind"; exit 1; }
	@echo "self-test: the boundary nets fail as expected: $$(cat $(CHECKS)/selftest-boundary/run.log)"

##############################################################################################################
# PORT BUDGETS
# The bank's input and output budgets (its constraints' input_max, input_min, output_max and output_min)
# against the times at each copy's pins in the functional sessions of flat timing, slow for max, fast for min.
check-port-budgets: $(FLAT)/func_slow.log $(FLAT)/func_fast.log
	@python3 checks/port_budgets.py --sdc $(BANK_SDC) --slow $(FLAT)/func_slow.budgets --fast $(FLAT)/func_fast.budgets \
		--label $(flat_label)

# Self-test: the slow corner's pin times with every arrival at bank inputs 600 ps later.
check-selftest-port-budgets:
	$(call need,$(FLAT)/func_slow.budgets $(FLAT)/func_fast.budgets)
	@mkdir -p $(CHECKS)/selftest-budgets
	@awk '$$1 == "input" { $$4 += 600 } { print }' $(FLAT)/func_slow.budgets > $(CHECKS)/selftest-budgets/slow.budgets
	@if python3 checks/port_budgets.py --sdc $(BANK_SDC) --slow $(CHECKS)/selftest-budgets/slow.budgets \
		--fast $(FLAT)/func_fast.budgets > $(CHECKS)/selftest-budgets/run.log 2>&1; then \
		echo "self-test FAIL: check-port-budgets passed inputs 600 ps late"; exit 1; fi
	@echo "self-test: check-port-budgets fails as expected: $$(grep -m1 'FAIL input max' $(CHECKS)/selftest-budgets/run.log)"

##############################################################################################################
# IDLE POWER
# Standard-cell power, macros apart, with the clock running and no requests after the buffer has drained,
# against the sustained workload's, on the netlists and parasitics of flat timing, at the typical corner (sign-off's
# power corner; ASAP7 has one set of RC rules, so the slow SPEF serves). Both activities come from one run of the
# testbench's +test=workload on the netlists: a first run without dumps gives its windows (FIGURE window_start_ns
# and idle_start_ns), and the second dumps POWER_CYCLES of the sustained window, after POWER_SKIP_CYCLES, and the
# idle window. Only the nets of the top and of the banks are dumped; they become SAIF on the cells' pins.
# The nets between the top and the banks are read whole from flat timing's slow boundary SPEF, made here when it
# is missing. A driver whose wire does not reach all of its loads fails the power session.
POWER = $(CHECKS)/power
POWER_SKIP_CYCLES = 1000
POWER_CYCLES = 1000
# The core clock of the 1.1 GHz grade: the testbench runs at it, and the power session reads it from the SDC.
POWER_PERIOD_NS = 0.909
IDLE_POWER_LIMIT = 15
POWER_NETLISTS = $(call flat_netlist,$(TOP)) $(call flat_netlist,$(BANK))
BENCH_SOURCES = rtl/vwb_pkg.sv $(POWER_NETLISTS) $(CELL_MODELS) $(SRAM_MODEL) tb/vwb_tb_pkg.sv \
	tb/vwb_tb_edge_check.sv tb/vwb_tb_matrix.sv tb/vwb_tb_core.sv tb/vwb_tb_l2.sv tb/vwb_tb_ring.sv \
	tb/vwb_tb_scoreboard.sv tb/vwb_tb_trace.sv tb/kalix_vwb_tb.sv
BENCH_POWER_ARGS = +test=workload +period_ns=$(POWER_PERIOD_NS) +idle_cycles=$(POWER_CYCLES)
POWER_BOUNDARY = $(FLAT)/boundary_slow.spef
power_inputs = $(POWER_NETLISTS) $(call flat_spef,$(TOP),slow) $(call flat_spef,$(BANK),slow)

# $(call power_session,BOUNDARY SPEF,FOLDER,ACTIVITIES)
power_session = POWER_LIBS='$(CELL_LIBS_TYPICAL) $(MACRO_LIBS_TYPICAL)' POWER_TOP=$(TOP) POWER_BANKS='$(FLAT_BANKS)' \
	POWER_TOP_NETLIST=$(call flat_netlist,$(TOP)) POWER_BANK_NETLIST=$(call flat_netlist,$(BANK)) \
	POWER_TOP_SPEF=$(call flat_spef,$(TOP),slow) POWER_BANK_SPEF=$(call flat_spef,$(BANK),slow) \
	POWER_BOUNDARY_SPEF=$(1) POWER_SDC=$(TOP_SDC) POWER_DIR=$(2) POWER_PROPAGATED=$(if $(filter 1,$(flat_preview)),0,1) \
	POWER_ACTIVITIES='$(3)' timeout $(CHECK_TIMEOUT) sta -exit -threads $(CHECK_THREADS) checks/idle_power.tcl

check-idle-power: $(flat_inputs) $(filter $(FLAT_BOUNDARY),$(POWER_BOUNDARY)) $(CELL_MODELS) checks/idle_power.tcl
	$(need_simulator)
	@if [ "$(flat_preview)" = none ]; then echo "power: FAIL no routed netlist and SPEF of $(flat_missing);" \
		"PREVIEW=1 uses the latest DEF of such a level instead"; exit 1; fi
	$(call need,$(power_inputs) $(POWER_BOUNDARY))
	@rm -rf $(POWER) && mkdir -p $(POWER)
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) > $(POWER)/bench.f
	@printf '%s\n' +incdir+tb $(BENCH_SOURCES) checks/power_tb.sv > $(POWER)/dump.f
	@echo "Testbench on the netlists, log $(POWER)/bench.log"
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(POWER)/bench.f,kalix_vwb_tb,$(CHECK_SEED),$(BENCH_POWER_ARGS),\
		$(POWER)/bench.log) ; grep -E "^(FIGURE (window|idle)_|BENCH)" $(POWER)/bench.log
	@python3 checks/power_windows.py --log $(POWER)/bench.log --skip-cycles $(POWER_SKIP_CYCLES) \
		--cycles $(POWER_CYCLES) --period-ns $(POWER_PERIOD_NS) $(if $(filter 1,$(flat_preview)),--preview) > $(POWER)/windows.txt
	@echo "Activity dump $$(cat $(POWER)/windows.txt), log $(POWER)/dump.log"
	@timeout $(CHECK_TIMEOUT) $(call simulate_gates,$(POWER)/dump.f,power_tb,$(CHECK_SEED),\
		$(BENCH_POWER_ARGS) +vcd=$(POWER)/activity.vcd $$(cat $(POWER)/windows.txt),$(POWER)/dump.log) \
		|| { echo "power: FAIL the dump run"; grep -v "^TRACE" $(POWER)/dump.log | tail -5; exit 1; }
	@grep "^POWER" $(POWER)/dump.log; test $$(grep -c "^POWER .* dumped" $(POWER)/dump.log) -eq 2 \
		|| { echo "power: FAIL the dump run did not cover both windows"; exit 1; }
	@python3 checks/vcd_to_saif.py --vcd $(POWER)/activity.vcd --top $(TOP) --scope power_tb.bench.dut \
		$(addprefix --netlist ,$(POWER_NETLISTS)) --saif workload=$(POWER)/workload.saif --saif idle=$(POWER)/idle.saif
	@rm -f $(POWER)/activity.vcd
	@echo "Power of both activities, log $(POWER)/power.log"
	@$(call power_session,$(POWER_BOUNDARY),$(POWER),workload $(POWER)/workload.saif dut idle $(POWER)/idle.saif dut) \
		> $(POWER)/power.log 2>&1; status=$$?; grep -q "^power: done" $(POWER)/power.log \
		|| { echo "power: FAIL the power session (exit $$status)"; grep -E "^Error" $(POWER)/power.log | head -5; exit 1; }
	@grep -E "^power: (top|bank|boundary|parasitics)" $(POWER)/power.log
	@python3 checks/idle_power.py --folder $(POWER) --limit $(IDLE_POWER_LIMIT) \
		--bank-netlist $(call flat_netlist,$(BANK)) --banks $(FLAT_BANKS) --label $(flat_label)

# Self-test: the idle report replaced by the workload's, so that idle draws full power.
check-selftest-idle-power:
	$(call need,$(POWER)/workload.power $(POWER)/workload.annotation $(POWER)/idle.annotation)
	@rm -rf $(CHECKS)/selftest-power && mkdir -p $(CHECKS)/selftest-power
	@cp $(POWER)/workload.power $(POWER)/workload.annotation $(CHECKS)/selftest-power/
	@cp $(POWER)/workload.power $(CHECKS)/selftest-power/idle.power
	@cp $(POWER)/idle.annotation $(CHECKS)/selftest-power/idle.annotation
	@cp $(POWER)/workload.saif $(POWER)/idle.saif $(CHECKS)/selftest-power/
	@if python3 checks/idle_power.py --folder $(CHECKS)/selftest-power --bank-netlist $(call flat_netlist,$(BANK)) \
		--banks $(FLAT_BANKS) > $(CHECKS)/selftest-power/run.log 2>&1; then \
		echo "self-test FAIL: check-idle-power passed an idle power equal to the workload's"; exit 1; fi
	@echo "self-test: check-idle-power fails as expected: $$(grep FAIL $(CHECKS)/selftest-power/run.log)"

# Self-test: the idle activity of bank 3's clock root taken from the workload, as with a gate that never closes.
check-selftest-idle-clock:
	$(call need,$(POWER)/workload.power $(POWER)/idle.power $(POWER)/workload.annotation $(POWER)/idle.annotation \
		$(POWER)/workload.saif $(POWER)/idle.saif)
	@rm -rf $(CHECKS)/selftest-clock && mkdir -p $(CHECKS)/selftest-clock
	@cp $(POWER)/workload.power $(POWER)/idle.power $(POWER)/workload.annotation $(POWER)/idle.annotation \
		$(POWER)/workload.saif $(CHECKS)/selftest-clock/
	@python3 checks/saif_copy_scope.py --from $(POWER)/workload.saif --into $(POWER)/idle.saif --scope dut/u_bank3 \
		-o $(CHECKS)/selftest-clock/idle.saif
	@if python3 checks/idle_power.py --folder $(CHECKS)/selftest-clock --bank-netlist $(call flat_netlist,$(BANK)) \
		--banks $(FLAT_BANKS) > $(CHECKS)/selftest-clock/run.log 2>&1; then \
		echo "self-test FAIL: check-idle-power passed a bank clock that runs when idle"; exit 1; fi
	@echo "self-test: check-idle-power fails as expected: $$(grep FAIL $(CHECKS)/selftest-clock/run.log)"

# Self-test: the boundary nets without the last one, cut after its *END so that the file still reads.
check-selftest-idle-boundary: $(flat_inputs) $(filter $(FLAT_BOUNDARY),$(POWER_BOUNDARY))
	$(flat_known)
	$(call need,$(power_inputs) $(POWER_BOUNDARY))
	@rm -rf $(CHECKS)/selftest-idle-boundary && mkdir -p $(CHECKS)/selftest-idle-boundary
	@head -n $$(($$(grep -n '^\*D_NET' $(POWER_BOUNDARY) | tail -1 | cut -d: -f1) - 1)) $(POWER_BOUNDARY) \
		> $(CHECKS)/selftest-idle-boundary/boundary.spef
	@if $(call power_session,$(CHECKS)/selftest-idle-boundary/boundary.spef,$(CHECKS)/selftest-idle-boundary,) \
		> $(CHECKS)/selftest-idle-boundary/run.log 2>&1 \
		&& grep -q "^power: done" $(CHECKS)/selftest-idle-boundary/run.log; then \
		echo "self-test FAIL: the power session passed boundary nets without their last net"; exit 1; fi
	@grep -q "drivers lack parasitics" $(CHECKS)/selftest-idle-boundary/run.log \
		|| { echo "self-test FAIL: the power session failed for another reason"; \
		grep -E "^Error" $(CHECKS)/selftest-idle-boundary/run.log | head -3; exit 1; }
	@echo "self-test: the power session fails as expected: $$(grep -m1 '^Error' $(CHECKS)/selftest-idle-boundary/run.log)"

check-selftests: check-selftest-scan check-selftest-xprop check-selftest-slvt check-selftest-utilization \
	check-selftest-flat-timing check-selftest-flat-boundary check-selftest-port-budgets check-selftest-idle-power \
	check-selftest-idle-clock check-selftest-idle-boundary

.DEFAULT_GOAL := $(goal_before_checks)
