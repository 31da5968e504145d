# ECO 1: drain reads that have waited DRAIN_PATIENCE cycles go ahead of line writes (interface specification,
# section ECO 1). Release 1.2's sources stay as they are; the patches apply to a copy under build/, and the
# routed bank of release 1.2, as make rebuilds it, is the start of the layout change.

ECO1 = eco/eco1
ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = $(ECO1)/rtl.patch $(wildcard $(ECO1)/tb.patch)
ECO1_BANK_BUILD = $(ECO1_BUILD)/vwb_bank
ECO1_BANK_RTL = $(addprefix $(ECO1_SRC)/,$(filter rtl/%,$(BANK_RTL)))
ECO1_STAMPS = $(ECO1_BUILD)/stamps

.PHONY: eco1-src eco1-bench eco1-synth eco1-layout eco1-bank eco1-top eco1-picture

# PATCHED SOURCES
# The testbench names its include files from the project's root, where the released ones lie, so the copy names
# them bare and finds them on its own include path.
$(ECO1_STAMPS)/src.sha: FORCE
	$(call content_stamp,$(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/*.mk tb/models/*) $(ECO1_PATCHES) eco/eco1.mk,src)

$(ECO1_SRC)/.done: $(ECO1_STAMPS)/src.sha
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	@sed -i 's#`include "tb/#`include "#' $(ECO1_SRC)/tb/kalix_vwb_tb.sv
	@touch $@

eco1-src: $(ECO1_SRC)/.done

# Every run of the testbench on the patched sources.
eco1-bench: $(ECO1_SRC)/.done
	$(MAKE) -C $(ECO1_SRC) -f tb/tb.mk BENCH_DIR=../tb bench-run

# SYNTHESIS OF THE PATCHED BANK
# The same script and settings as the bank's own synthesis; its netlist is the ECO's target and the
# equivalence reference of the sign-off.
ECO1_BANK_NETLIST = $(ECO1_BANK_BUILD)/synth/$(BANK).v

$(ECO1_STAMPS)/synth.sha: $(ECO1_SRC)/.done FORCE
	$(call content_stamp,$(ECO1_BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) $(BANK_SYNTH_DONT_USE) $(CELL_LIBS_SLOW))

$(ECO1_BANK_NETLIST): export SYNTH_DONT_USE = $(BANK_SYNTH_DONT_USE)
$(ECO1_BANK_NETLIST): $(ECO1_STAMPS)/synth.sha
	@mkdir -p $(@D) $(ECO1_BANK_BUILD)/logs
	@echo "Synthesis of the patched $(BANK), log $(ECO1_BANK_BUILD)/logs/synth.log"
	@$(call synthesize,$(BANK),$(ECO1_BANK_RTL),$(BANK_SDC),$@,$(ECO1_BANK_BUILD)/synth/stages,$(ECO1_BANK_BUILD)/logs/synth.log)

eco1-synth: $(ECO1_BANK_NETLIST)

# TARGET NETLIST
# The patched netlist in the routed bank's terms: its scan flops and chains, and the new registers chained
# after the first fill-register read flag, which sits beside them.
ECO1_TARGET = $(ECO1_BANK_BUILD)/synth/$(BANK)_target.v
ECO1_CHAIN_AFTER = u_drain.fill_read[0]$$_DFFE_PP_

$(ECO1_TARGET): $(ECO1_BANK_NETLIST) $(BANK_FINAL)/$(BANK).v $(ECO1)/../target_netlist.py $(ECO1)/../netlist.py
	python3 eco/target_netlist.py --start $(BANK_FINAL)/$(BANK).v --patched $(ECO1_BANK_NETLIST) \
		--after '$(ECO1_CHAIN_AFTER)' -o $@ --report $(basename $@).txt

# LAYOUT CHANGE
# On release 1.2's routed bank as make rebuilds it: the netlist change, placement of the new cells with every
# start cell fixed, repair of new cells only, incremental routing and fill. The stages after it are the bank's
# own scripts on the ECO's folders.
ECO1_RESULTS = $(ECO1_BANK_BUILD)/layout
ECO1_REPORTS = $(ECO1_BANK_BUILD)/reports
ECO1_LOGS = $(ECO1_BANK_BUILD)/logs
ECO1_FINAL = $(ECO1_BANK_BUILD)/final
ECO1_FILL_REACH = 4
ECO1_SETUP_MARGIN = 20
ECO1_HOLD_MARGIN = -0.01
ECO1_BANK_ENV = $(BANK_ENV) $(BANK_ENV_ROUTE) RESULTS_DIR=$(ECO1_RESULTS) REPORTS_DIR=$(ECO1_REPORTS) \
	NETLIST=$(ECO1_BANK_NETLIST)
ECO1_ENV = $(ECO1_BANK_ENV) ECO_HOOK=$(ECO_HOOK) ECO_START_DIR=$(BANK_RESULTS) \
	ECO_START_SPEF=$(BANK_FINAL)/$(BANK).spef ECO_RESULTS_DIR=$(ECO1_RESULTS) ECO_TARGET=$(ECO1_TARGET) \
	ECO_FILL_REACH=$(ECO1_FILL_REACH) ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN)

$(ECO1_STAMPS)/9_eco.sha: $(ECO1_TARGET) $(BANK_RESULTS)/9_final.odb FORCE
	$(call content_stamp,$(ECO1_TARGET) $(BANK_RESULTS)/9_final.odb $(BANK_FINAL)/$(BANK).spef eco/bank_eco.tcl \
		$(ECO_HOOK) $(BANK_SCRIPTS)/load.tcl $(EXTRACT_SCRIPTS) $(BANK_SDC),$(ECO1_ENV))

$(ECO1_RESULTS)/9_eco.odb: $(ECO1_STAMPS)/9_eco.sha
	@mkdir -p $(@D) $(ECO1_LOGS) $(ECO1_REPORTS)
	@echo "ECO of $(BANK), log $(ECO1_LOGS)/9_eco.log"
	@$(ECO1_ENV) $(call run_layout,eco/bank_eco.tcl,$(ECO1_LOGS)/9_eco.log); status=$$?; \
		grep -E "^ECO:" $(ECO1_LOGS)/9_eco.log; exit $$status

eco1-layout: $(ECO1_RESULTS)/9_eco.odb

# FINAL STAGE, GDS AND VIEWS
# The bank's own scripts, on the ECO's folders.
$(ECO1_STAMPS)/9_final.sha: $(ECO1_RESULTS)/9_eco.odb FORCE
	$(call content_stamp,$(ECO1_RESULTS)/9_eco.odb $(BANK_SCRIPTS)/final.tcl $(BANK_SCRIPTS)/report.tcl \
		$(BANK_SCRIPTS)/load.tcl $(EXTRACT_SCRIPTS) $(BANK_SDC),$(ECO1_BANK_ENV))

$(ECO1_RESULTS)/9_final.odb: $(ECO1_STAMPS)/9_final.sha
	@echo "Final stage of the ECO, log $(ECO1_LOGS)/9_final.log"
	@$(ECO1_BANK_ENV) FINAL_DIR=$(ECO1_FINAL) $(call run_layout,$(BANK_SCRIPTS)/final.tcl,$(ECO1_LOGS)/9_final.log); \
		status=$$?; grep -E "^Stage [^:]*:" $(ECO1_LOGS)/9_final.log; exit $$status

$(ECO1_FINAL)/$(BANK).def $(ECO1_FINAL)/$(BANK).v $(ECO1_FINAL)/$(BANK).spef: $(ECO1_RESULTS)/9_final.odb ;

$(ECO1_FINAL)/$(BANK).gds: $(ECO1_FINAL)/$(BANK).def $(BANK_SCRIPTS)/gds.py
	@echo "GDS of the ECO, log $(ECO1_LOGS)/gds.log"
	@$(KLAYOUT) -zz -r $(BANK_SCRIPTS)/gds.py -rd design=$(BANK) -rd def_file=$< \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)' \
		-rd gds_files='$(BANK_CELL_GDS) $(BANK_MACRO_GDS)' -rd black_boxes='$(BANK_BLACK_BOXES)' \
		-rd out_file=$@ > $(ECO1_LOGS)/gds.log 2>&1; status=$$?; tail -1 $(ECO1_LOGS)/gds.log; exit $$status

ECO1_VIEWS = $(ECO1_BANK_BUILD)/views
ECO1_VIEW_ENV = VIEW_STAGE=9_final VIEWS_DIR=$(ECO1_VIEWS) CLOCK_TREE_BUILT=1 VIEW_SPEF=$(ECO1_FINAL)/$(BANK).spef

$(ECO1_STAMPS)/views.sha: $(ECO1_RESULTS)/9_final.odb FORCE
	$(call content_stamp,$(ECO1_RESULTS)/9_final.odb $(ECO1_FINAL)/$(BANK).spef $(BANK_SCRIPTS)/views.tcl \
		$(BANK_SCRIPTS)/load.tcl $(BANK_SDC),$(ECO1_VIEW_ENV) $(CELL_LIBS_SLOW) $(CELL_LIBS_FAST) $(CELL_LIBS_TYPICAL))

# Each corner in a session of its own, as the bank's views.
define eco1_view
$(ECO1_VIEWS)/$(BANK)_$(1).lib: $(ECO1_STAMPS)/views.sha
	@mkdir -p $$(@D) $(ECO1_LOGS)
	@echo "Timing view $(1) of the ECO, log $(ECO1_LOGS)/views_$(1).log"
	@$(ECO1_BANK_ENV) LIB_FILES='$(2)' VIEW_CORNER=$(1) $(ECO1_VIEW_ENV) VIEW_ABSTRACT=$(3) \
		$$(call run_layout,$(BANK_SCRIPTS)/views.tcl,$(ECO1_LOGS)/views_$(1).log)
endef

$(eval $(call eco1_view,slow,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),1))
$(eval $(call eco1_view,fast,$(CELL_LIBS_FAST) $(MACRO_LIBS_FAST),0))
$(eval $(call eco1_view,typical,$(CELL_LIBS_TYPICAL) $(MACRO_LIBS_TYPICAL),0))
$(ECO1_VIEWS)/$(BANK).lef: $(ECO1_VIEWS)/$(BANK)_slow.lib

eco1-bank: $(ECO1_FINAL)/$(BANK).gds $(ECO1_FINAL)/$(BANK).def $(ECO1_VIEWS)/$(BANK).lef \
	$(ECO1_VIEWS)/$(BANK)_slow.lib $(ECO1_VIEWS)/$(BANK)_fast.lib $(ECO1_VIEWS)/$(BANK)_typical.lib

# TOP LEVEL
# The top keeps release 1.2's netlist, placement and wiring; its GDS takes the ECO'd bank's layout in every copy.
ECO1_TOP_BUILD = $(ECO1_BUILD)/$(TOP)
ECO1_TOP_FINAL = $(ECO1_TOP_BUILD)/final

$(ECO1_STAMPS)/top_gds.sha: $(TOP_FINAL)/$(TOP).def $(ECO1_FINAL)/$(BANK).gds $(ECO1_VIEWS)/$(BANK).lef FORCE
	$(call content_stamp,$(TOP_FINAL)/$(TOP).def $(TOP_SCRIPTS)/gds.py $(ECO1_FINAL)/$(BANK).gds $(ECO1_VIEWS)/$(BANK).lef,gds)

$(ECO1_TOP_FINAL)/$(TOP).gds: $(ECO1_STAMPS)/top_gds.sha
	@mkdir -p $(@D) $(ECO1_LOGS)
	@echo "GDS of $(TOP) with the ECO'd bank, log $(ECO1_LOGS)/top_gds.log"
	@$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/gds.py -rd design=$(TOP) -rd def_file=$(TOP_FINAL)/$(TOP).def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files='$(TECH_LEF) $(SC_LEF) $(abspath $(ECO1_VIEWS)/$(BANK).lef)' \
		-rd gds_files='$(TOP_CELL_GDS)' -rd block_gds='$(abspath $(ECO1_FINAL)/$(BANK).gds)' -rd block=$(BANK) \
		-rd out_file=$@ > $(ECO1_LOGS)/top_gds.log 2>&1; status=$$?; grep "GDS:" $(ECO1_LOGS)/top_gds.log; exit $$status

# The top's own database is release 1.2's, so its DEF is copied beside the new GDS: the sign-off compares it
# with the start and reads the pair.
$(ECO1_TOP_FINAL)/$(TOP).def: $(TOP_FINAL)/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

eco1-top: $(ECO1_TOP_FINAL)/$(TOP).gds $(ECO1_TOP_FINAL)/$(TOP).def

# SIGN-OFF OF THE ECO
# Release 1.2's databases as make rebuilds them, the ECO on them, the sign-off command on both ECO
# configurations (the bank first, since the top's levels check reads its run), the hand-off views of the ECO'd
# design and the project's own checks on the ECO'd databases. The release 1.2 configurations stay runnable on the
# rebuilt start: signoff run signoff/vwb_bank.toml, then signoff/kalix_vwb.toml.
ECO1_SIGNOFF = $(ECO1_BUILD)/signoff
ECO1_HANDOFF = $(ECO1_BUILD)/handoff
ECO1_CHECK_VARS = CHECKS=$(ECO1_BUILD)/checks SIGNOFF_OUT=$(ECO1_SIGNOFF) \
	CHECK_BANK_DEF=$(ECO1_FINAL)/$(BANK).def BANK_VIEWS=$(ECO1_VIEWS)
ECO1_HANDOFF_VARS = HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_DB_$(BANK)=$(ECO1_RESULTS)/9_final.odb \
	HANDOFF_SPEF_$(BANK)=$(ECO1_FINAL)/$(BANK).spef HANDOFF_GDS_$(BANK)=$(ECO1_FINAL)/$(BANK).gds \
	HANDOFF_GDS_$(TOP)=$(ECO1_TOP_FINAL)/$(TOP).gds

.PHONY: eco1-start eco1-signoff-bank eco1-signoff-top eco1-handoff eco1-own-checks eco1-ci-function

eco1-start:
	$(MAKE) bank-views bank-gds $(BANK_FINAL)/$(BANK).spef
	$(MAKE) $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).def $(TOP_NETLIST) top-sources

eco1-signoff-bank: eco1-src
	$(MAKE) eco1-bank
	$(SIGNOFF) run signoff/$(BANK)_eco1.toml -j $(BANK_SIGNOFF_JOBS) --record --out $(ECO1_SIGNOFF)/$(BANK)

eco1-signoff-top: eco1-src
	$(MAKE) eco1-top
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(TOP_SIGNOFF_JOBS) --record --out $(ECO1_SIGNOFF)/$(TOP)

eco1-handoff:
	$(MAKE) handoff $(ECO1_HANDOFF_VARS)

eco1-own-checks:
	$(MAKE) -k own-checks $(ECO1_CHECK_VARS)

# The function checks of both ECO configurations on the patched copy, in CI.
eco1-ci-function: eco1-src
	$(SIGNOFF) run signoff/$(BANK)_eco1.toml --only lock,design,bench,mutants --out $(CI_OUT)/$(BANK)_eco1.function
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/$(TOP)_eco1.function

# PICTURE OF THE ECO'D BANK
ECO1_DOC_PICTURE = doc/images/$(BANK)_eco1.png

$(ECO1_DOC_PICTURE): $(ECO1_FINAL)/$(BANK).def $(BANK_SCRIPTS)/picture.tcl
	@mkdir -p $(@D) $(ECO1_LOGS)
	@$(ECO1_BANK_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.155 \
		$(call run_picture,$(BANK_SCRIPTS)/picture.tcl,$(ECO1_LOGS)/picture_doc.log)

eco1-picture: $(ECO1_DOC_PICTURE)
