# The including Makefile keeps its own default goal.
goal_before_flow := $(.DEFAULT_GOAL)

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PLACE_SITE = asap7sc7p5t

# LVT is the base threshold voltage and SLVT goes where timing needs it. The RVT libraries are read for
# the clock gate that the RTL instantiates and for the port driver of the constraints.
cell_libs = $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
CELL_LIBS_SLOW = $(call cell_libs,SS)
CELL_LIBS_FAST = $(call cell_libs,FF)
CELL_LIBS_TYPICAL = $(call cell_libs,TT)
# The SRAM has one view, at the typical corner, which serves every corner; macros' Liberty goes last.
MACRO_LIBS_SLOW = $(LIB_DIR)/fakeram7_64x256.lib
MACRO_LIBS_FAST = $(MACRO_LIBS_SLOW)
MACRO_LIBS_TYPICAL = $(MACRO_LIBS_SLOW)

# Routed stages extract with OpenROAD's extractor (RCX of the tools), as the sign-off does.
EXTRACT_SCRIPTS = flow/extract.tcl flow/rcx.tcl

FORCE:
.PHONY: FORCE
.DELETE_ON_ERROR:

# Content stamp: the file changes only when the checksums of its inputs or the settings change, so a stage
# reruns on a change of content and never on a file date alone. $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

##############################################################################################################
# BANK PARTITION

BANK = vwb_bank
BANK_BUILD ?= build/$(BANK)
BANK_RTL ?= rtl/vwb_pkg.sv rtl/vwb_clock_gate.sv rtl/vwb_sram.sv rtl/vwb_bank_table.sv rtl/vwb_bank_match.sv \
	rtl/vwb_bank_queue.sv rtl/vwb_bank_port.sv rtl/vwb_bank_drain.sv rtl/vwb_bank.sv
BANK_SDC ?= constraints/vwb_bank.sdc
BANK_NETLIST = $(BANK_BUILD)/synth/$(BANK).v
BANK_RESULTS = $(BANK_BUILD)/layout
BANK_REPORTS = $(BANK_BUILD)/reports
BANK_LOGS = $(BANK_BUILD)/logs
BANK_STAMPS = $(BANK_BUILD)/stamps
BANK_SCRIPTS = flow/bank
BANK_FINAL = $(BANK_BUILD)/final

# FLOORPLAN
# The outline followed from the trial netlist at 52% utilization, with an aspect that brings the top's die
# near 1.6:1 (see floorplan.tcl), and was frozen with the RTL. TOP_GAPS is the sum of the two channels and
# the crossbar column.
BANK_DIE_WIDTH = 92.664
BANK_DIE_HEIGHT = 97.740
BANK_CORE_UTILIZATION = 52
BANK_CORE_MARGIN = 1.08
BANK_TOP_ASPECT = 1.6
BANK_TOP_SPINE = 75
BANK_TOP_GAPS = 64
BANK_SRAM_HALO = 3.24
BANK_SRAM_PIN_STRIP = 4.32
BANK_TAP_DISTANCE = 25
# Pin places frozen with the outline: flow/bank/freeze_pins.py wrote them from the layout of run bank-16, to
# which the top's spine is drawn.
BANK_PIN_FILE = flow/bank/pins.csv

# POWER GRID
BANK_PDN_M5_PITCH = 5.4
BANK_PDN_M6_PITCH = 5.4
BANK_PDN_ROW_END_INSET = 1.5

# PLACEMENT
BANK_PLACE_DENSITY = 0.50
BANK_PLACE_SEED = 1

# SCAN
BANK_SCAN_CHAINS = 14
BANK_SCAN_CHAIN_MAX = 400
BANK_SCAN_EXCLUDE =

