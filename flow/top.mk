# TOP LEVEL
TOP = kalix_vwb
TOP_BUILD ?= build/$(TOP)
BANK_VIEWS ?= build/vwb_bank/views
# The placed bank that its views come from gives the SRAM's place inside it.
TOP_BANK_DEF ?= $(BANK_RESULTS)/$(BANK_VIEW_STAGE).def
TOP_BANK_GDS ?= $(BANK_FINAL)/$(BANK).gds
TOP_BANK_VIEW_FILES = $(BANK_VIEWS)/$(BANK).lef $(foreach corner,slow fast typical,$(BANK_VIEWS)/$(BANK)_$(corner).lib)
TOP_SDC = constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC = constraints/$(TOP)_shift.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v
TOP_LAYOUT = $(TOP_BUILD)/layout
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_LOGS = $(TOP_BUILD)/logs
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_FINAL = $(TOP_BUILD)/final
TOP_SCRIPTS = flow/top

# The bank's own files stay out; its gate with the hold counter stands in the top beside each bank.
BANK_ONLY_RTL = rtl/vwb_bank.sv rtl/vwb_sram.sv $(filter-out rtl/vwb_bank_gate.sv,$(wildcard rtl/vwb_bank_*.sv))
TOP_RTL = rtl/vwb_pkg.sv $(filter-out rtl/vwb_pkg.sv $(BANK_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SETTINGS = $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/load.tcl $(TOP_SCRIPTS)/geometry.tcl $(ESTIMATE_HOOK)
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' LIB_FILES='$(CELL_LIBS_SLOW)' \
	TOP_LAYOUT=$(TOP_LAYOUT) TOP_REPORTS=$(TOP_REPORTS) BANK_VIEWS=$(BANK_VIEWS) BANK_DEF=$(TOP_BANK_DEF) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC)

# CLOCK TREE AND REPAIR
# Skew stays inside the sign-off's window for registers at ports (30 ps around the mean at 1 GHz). The tree
# aims at 45 ps at SS on estimated wires: aimed at 60, the routed tree reached 77 ps at SS and 67 at the
# typical corner, over the sign-off's 60. Hold is repaired at both corners, at the banks' pins against their
# port budgets.
TOP_CTS_MAX_SKEW = 25
TOP_CTS_MAX_SLEW = 45
# The root buffer stands at the clock pin and drives the trunk to the spine, in place of the port.
TOP_CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
TOP_SETUP_MARGIN = 15
TOP_HOLD_MARGIN = 6
TOP_ROUTE_HOLD_MARGIN = 10
TOP_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
TOP_PORT_BUFFER = BUFx2_ASAP7_75t_L
TOP_CONSTANT_PORTS = clk ring_clk test_mode
TOP_CLOCK_LAYER = M4
TOP_FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_ENV_CTS = FAST_LIB_FILES='$(CELL_LIBS_FAST)' CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) \
	CTS_ROOT_BUFFER=$(TOP_CTS_ROOT_BUFFER) \
	SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_CELLS='$(TOP_HOLD_CELLS)' \
	PORT_BUFFER=$(TOP_PORT_BUFFER) CONSTANT_PORTS='$(TOP_CONSTANT_PORTS)'
# The hold repairs after the tree pad only the ends that miss their margin (1 = -hold_missed_only). Left to
# itself the repair also pads ends that meet it, to keep slack in hand: in run top-35 the route stage put 1,063
# delay cells on 74 ends under the margin, and the ECO 1,547 on 6 ends.
TOP_HOLD_MISSED_ONLY = 1
TOP_ENV_ROUTE = $(TOP_ENV_CTS) CLOCK_TREE_BUILT=1 ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) \
	HOLD_MISSED_ONLY=$(TOP_HOLD_MISSED_ONLY) \
	MIN_CLOCK_ROUTING_LAYER=$(TOP_CLOCK_LAYER) FILL_CELLS='$(TOP_FILL_CELLS)'
