# The including Makefile keeps its own default goal.
goal_before_handoff := $(.DEFAULT_GOAL)

##############################################################################################################
# HAND-OFF
# The views that chip integration takes, from the final databases of both levels. The top's timing sessions
# read the bank's view of their own corner from here, so the top's model rests on the bank's model that is
# handed off with it.

HANDOFF_DIR ?= build/handoff
HANDOFF_SCRIPTS = flow/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_STAMPS = $(HANDOFF_DIR)/stamps
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# LEVELS
HANDOFF_DB_$(BANK) = $(BANK_RESULTS)/9_final.odb
HANDOFF_DB_$(TOP) = $(TOP_LAYOUT)/9_final.odb
HANDOFF_SPEF_$(BANK) = $(BANK_FINAL)/$(BANK).spef
HANDOFF_SPEF_$(TOP) = $(TOP_FINAL)/$(TOP).spef
HANDOFF_GDS_$(BANK) = $(BANK_FINAL)/$(BANK).gds
HANDOFF_GDS_$(TOP) = $(TOP_FINAL)/$(TOP).gds
HANDOFF_SDC_$(BANK)_func = $(BANK_SDC)
HANDOFF_SDC_$(BANK)_shift = $(BANK_SDC)
HANDOFF_SDC_$(TOP)_func = $(TOP_SDC)
HANDOFF_SDC_$(TOP)_shift = $(TOP_SHIFT_SDC)
HANDOFF_SET_slow = SLOW
HANDOFF_SET_typical = TYPICAL
HANDOFF_SET_fast = FAST
# The libraries of one corner: $(call handoff_libs,LEVEL,CORNER)
handoff_libs = $(CELL_LIBS_$(HANDOFF_SET_$(2))) $(if $(filter $(TOP),$(1)),$(HANDOFF_DIR)/$(BANK)_$(2).lib,\
	$(MACRO_LIBS_$(HANDOFF_SET_$(2))))
handoff_own_libs = $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(2)))

# Pins, supplies and the layers that each level owns, as its abstract must show them.
HANDOFF_PIN_LAYERS_$(BANK) = M3,M5
HANDOFF_PIN_LAYERS_$(TOP) = M4,M5,M6,M7
HANDOFF_SUPPLY_LAYERS_$(BANK) = M6
HANDOFF_SUPPLY_LAYERS_$(TOP) = M9
HANDOFF_OWNED_LAYERS_$(BANK) = M1-M6
HANDOFF_OWNED_LAYERS_$(TOP) = M1-M9

HANDOFF_FILES = $(foreach level,$(BANK) $(TOP),$(addprefix $(HANDOFF_DIR)/$(level),.gds .lef .v _physical.v .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

.PHONY: handoff

# COPIES
# The GDS and the parasitics as the final stages and the GDS merge wrote them. The kit has one set of
# extraction rules, so one SPEF a level serves every corner.
define handoff_copy
$(HANDOFF_STAMPS)/$(notdir $(2)).sha: $(1) FORCE
	$$(call content_stamp,$(1),copy)

$(2): $(HANDOFF_STAMPS)/$(notdir $(2)).sha
	@mkdir -p $$(@D)
	cp $(1) $$@
endef

# TIMING VIEWS
# One session a corner, with only that corner's libraries.
define handoff_liberty
$(HANDOFF_STAMPS)/$(1)_$(2).lib.sha: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_own_libs,$(1),$(2)) FORCE
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(HANDOFF_SDC_$(1)_func) \
		$(call handoff_own_libs,$(1),$(2)) $(HANDOFF_SCRIPTS)/liberty.tcl,$(call handoff_libs,$(1),$(2)))