# CLOCK TREE AND REPAIR
# Skew is bounded below the sign-off's window for registers at ports (50 ps around the mean at 1 GHz), and
# clock edges are sharpened for its limit of 60 ps at the typical corner. Setup and hold are repaired at the
# slow and the fast corner together, hold with the HB delay cells that the placement bars.
BANK_CTS_MAX_SKEW = 30
BANK_CTS_MAX_SLEW = 60
BANK_SRAM_CLOCK_REACH = 40
# Two levels up the leaf's branch, about 30 ps ahead of the registers at SS: the SRAM's 50 ps input hold then
# needs no delay cells, and its address keeps 89 ps of setup (specification, section Bank clock tree).
BANK_SRAM_CLOCK_LEVELS = 2
BANK_PORT_BUFFER = BUFx2_ASAP7_75t_L
# An input's buffer also gives the delay that its register needs for the input minimum of 20 ps: about 19 ps
# at FF, where a buffer and a delay cell took 32 ps of delay cells on the median input (run bank-36).
BANK_INPUT_PORT_BUFFER = HB2xp67_ASAP7_75t_L
# The clock has its tree, and test_mode is held in each mode.
BANK_CONSTANT_PORTS = clk test_mode
BANK_SETUP_MARGIN = 20
# Hold before the route mends real misses only: with a margin of 5 ps on the placement's estimates, the input
# registers ended 17 ps past hold on the median (run bank-39).
BANK_HOLD_MARGIN = -0.01
# The repair on global routes keeps a few ps for the extracted wires and for flat timing, where hold inside a
# bank reads a few ps worse than alone.
BANK_ROUTE_HOLD_MARGIN = 6
# The last hold repair reads the extracted wires and mends real misses only. At a margin of zero or more the
# repair also pads every endpoint that meets hold narrowly, which took 490 delay cells (run bank-25).
BANK_ECO_HOLD_MARGIN = -0.01
# Power recovery before each hold repair: the percentage of paths with setup slack that the repair makes
# smaller (0: none).
BANK_POWER_RECOVERY = 100
BANK_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ROUTING
# Clock nets stay on M4 and up, as their estimate assumes. Fill goes in before the detailed route, of each
# threshold voltage, since a gap takes the implant of its neighbours.
BANK_CLOCK_LAYER = M4
BANK_FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# The bank takes the kit's smallest cells (the xp and x1p sizes), which the top leaves out: on its frozen outline
# they bring the layout back inside its utilization band (runs bank-31 and bank-34, 55.1% to 53.7%). The delay
# cells are barred until hold repair, so that no other step takes them as buffers.
BANK_DONT_USE = *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN* DFFHQNx* SDFL* ICG* HB*
BANK_SYNTH_DONT_USE = *_ASAP7_75t_R DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* HB*
BANK_ENV_COMMON = DESIGN_NAME=$(BANK) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	SC_LEF='$(SC_LEF)' ADDITIONAL_LEFS='$(ADDITIONAL_LEFS)' LIB_FILES='$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW)' \
	PLACE_SITE=$(PLACE_SITE) SDC_FILE=$(BANK_SDC) NETLIST=$(BANK_NETLIST) RESULTS_DIR=$(BANK_RESULTS) \
	REPORTS_DIR=$(BANK_REPORTS) DONT_USE_CELLS='$(BANK_DONT_USE)' TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
	SRAM_MASTER=fakeram7_64x256 SRAM_ORIENT=R0 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6
BANK_ENV_FLOORPLAN = DIE_WIDTH=$(BANK_DIE_WIDTH) DIE_HEIGHT=$(BANK_DIE_HEIGHT) \
	CORE_UTILIZATION=$(BANK_CORE_UTILIZATION) CORE_MARGIN=$(BANK_CORE_MARGIN) \
	TOP_ASPECT=$(BANK_TOP_ASPECT) TOP_SPINE=$(BANK_TOP_SPINE) TOP_GAPS=$(BANK_TOP_GAPS) \
	SRAM_HALO=$(BANK_SRAM_HALO) SRAM_PIN_STRIP=$(BANK_SRAM_PIN_STRIP) TAP_DISTANCE=$(BANK_TAP_DISTANCE) \
	PIN_FILE=$(BANK_PIN_FILE)
BANK_ENV_PDN = PDN_M5_PITCH=$(BANK_PDN_M5_PITCH) PDN_M6_PITCH=$(BANK_PDN_M6_PITCH) \
	PDN_ROW_END_INSET=$(BANK_PDN_ROW_END_INSET) SRAM_HALO=$(BANK_SRAM_HALO)