# The last repairs read OpenROAD's extraction of the routed layout, the file that the sign-off reads, and on the
# same files the flow's timer and the sign-off's agreed to 0.0 ps in hold and read setup 2.4 ps apart (run top-45).
# The ECO keeps 8 ps of setup and pads hold to 8 ps. On the south inputs the sign-off read setup 2.7 ps worse
# than the flow (run top-63: -6.3 against -3.6 ps on pr1_addr[16]), and an ECO that kept 3 ps ended at +3.6. The
# sign-off counts the inputs from a register whose clock arrives 4.7 ps before the flow's reference at FF, and
# release 2.0's first build passed the flow at +3.5 ps on pr0_addr[5] to u_probe_xbar.request_chunk[1] and failed
# the sign-off there at -1.2 ps (run top-58). The route stage's hold margin covers the fall of hold at FF from the
# global route to the extraction, 6.2 and 8.5 ps in runs top-44 and top-45. A third pass of the ECO reads what a
# second pass changed.
TOP_ECO_HOLD_MARGIN = 8
TOP_ECO_SETUP_MARGIN = 8
TOP_ECO_PASSES = 3
TOP_ECO_ROUNDS = 5
# A net over its slew limit whose driver has no stronger size, a bank's port or a delay cell, is split by this
# buffer halfway to its farthest reader.
TOP_ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
# A south input short of setup gets the same buffer at its pin when its readers stand this far away (um).
TOP_ECO_PORT_WIRE = 40
TOP_ENV_ECO = $(TOP_ENV_ROUTE) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	ECO_PASSES=$(TOP_ECO_PASSES) ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_SLEW_BUFFER=$(TOP_ECO_SLEW_BUFFER) \
	ECO_PORT_WIRE=$(TOP_ECO_PORT_WIRE)
TOP_ENV_BUDGET = BANK_TIMING=$(TOP_BUDGET_VIEWS)
TOP_ENV_FINAL = $(TOP_ENV_ROUTE) FINAL_DIR=$(TOP_FINAL)

.PHONY: top-synth top-floorplan top-place top-cts top-route top-eco top-final top-shift top-gds top-report top-check top-pictures \
	top-final-picture top-sources top-run signoff-top census

# BANK BUDGET VIEWS
# The stages that repair time each bank's pins against the partition's port budgets, counted from the bank's
# mean clock arrival at its registers that the bank's own views give, and not against the views' own arcs: the
# bank was closed for every context under these budgets, so the top must hold them whatever a view allows.
# The sign-off and the final reports still time the banks by their views.
TOP_BUDGET_VIEWS = $(TOP_BUILD)/budget
TOP_BUDGET_LIBS = $(TOP_BUDGET_VIEWS)/$(BANK)_slow.lib $(TOP_BUDGET_VIEWS)/$(BANK)_fast.lib

define budget_view
$(TOP_STAMPS)/budget_$(1).sha: FORCE
	$$(call content_stamp,$(BANK_VIEWS)/$(BANK)_$(1).lib $(BANK_VIEWS)/$(BANK)_$(1).mean $(TOP_SCRIPTS)/budget_view.py \
		$(BANK_SDC) $(TOP_SDC),budget)

$(TOP_BUDGET_VIEWS)/$(BANK)_$(1).lib: $(TOP_STAMPS)/budget_$(1).sha
	@mkdir -p $$(@D)
	@python3 $(TOP_SCRIPTS)/budget_view.py --view $(BANK_VIEWS)/$(BANK)_$(1).lib --mean $(BANK_VIEWS)/$(BANK)_$(1).mean \
		--corner $(1) --bank-sdc $(BANK_SDC) --top-sdc $(TOP_SDC) -o $$@
endef

$(eval $(call budget_view,slow))
$(eval $(call budget_view,fast))

# SYNTHESIS
# The banks are hardened: synthesis sees their slow Liberty view and LEF, and no SRAM. The bank's files are
# read by their content and are no prerequisites, so that no top target starts the bank's own flow.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(BANK_VIEWS)/$(BANK)_slow.lib $(BANK_VIEWS)/$(BANK).lef,\
		$(TOP_RTL) $(SYNTH_SETTINGS) $(CELL_LIBS_SLOW))

$(TOP_NETLIST): private MACRO_LIBS_SLOW = $(BANK_VIEWS)/vwb_bank_slow.lib
$(TOP_NETLIST): private ADDITIONAL_LEFS = $(BANK_VIEWS)/vwb_bank.lef
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(@D) $(TOP_LOGS)
	@echo "Synthesis of $(TOP), log $(TOP_LOGS)/synth.log"
	@$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth/stages,$(TOP_LOGS)/synth.log)

top-synth: $(TOP_NETLIST)

# LAYOUT STAGES
# Each stage reads the one before from its database and saves its own, as .odb and as DEF. A stage's stamp
# holds its inputs' checksums and the settings that it reads.
define top_stage
$(TOP_STAMPS)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$(2) $(3) $(TOP_SCRIPTS)/$(4) $(TOP_SETTINGS) $(TOP_SDC),$$(TOP_ENV) $(5))

