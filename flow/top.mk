# TOP LEVEL
TOP = kalix_vwb
TOP_BUILD ?= build/$(TOP)
BANK_VIEWS ?= build/vwb_bank/views
# The placed bank that its views come from gives the SRAM's place inside it.
TOP_BANK_DEF ?= $(BANK_RESULTS)/$(BANK_VIEW_STAGE).def
TOP_SDC = constraints/$(TOP)_func.sdc
TOP_SHIFT_SDC = constraints/$(TOP)_shift.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP).v
TOP_LAYOUT = $(TOP_BUILD)/layout
TOP_REPORTS = $(TOP_BUILD)/reports
TOP_LOGS = $(TOP_BUILD)/logs

# The bank's own files stay out; its gate with the hold counter stands in the top beside each bank.
BANK_ONLY_RTL = rtl/vwb_bank.sv rtl/vwb_sram.sv $(filter-out rtl/vwb_bank_gate.sv,$(wildcard rtl/vwb_bank_*.sv))
TOP_RTL = rtl/vwb_pkg.sv $(filter-out rtl/vwb_pkg.sv $(BANK_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SETTINGS = flow/top/settings.tcl flow/top/load.tcl flow/top/geometry.tcl
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' LIB_FILES='$(CELL_LIBS_SLOW)' \
	TOP_LAYOUT=$(TOP_LAYOUT) TOP_REPORTS=$(TOP_REPORTS) BANK_VIEWS=$(BANK_VIEWS) BANK_DEF=$(TOP_BANK_DEF) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC)

.PHONY: top-synth top-floorplan top-place top-report top-check top-pictures

# SYNTHESIS
# The banks are hardened: synthesis sees their slow Liberty view and LEF, and no SRAM.
$(TOP_NETLIST): private MACRO_LIBS_SLOW = $(BANK_VIEWS)/vwb_bank_slow.lib
$(TOP_NETLIST): private ADDITIONAL_LEFS = $(BANK_VIEWS)/vwb_bank.lef
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(BANK_VIEWS)/vwb_bank_slow.lib $(BANK_VIEWS)/vwb_bank.lef $(SYNTH_SCRIPT)
	mkdir -p $(@D) $(TOP_LOGS)
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/synth/stages,$(TOP_LOGS)/synth.log)

top-synth: $(TOP_NETLIST)

# LAYOUT
$(TOP_LAYOUT)/1_floorplan.odb: $(TOP_NETLIST) $(BANK_VIEWS)/vwb_bank.lef flow/top/floorplan.tcl $(TOP_SETTINGS)
	mkdir -p $(@D) $(TOP_LOGS)
	$(TOP_ENV) $(call run_layout,flow/top/floorplan.tcl,$(TOP_LOGS)/1_floorplan.log)

$(TOP_LAYOUT)/2_scan.odb: $(TOP_LAYOUT)/1_floorplan.odb flow/top/scan_swap.tcl
	$(TOP_ENV) $(call run_layout,flow/top/scan_swap.tcl,$(TOP_LOGS)/2_scan.log)

$(TOP_LAYOUT)/3_power.odb: $(TOP_LAYOUT)/2_scan.odb $(BANK_VIEWS)/vwb_bank.lef flow/top/power.tcl
	$(TOP_ENV) $(call run_layout,flow/top/power.tcl,$(TOP_LOGS)/3_power.log)

$(TOP_LAYOUT)/4_pins.odb: $(TOP_LAYOUT)/3_power.odb flow/top/pins.tcl
	$(TOP_ENV) $(call run_layout,flow/top/pins.tcl,$(TOP_LOGS)/4_pins.log)

$(TOP_LAYOUT)/5_place.odb: $(TOP_LAYOUT)/4_pins.odb flow/top/place.tcl flow/top/scan_stitch.tcl
	$(TOP_ENV) $(call run_layout,flow/top/place.tcl,$(TOP_LOGS)/5_place.log)

top-floorplan: $(TOP_LAYOUT)/4_pins.odb
top-place: $(TOP_LAYOUT)/5_place.odb

# REPORTS
$(TOP_REPORTS)/5_place_setup.rpt: $(TOP_LAYOUT)/5_place.odb flow/top/report.tcl
	mkdir -p $(@D)
	$(TOP_ENV) $(call run_layout,flow/top/report.tcl,$(TOP_LOGS)/5_report.log)
	grep '^report:' $(TOP_LOGS)/5_report.log

top-report: $(TOP_REPORTS)/5_place_setup.rpt

# FLOORPLAN AND SCAN CHECK
TOP_CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(BANK_VIEWS)/vwb_bank.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

top-check: $(TOP_LAYOUT)/5_place.odb flow/check_floorplan.py
	python3 flow/check_floorplan.py --level top --def $(TOP_LAYOUT)/5_place.def --settings flow/top/settings.tcl \
		--bank-def $(TOP_BANK_DEF) --bumps $(TOP_LAYOUT)/bumps.csv $(addprefix --lef ,$(TOP_CHECK_LEFS))

# PICTURES
TOP_PICTURE_ENV = $(TOP_ENV) PICTURE_RESOLUTION=0.15

top-pictures: $(TOP_LAYOUT)/5_place.odb flow/top/picture.tcl
	mkdir -p $(TOP_REPORTS)
	$(TOP_PICTURE_ENV) DEF=$(TOP_LAYOUT)/3_power.def PICTURE=$(TOP_REPORTS)/3_power.png PICTURE_POWER=1 \
		$(call run_picture,flow/top/picture.tcl,$(TOP_LOGS)/picture_power.log)
	$(TOP_PICTURE_ENV) DEF=$(TOP_LAYOUT)/5_place.def PICTURE=$(TOP_REPORTS)/5_place.png PICTURE_POWER=0 \
		$(call run_picture,flow/top/picture.tcl,$(TOP_LOGS)/picture_place.log)