BANK_ENV_PLACE = PLACE_DENSITY=$(BANK_PLACE_DENSITY) PLACE_SEED=$(BANK_PLACE_SEED)
BANK_ENV_SCAN = SCAN_CHAINS=$(BANK_SCAN_CHAINS) SCAN_FIRST=0 SCAN_CHAIN_MAX=$(BANK_SCAN_CHAIN_MAX) \
	SCAN_EXCLUDE='$(BANK_SCAN_EXCLUDE)'
BANK_ENV_CTS = FAST_LIB_FILES='$(CELL_LIBS_FAST) $(MACRO_LIBS_FAST)' CTS_MAX_SKEW=$(BANK_CTS_MAX_SKEW) \
	CTS_MAX_SLEW=$(BANK_CTS_MAX_SLEW) SRAM_CLOCK_REACH=$(BANK_SRAM_CLOCK_REACH) SRAM_CLOCK_LEVELS=$(BANK_SRAM_CLOCK_LEVELS) \
	INPUT_PORT_BUFFER=$(BANK_INPUT_PORT_BUFFER) PORT_BUFFER=$(BANK_PORT_BUFFER) \
	CONSTANT_PORTS='$(BANK_CONSTANT_PORTS)' SETUP_MARGIN=$(BANK_SETUP_MARGIN) HOLD_MARGIN=$(BANK_HOLD_MARGIN) \
	HOLD_CELLS='$(BANK_HOLD_CELLS)' POWER_RECOVERY=$(BANK_POWER_RECOVERY)
BANK_ENV_ROUTE = $(BANK_ENV_CTS) CLOCK_TREE_BUILT=1 ROUTE_HOLD_MARGIN=$(BANK_ROUTE_HOLD_MARGIN) \
	MIN_CLOCK_ROUTING_LAYER=$(BANK_CLOCK_LAYER) FILL_CELLS='$(BANK_FILL_CELLS)'
BANK_ENV_ECO = $(BANK_ENV_ROUTE) ECO_HOLD_MARGIN=$(BANK_ECO_HOLD_MARGIN)
BANK_ENV_FINAL = $(BANK_ENV_ROUTE) FINAL_DIR=$(BANK_FINAL)
BANK_ENV = $(BANK_ENV_COMMON) $(BANK_ENV_FLOORPLAN) $(BANK_ENV_PDN) $(BANK_ENV_PLACE) $(BANK_ENV_SCAN)

.PHONY: bank-run bank-synth bank-floorplan bank-scan bank-pdn bank-global-place bank-stitch bank-place \
	bank-cts bank-route bank-final bank-gds bank-views bank-picture bank-final-picture bank-congestion \
	bank-checks bank-equiv ci-flow-bank signoff-bank

bank-synth: $(BANK_NETLIST)
bank-floorplan: $(BANK_RESULTS)/1_floorplan.odb
bank-scan: $(BANK_RESULTS)/2_scan.odb
bank-pdn: $(BANK_RESULTS)/3_pdn.odb
bank-global-place: $(BANK_RESULTS)/4_global_place.odb
bank-stitch: $(BANK_RESULTS)/5_stitch.odb
bank-place: $(BANK_RESULTS)/6_place.odb
bank-cts: $(BANK_RESULTS)/7_cts.odb
bank-route: $(BANK_RESULTS)/8_route.odb
bank-final: $(BANK_RESULTS)/9_final.odb

# SYNTHESIS
$(BANK_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(BANK_RTL) $(BANK_SDC) $(SYNTH_SCRIPT),$(BANK_RTL) $(SYNTH_SETTINGS) $(BANK_SYNTH_DONT_USE) $(CELL_LIBS_SLOW))

$(BANK_NETLIST): export SYNTH_DONT_USE = $(BANK_SYNTH_DONT_USE)
$(BANK_NETLIST): $(BANK_STAMPS)/synth.sha
	@mkdir -p $(@D) $(BANK_LOGS)
	@echo "Synthesis of $(BANK), log $(BANK_LOGS)/synth.log"
	@$(call synthesize,$(BANK),$(BANK_RTL),$(BANK_SDC),$@,$(BANK_BUILD)/synth/stages,$(BANK_LOGS)/synth.log)
	@$(call count_cells,$(BANK),$@,$(BANK_BUILD)/synth/$(BANK).counts) >> $(BANK_LOGS)/synth.log 2>&1