$(TOP_LAYOUT)/$(1).odb: $(TOP_STAMPS)/$(1).sha
	@mkdir -p $$(@D) $(TOP_LOGS) $(TOP_REPORTS)
	@echo "Layout stage $(1), log $(TOP_LOGS)/$(1).log"
	@$(TOP_ENV) $(5) $$(call run_layout,$(TOP_SCRIPTS)/$(4),$(TOP_LOGS)/$(1).log)
	@grep -E "^(floorplan|scan|power|pins|place|clock|ports|route|final|stage [^:]*):" $(TOP_LOGS)/$(1).log || true
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST),$(BANK_VIEWS)/$(BANK).lef $(BANK_VIEWS)/$(BANK)_slow.lib,floorplan.tcl,))
$(eval $(call top_stage,2_scan,$(TOP_LAYOUT)/1_floorplan.odb,,scan_swap.tcl,))
$(eval $(call top_stage,3_power,$(TOP_LAYOUT)/2_scan.odb,$(TOP_BANK_DEF),power.tcl,))
$(eval $(call top_stage,4_pins,$(TOP_LAYOUT)/3_power.odb,,pins.tcl,))
$(eval $(call top_stage,5_place,$(TOP_LAYOUT)/4_pins.odb $(TOP_BUDGET_LIBS),$(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/test_tree.tcl $(TOP_SCRIPTS)/figures.tcl,place.tcl,$$(TOP_ENV_BUDGET)))
$(eval $(call top_stage,6_cts,$(TOP_LAYOUT)/5_place.odb $(TOP_BUDGET_LIBS),$(TOP_SCRIPTS)/figures.tcl $(TOP_SCRIPTS)/scan_order.tcl $(TOP_SCRIPTS)/port_delay.tcl,cts.tcl,$$(TOP_ENV_CTS) $$(TOP_ENV_BUDGET)))
$(eval $(call top_stage,7_route,$(TOP_LAYOUT)/6_cts.odb $(TOP_BUDGET_LIBS),$(TOP_SCRIPTS)/figures.tcl,route.tcl,$$(TOP_ENV_ROUTE) $$(TOP_ENV_BUDGET)))
$(eval $(call top_stage,8_eco,$(TOP_LAYOUT)/7_route.odb $(TOP_BUDGET_LIBS),$(TOP_SCRIPTS)/figures.tcl $(TOP_SCRIPTS)/router_faults.tcl $(EXTRACT_SCRIPTS),eco.tcl,$$(TOP_ENV_ECO) $$(TOP_ENV_BUDGET)))
$(eval $(call top_stage,9_final,$(TOP_LAYOUT)/8_eco.odb,$(BANK_VIEWS)/$(BANK)_slow.lib $(BANK_VIEWS)/$(BANK)_fast.lib $(TOP_SCRIPTS)/figures.tcl $(EXTRACT_SCRIPTS),final.tcl,$$(TOP_ENV_FINAL)))

top-floorplan: $(TOP_LAYOUT)/4_pins.odb
top-place: $(TOP_LAYOUT)/5_place.odb
top-cts: $(TOP_LAYOUT)/6_cts.odb
top-route: $(TOP_LAYOUT)/7_route.odb
top-eco: $(TOP_LAYOUT)/8_eco.odb
top-final: $(TOP_LAYOUT)/9_final.odb

# SHIFT MODE
# The final layout timed with the shift constraints and the final parasitics, at both corners.
top-shift: $(TOP_LAYOUT)/9_final.odb
	@$(TOP_ENV) $(TOP_ENV_FINAL) TOP_SDC=$(TOP_SHIFT_SDC) $(call run_layout,$(TOP_SCRIPTS)/shift.tcl,$(TOP_LOGS)/shift.log)
	@grep -E "^(shift|stage shift)" $(TOP_LOGS)/shift.log

# A script of one's own on the saved stages, as make top-run SCRIPT=file.tcl; RUN_ENV='$(TOP_ENV_ROUTE)'
# gives it the settings of a later stage.
top-run:
	@mkdir -p $(TOP_LOGS)
	@$(TOP_ENV) $(RUN_ENV) $(call run_layout,$(SCRIPT),$(TOP_LOGS)/$(notdir $(basename $(SCRIPT))).log)

# PLACEMENT REPORT
# Paths and a global route of the placed top, read for timing and congestion and not kept.
$(TOP_REPORTS)/5_place_setup.rpt: $(TOP_LAYOUT)/5_place.odb $(TOP_SCRIPTS)/report.tcl
	@mkdir -p $(@D)
	@$(TOP_ENV) REPORT_STAGE=5_place $(call run_layout,$(TOP_SCRIPTS)/report.tcl,$(TOP_LOGS)/5_report.log)
	@grep '^report:' $(TOP_LOGS)/5_report.log

top-report: $(TOP_REPORTS)/5_place_setup.rpt

# FLOORPLAN AND SCAN CHECK
TOP_CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(BANK_VIEWS)/vwb_bank.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
TOP_CHECK_STAGE ?= 5_place

top-check: $(TOP_LAYOUT)/$(TOP_CHECK_STAGE).odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --level top --def $(TOP_LAYOUT)/$(TOP_CHECK_STAGE).def --settings flow/top/settings.tcl \
		--bank-def $(TOP_BANK_DEF) --bumps $(TOP_LAYOUT)/bumps.csv $(addprefix --lef ,$(TOP_CHECK_LEFS))

# FINAL FILES
# The final stage writes the DEF, the netlist and the parasitics; the DEF and the netlist before its extraction.
$(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).v $(TOP_FINAL)/$(TOP).spef: $(TOP_LAYOUT)/9_final.odb ;

# GDS
# KLayout streams the routed DEF through the platform's layer map, then takes the kit's cells and each bank's
# layout from the bank's own GDS.
KLAYOUT ?= klayout
TOP_CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_STAMPS)/gds.sha: $(TOP_FINAL)/$(TOP).def FORCE
	$(call content_stamp,$(TOP_FINAL)/$(TOP).def $(TOP_SCRIPTS)/gds.py $(TOP_BANK_GDS) $(BANK_VIEWS)/$(BANK).lef,gds)

