# kalix-vwb: RTL, bench, models, layout of both levels and sign-off.

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/handoff.mk
include tb/tb.mk
include model/model.mk
include checks/checks.mk

SIGNOFF = signoff
CI_OUT = build/ci

.PHONY: help ci ci-function ci-flow ci-early ci-floorplan signoff own-checks

help:
	@echo "make ci            the checks that run on every landing"
	@echo "make bench-run     every run of the testbench in Verilator"
	@echo "make model         protocol models and the reference model's self-test (outside CI)"
	@echo "make bank-place    bank partition to placement; make bank-views for the top's views"
	@echo "make top-place     top level to placement"
	@echo "make signoff       both levels and the sign-off command (outside CI)"

# CI
# Function checks of both levels, the bank flow through global placement with its checks and the equivalence of
# that netlist, the early sign-off of each level and the floorplan check.
ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow ci-early ci-floorplan

ci-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/vwb_bank.toml --only lock,design,bench,mutants --out $(CI_OUT)/vwb_bank.function
	$(SIGNOFF) run signoff/kalix_vwb.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/kalix_vwb.function

ci-flow: ci-flow-bank

# CI does not route the bank, so the top reads views of the placed bank.
ci-early: $(BANK_RESULTS)/5_stitch.odb
	$(MAKE) bank-views BANK_VIEW_STAGE=6_place
	$(MAKE) top-synth BANK_VIEW_STAGE=6_place
	$(SIGNOFF) run signoff/vwb_bank.toml --early $(BANK_RESULTS)/5_stitch.def --out $(CI_OUT)/vwb_bank.early
	$(SIGNOFF) run signoff/kalix_vwb.toml --early $(TOP_NETLIST) --out $(CI_OUT)/kalix_vwb.early

# Global placement may leave cells in the SRAM's keep-out strip until legalization, so the legal placement
# is the one held to the floorplan.
ci-floorplan: $(BANK_RESULTS)/6_place.odb
	python3 flow/check_floorplan.py --level bank --def $(BANK_RESULTS)/6_place.def --settings flow/flow.mk \
		--prefix BANK_ $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef))

# SIGN-OFF (outside CI)
# Both levels from a clean checkout to GDS and the sign-off command on each with --record, the bank first, since
# the top's levels check reads the bank's run; then the hand-off views and the project's own checks on the same
# databases.
OWN_CHECKS = check-scan-bank check-scan-top check-xprop-bank check-xprop-top check-slvt check-utilization \
	check-flat-timing check-port-budgets check-idle-power

signoff: signoff-bank signoff-top
	$(MAKE) handoff
	$(MAKE) -k own-checks

own-checks: $(OWN_CHECKS)