# LAYOUT STAGES
# Each stage reads the one before from its database and saves its own, as .odb and as DEF.
# A stage's stamp holds the settings that it reads, so a change of a later stage's settings leaves the
# earlier stages alone.
define bank_stage
$(BANK_STAMPS)/$(1).sha: $(2) FORCE
	$$(call content_stamp,$(2) $(BANK_SCRIPTS)/$(3) $(BANK_SCRIPTS)/load.tcl $(BANK_SDC),$$(BANK_ENV_COMMON) $(4))

$(BANK_RESULTS)/$(1).odb: $(BANK_STAMPS)/$(1).sha
	@mkdir -p $$(@D) $(BANK_LOGS) $(BANK_REPORTS)
	@echo "Layout stage $(1), log $(BANK_LOGS)/$(1).log"
	@$(BANK_ENV) $(4) $$(call run_layout,$(BANK_SCRIPTS)/$(3),$(BANK_LOGS)/$(1).log)
	@grep -E "^(Floorplan|Scan|Power|Placement|Clock|Ports|Route|ECO|Stage [^:]*):" $(BANK_LOGS)/$(1).log || true
endef

$(eval $(call bank_stage,1_floorplan,$(BANK_NETLIST) $(BANK_PIN_FILE),floorplan.tcl,$$(BANK_ENV_FLOORPLAN)))
$(eval $(call bank_stage,2_scan,$(BANK_RESULTS)/1_floorplan.odb,scan_swap.tcl,$$(BANK_ENV_SCAN)))
$(eval $(call bank_stage,3_pdn,$(BANK_RESULTS)/2_scan.odb,pdn.tcl,$$(BANK_ENV_PDN)))
$(eval $(call bank_stage,4_global_place,$(BANK_RESULTS)/3_pdn.odb,global_place.tcl,$$(BANK_ENV_PLACE)))
$(eval $(call bank_stage,5_stitch,$(BANK_RESULTS)/4_global_place.odb,scan_stitch.tcl,$$(BANK_ENV_SCAN)))
$(eval $(call bank_stage,6_place,$(BANK_RESULTS)/5_stitch.odb,place.tcl,$$(BANK_ENV_PLACE)))
$(eval $(call bank_stage,7_cts,$(BANK_RESULTS)/6_place.odb $(BANK_SCRIPTS)/report.tcl,cts.tcl,$$(BANK_ENV_SCAN) $$(BANK_ENV_CTS)))
$(eval $(call bank_stage,8_route,$(BANK_RESULTS)/7_cts.odb $(BANK_SCRIPTS)/report.tcl,route.tcl,$$(BANK_ENV_ROUTE)))
$(eval $(call bank_stage,9_eco,$(BANK_RESULTS)/8_route.odb $(BANK_SCRIPTS)/report.tcl $(EXTRACT_SCRIPTS),eco.tcl,$$(BANK_ENV_ECO)))
$(eval $(call bank_stage,9_final,$(BANK_RESULTS)/9_eco.odb $(BANK_SCRIPTS)/report.tcl $(EXTRACT_SCRIPTS),final.tcl,$$(BANK_ENV_FINAL)))

# A script of one's own on the saved stages, as make bank-run SCRIPT=file.tcl; RUN_ENV='$(BANK_ENV_CTS)'
# gives it the settings of a later stage.
bank-run:
	@mkdir -p $(BANK_LOGS)
	@$(BANK_ENV) $(RUN_ENV) $(call run_layout,$(SCRIPT),$(BANK_LOGS)/$(notdir $(basename $(SCRIPT))).log)

# CHECKS OF THE PLACED BANK
# Constraints that match nothing, unconstrained endpoints, an illegal macro and unconnected supplies.
# Always run, also when nothing changed, so that CI sees every verdict.
bank-checks: $(BANK_RESULTS)/5_stitch.odb
	@echo "Checks of 5_stitch, log $(BANK_LOGS)/checks.log"
	@$(BANK_ENV) CHECK_STAGE=5_stitch CHECK_LEGALIZED=0 \
		$(call run_layout,$(BANK_SCRIPTS)/checks.tcl,$(BANK_LOGS)/checks.log); \
		status=$$?; grep -E "^Check" $(BANK_LOGS)/checks.log; exit $$status