$(TOP_FINAL)/$(TOP).gds: $(TOP_STAMPS)/gds.sha
	@echo "GDS of $(TOP), log $(TOP_LOGS)/gds.log"
	@$(KLAYOUT) -zz -r $(TOP_SCRIPTS)/gds.py -rd design=$(TOP) -rd def_file=$(TOP_FINAL)/$(TOP).def \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files='$(TECH_LEF) $(SC_LEF) $(abspath $(BANK_VIEWS)/$(BANK).lef)' \
		-rd gds_files='$(TOP_CELL_GDS)' -rd block_gds='$(abspath $(TOP_BANK_GDS))' -rd block=$(BANK) \
		-rd out_file=$@ > $(TOP_LOGS)/gds.log 2>&1; status=$$?; grep "GDS:" $(TOP_LOGS)/gds.log; exit $$status

top-gds: $(TOP_FINAL)/$(TOP).gds

# SUPPLY SOURCES
# The sign-off's feed points of each rail, points along the M9 strap under each bump's pad, in a file that the
# sign-off's configuration includes.
TOP_SOURCES = signoff/$(TOP)_sources.toml

top-sources: $(TOP_LAYOUT)/3_power.odb $(TOP_SCRIPTS)/sources.py
	@python3 $(TOP_SCRIPTS)/sources.py --bumps $(TOP_LAYOUT)/bumps.csv --def $(TOP_LAYOUT)/3_power.def -o $(TOP_SOURCES)

# PICTURES
TOP_PICTURE_ENV = $(TOP_ENV) PICTURE_RESOLUTION=0.15
TOP_DOC_PICTURE = doc/images/$(TOP).png

top-pictures: $(TOP_LAYOUT)/5_place.odb $(TOP_SCRIPTS)/picture.tcl
	mkdir -p $(TOP_REPORTS)
	$(TOP_PICTURE_ENV) DEF=$(TOP_LAYOUT)/3_power.def PICTURE=$(TOP_REPORTS)/3_power.png PICTURE_POWER=1 \
		$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP_LOGS)/picture_power.log)
	$(TOP_PICTURE_ENV) DEF=$(TOP_LAYOUT)/5_place.def PICTURE=$(TOP_REPORTS)/5_place.png PICTURE_POWER=0 \
		$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP_LOGS)/picture_place.log)