$(HANDOFF_DIR)/$(1)_$(2).lib: $(HANDOFF_STAMPS)/$(1)_$(2).lib.sha
	@mkdir -p $$(@D) $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "Timing view of $(1) at the $(2) corner, log $(HANDOFF_LOGS)/$(1)_$(2).log"
	@HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_func) \
		HANDOFF_LIBS='$(call handoff_libs,$(1),$(2))' HANDOFF_OUT=$$@ \
		$$(call run_layout,$(HANDOFF_SCRIPTS)/liberty.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log) \
		|| { rm -f $$@; tail -5 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/$(1)_$(2).log
endef

# CONSTRAINTS
# Each mode as the layout was timed, on the extracted wires at the slow corner.
define handoff_constraints
$(HANDOFF_STAMPS)/$(1)_$(2).sdc.sha: $(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(call handoff_own_libs,$(1),slow) FORCE
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $(HANDOFF_SPEF_$(1)) $(HANDOFF_SDC_$(1)_$(2)) \
		$(call handoff_own_libs,$(1),slow) $(HANDOFF_SCRIPTS)/constraints.tcl,$(2) $(call handoff_libs,$(1),slow))

$(HANDOFF_DIR)/$(1)_$(2).sdc: $(HANDOFF_STAMPS)/$(1)_$(2).sdc.sha
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "Constraints of $(1) in the $(2) mode, log $(HANDOFF_LOGS)/$(1)_$(2).log"
	@HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) \
		HANDOFF_LIBS='$(call handoff_libs,$(1),slow)' HANDOFF_OUT=$$@ \
		$$(call run_layout,$(HANDOFF_SCRIPTS)/constraints.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log) \
		|| { rm -f $$@; tail -5 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/$(1)_$(2).log
endef

# ABSTRACT AND NETLISTS
# From the database alone, with no timing.
define handoff_abstract
$(HANDOFF_STAMPS)/$(1).abstract.sha: $(HANDOFF_DB_$(1)) FORCE
	$$(call content_stamp,$(HANDOFF_DB_$(1)) $(HANDOFF_SCRIPTS)/abstract.tcl,abstract)

$(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_physical.v &: $(HANDOFF_STAMPS)/$(1).abstract.sha
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@echo "Abstract and netlists of $(1), log $(HANDOFF_LOGS)/$(1)_abstract.log"
	@HANDOFF_DESIGN=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB_$(1)) \
		$$(call run_layout,$(HANDOFF_SCRIPTS)/abstract.tcl,$(HANDOFF_LOGS)/$(1)_abstract.log) \
		|| { rm -f $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_physical.v; \
		tail -5 $(HANDOFF_LOGS)/$(1)_abstract.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_LOGS)/$(1)_abstract.log
endef

$(foreach level,$(BANK) $(TOP),\
	$(eval $(call handoff_copy,$(HANDOFF_GDS_$(level)),$(HANDOFF_DIR)/$(level).gds))\
	$(eval $(call handoff_copy,$(HANDOFF_SPEF_$(level)),$(HANDOFF_DIR)/$(level).spef))\
	$(eval $(call handoff_abstract,$(level)))\
	$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(level),$(corner))))\
	$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# CHECK
# The views of each level must agree with each other and with the floorplan, or the hand-off fails.
handoff: $(HANDOFF_FILES) $(HANDOFF_SCRIPTS)/check_views.py
	@$(foreach level,$(BANK) $(TOP),python3 $(HANDOFF_SCRIPTS)/check_views.py --dir $(HANDOFF_DIR) --design $(level) \
		--pin-layers $(HANDOFF_PIN_LAYERS_$(level)) --supply-layers $(HANDOFF_SUPPLY_LAYERS_$(level)) \
		--owned-layers $(HANDOFF_OWNED_LAYERS_$(level)) --corners $(subst $(space),$(comma),$(HANDOFF_CORNERS)) \
		--modes $(subst $(space),$(comma),$(HANDOFF_MODES)) &&) true
	@ls -l $(HANDOFF_FILES)

.DEFAULT_GOAL := $(goal_before_handoff)