# EQUIVALENCE
# The stitched netlist of the global placement against the RTL, with scan_en held low. The pass is kept
# as a file of its own, so that a failed run leaves nothing that looks done.
$(BANK_BUILD)/equiv.pass: $(BANK_RESULTS)/5_stitch.odb $(BANK_STAMPS)/synth.sha
	@rm -f $@
	$(call prove_equal,$(BANK),$(BANK_RTL),$(BANK_RESULTS)/5_stitch_no_scan_out.v,$(BANK_BUILD)/synth/stages,\
		$(BANK_BUILD)/equiv,scan_out,scan_en: 0)
	@cp $(BANK_BUILD)/equiv/check.log $@

bank-equiv: $(BANK_BUILD)/equiv.pass

# CI: synthesis, floorplan, scan, grid and the first global placement with its chains, then the checks
# and the equivalence of that netlist with the RTL.
ci-flow-bank: bank-checks bank-equiv

# VIEWS FOR THE TOP
# Each corner in a session of its own, so that no view takes another corner's delays. The abstract is
# written in the slow session.
# Views of the routed bank time its tree and its extracted wires; an earlier stage's (BANK_VIEW_STAGE =
# 6_place) give the top an early start with an ideal clock.
BANK_VIEW_STAGE = 9_final
BANK_VIEWS = $(BANK_BUILD)/views
BANK_VIEW_SPEF = $(if $(filter 9_final,$(BANK_VIEW_STAGE)),$(BANK_FINAL)/$(BANK).spef)
BANK_VIEW_ENV = VIEW_STAGE=$(BANK_VIEW_STAGE) VIEWS_DIR=$(BANK_VIEWS) \
	$(if $(BANK_VIEW_SPEF),CLOCK_TREE_BUILT=1 VIEW_SPEF=$(BANK_VIEW_SPEF))