# The routed top at 0.15 um a pixel, and a copy of about 600 pixels for the documents.
$(TOP_FINAL)/$(TOP).png: $(TOP_FINAL)/$(TOP).def $(TOP_SCRIPTS)/picture.tcl
	@$(TOP_ENV) DEF=$< PICTURE=$@ PICTURE_POWER=0 PICTURE_RESOLUTION=0.15 \
		$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP_LOGS)/picture_final.log)

$(TOP_DOC_PICTURE): $(TOP_FINAL)/$(TOP).def $(TOP_SCRIPTS)/picture.tcl
	@mkdir -p $(@D)
	@$(TOP_ENV) DEF=$< PICTURE=$@ PICTURE_POWER=0 PICTURE_RESOLUTION=0.7 \
		$(call run_picture,$(TOP_SCRIPTS)/picture.tcl,$(TOP_LOGS)/picture_doc.log)

top-final-picture: $(TOP_FINAL)/$(TOP).png $(TOP_DOC_PICTURE)

# SIGN-OFF
# The whole sign-off of the top, from a clean checkout (outside CI). The bank comes first: its views, its GDS
# and its own sign-off, which the top's levels check reads.
TOP_SIGNOFF_JOBS = 8
BANK_SIGNOFF_REPORT = build/signoff/$(BANK)/report.json

$(BANK_SIGNOFF_REPORT):
	$(MAKE) signoff-bank

signoff-top:
	$(MAKE) bank-views bank-gds $(BANK_SIGNOFF_REPORT)
	$(MAKE) $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).def $(TOP_NETLIST) top-final-picture top-sources
	$(SIGNOFF) run signoff/$(TOP).toml -j $(TOP_SIGNOFF_JOBS) --record

# DELAY-CELL CENSUS
# Every delay cell of each level's final layout, with the class of path that it serves and that path's hold
# window at each corner (flow/census.tcl), then summed by class (flow/census.py), and each level's standard-cell
# leakage at the typical corner (flow/leakage.tcl). Not part of the sign-off.
CENSUS = build/census

census: $(BANK_RESULTS)/9_final.odb $(TOP_LAYOUT)/9_final.odb
	@mkdir -p $(CENSUS)
	@$(BANK_ENV) $(BANK_ENV_CTS) CENSUS_LEVEL=bank CENSUS_SPEF=$(BANK_FINAL)/$(BANK).spef \
		CENSUS_OUT=$(CENSUS)/$(BANK).tsv $(call run_layout,flow/census.tcl,$(CENSUS)/$(BANK).log)
	@$(TOP_ENV) $(TOP_ENV_ROUTE) CENSUS_LEVEL=top CENSUS_SPEF=$(TOP_FINAL)/$(TOP).spef \
		CENSUS_OUT=$(CENSUS)/$(TOP).tsv $(call run_layout,flow/census.tcl,$(CENSUS)/$(TOP).log)
	@python3 flow/census.py $(CENSUS)/$(BANK).tsv --title "$(BANK)" | tee $(CENSUS)/$(BANK).txt
	@python3 flow/census.py $(CENSUS)/$(TOP).tsv --title "$(TOP)" | tee $(CENSUS)/$(TOP).txt
	@LEAKAGE_LIBS='$(CELL_LIBS_TYPICAL) $(MACRO_LIBS_TYPICAL)' LEAKAGE_NETLIST=$(BANK_FINAL)/$(BANK).v \
		LEAKAGE_DESIGN=$(BANK) LEAKAGE_OUT=$(CENSUS)/$(BANK)_leakage.rpt sta -exit flow/leakage.tcl \
		> $(CENSUS)/$(BANK)_leakage.log 2>&1; status=$$?; grep '^leakage:' $(CENSUS)/$(BANK)_leakage.log \
		|| { tail -3 $(CENSUS)/$(BANK)_leakage.log; exit 1; }; exit $$status
	@LEAKAGE_LIBS='$(CELL_LIBS_TYPICAL) $(BANK_VIEWS)/$(BANK)_typical.lib' LEAKAGE_NETLIST=$(TOP_FINAL)/$(TOP).v \
		LEAKAGE_DESIGN=$(TOP) LEAKAGE_OUT=$(CENSUS)/$(TOP)_leakage.rpt sta -exit flow/leakage.tcl \
		> $(CENSUS)/$(TOP)_leakage.log 2>&1; status=$$?; grep '^leakage:' $(CENSUS)/$(TOP)_leakage.log \
		|| { tail -3 $(CENSUS)/$(TOP)_leakage.log; exit 1; }; exit $$status