$(BANK_STAMPS)/views.sha: $(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb FORCE
	$(call content_stamp,$(BANK_RESULTS)/$(BANK_VIEW_STAGE).odb $(BANK_VIEW_SPEF) $(BANK_SCRIPTS)/views.tcl \
		$(BANK_SCRIPTS)/load.tcl $(BANK_SDC),$(BANK_VIEW_ENV) $(CELL_LIBS_SLOW) $(CELL_LIBS_FAST) $(CELL_LIBS_TYPICAL))

define bank_view
$(BANK_VIEWS)/$(BANK)_$(1).lib: $(BANK_STAMPS)/views.sha
	@mkdir -p $$(@D) $(BANK_LOGS)
	@echo "Timing view $(1), log $(BANK_LOGS)/views_$(1).log"
	@$(BANK_ENV) LIB_FILES='$(2)' VIEW_CORNER=$(1) $(BANK_VIEW_ENV) VIEW_ABSTRACT=$(3) \
		$$(call run_layout,$(BANK_SCRIPTS)/views.tcl,$(BANK_LOGS)/views_$(1).log)
endef

$(eval $(call bank_view,slow,$(CELL_LIBS_SLOW) $(MACRO_LIBS_SLOW),1))
$(eval $(call bank_view,fast,$(CELL_LIBS_FAST) $(MACRO_LIBS_FAST),0))
$(eval $(call bank_view,typical,$(CELL_LIBS_TYPICAL) $(MACRO_LIBS_TYPICAL),0))
$(BANK_VIEWS)/$(BANK).lef: $(BANK_VIEWS)/$(BANK)_slow.lib
$(foreach corner,slow fast typical,$(BANK_VIEWS)/$(BANK)_$(corner).mean): $(BANK_VIEWS)/$(BANK)_%.mean: $(BANK_VIEWS)/$(BANK)_%.lib ;

bank-views: $(BANK_VIEWS)/$(BANK).lef $(BANK_VIEWS)/$(BANK)_slow.lib $(BANK_VIEWS)/$(BANK)_fast.lib \
	$(BANK_VIEWS)/$(BANK)_typical.lib

# PICTURE
# OpenROAD draws the placed bank from its DEF, without the supply wires.
$(BANK_STAMPS)/picture.sha: $(BANK_RESULTS)/6_place.odb FORCE
	$(call content_stamp,$(BANK_RESULTS)/6_place.def $(BANK_SCRIPTS)/picture.tcl,picture)

$(BANK_REPORTS)/$(BANK)_place.png: $(BANK_STAMPS)/picture.sha
	@mkdir -p $(@D)
	@$(BANK_ENV) PICTURE_DEF=$(BANK_RESULTS)/6_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
		$(call run_picture,$(BANK_SCRIPTS)/picture.tcl,$(BANK_LOGS)/picture.log)

bank-picture: $(BANK_REPORTS)/$(BANK)_place.png


# GDS
# KLayout streams the routed DEF through the platform's layer map and merges the kit's cells. A macro without
# a layout in the platform stays a black box, drawn by the pins of its LEF.
KLAYOUT ?= klayout
BANK_CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BANK_MACRO_GDS = $(wildcard $(PLATFORM_DIR)/gds/fakeram7_64x256.gds)
BANK_BLACK_BOXES = $(if $(BANK_MACRO_GDS),,fakeram7_64x256)

$(BANK_FINAL)/$(BANK).def $(BANK_FINAL)/$(BANK).v $(BANK_FINAL)/$(BANK).spef: $(BANK_RESULTS)/9_final.odb ;

$(BANK_FINAL)/$(BANK).gds: $(BANK_FINAL)/$(BANK).def $(BANK_SCRIPTS)/gds.py
	@echo "GDS of $(BANK), log $(BANK_LOGS)/gds.log"
	@$(KLAYOUT) -zz -r $(BANK_SCRIPTS)/gds.py -rd design=$(BANK) -rd def_file=$< \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)' \
		-rd gds_files='$(BANK_CELL_GDS) $(BANK_MACRO_GDS)' -rd black_boxes='$(BANK_BLACK_BOXES)' \
		-rd out_file=$@ > $(BANK_LOGS)/gds.log 2>&1; status=$$?; tail -1 $(BANK_LOGS)/gds.log; exit $$status

bank-gds: $(BANK_FINAL)/$(BANK).gds

# PICTURE OF THE ROUTED BANK
# One at 0.1 um a pixel and a copy of about 600 pixels for the documents.
BANK_DOC_PICTURE = doc/images/$(BANK).png

$(BANK_FINAL)/$(BANK).png: $(BANK_FINAL)/$(BANK).def $(BANK_SCRIPTS)/picture.tcl
	@$(BANK_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
		$(call run_picture,$(BANK_SCRIPTS)/picture.tcl,$(BANK_LOGS)/picture_final.log)

$(BANK_DOC_PICTURE): $(BANK_FINAL)/$(BANK).def $(BANK_SCRIPTS)/picture.tcl
	@mkdir -p $(@D)
	@$(BANK_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.155 \
		$(call run_picture,$(BANK_SCRIPTS)/picture.tcl,$(BANK_LOGS)/picture_doc.log)

bank-final-picture: $(BANK_FINAL)/$(BANK).png $(BANK_DOC_PICTURE)

# SIGN-OFF
# The whole sign-off of the bank, from a clean checkout to GDS and views (outside CI).
SIGNOFF ?= signoff
BANK_SIGNOFF_JOBS = 8

signoff-bank: $(BANK_FINAL)/$(BANK).gds $(BANK_FINAL)/$(BANK).def $(BANK_NETLIST) bank-views bank-final-picture
	$(SIGNOFF) run signoff/$(BANK).toml -j $(BANK_SIGNOFF_JOBS) --record

# CONGESTION
# A global route of the placed bank, read for its congestion and not kept.
bank-congestion: $(BANK_RESULTS)/6_place.odb
	@$(BANK_ENV) CONGESTION_STAGE=6_place $(call run_layout,$(BANK_SCRIPTS)/congestion.tcl,$(BANK_LOGS)/congestion.log)
	@grep -E -A10 "^Layer +Resource" $(BANK_LOGS)/congestion.log

.DEFAULT_GOAL := $(goal_before_flow)
