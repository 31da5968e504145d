# PROTOCOL MODELS (outside CI)

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 8
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# $(1) run name, $(2) model source, $(3) sed script applied to the source, $(4) 0 to expect a pass, 1 a failure
define model_run
	@mkdir -p $(MODEL_BUILD)/$(1)
	@sed -e '$(3)' $(2) > $(MODEL_BUILD)/$(1)/$(1).m
	@$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_BUILD)/$(1)/$(1).m --output $(MODEL_BUILD)/$(1)/$(1).c
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)/verifier $(MODEL_BUILD)/$(1)/$(1).c -lpthread
	@$(MODEL_BUILD)/$(1)/verifier > $(MODEL_BUILD)/$(1)/$(1).log 2>&1; status=$$?; \
	  grep -q "No error found" $(MODEL_BUILD)/$(1)/$(1).log; found=$$?; \
	  summary=$$(grep "rules fired in" $(MODEL_BUILD)/$(1)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	  error=$$(grep -m1 -A2 "error trace for the error" $(MODEL_BUILD)/$(1)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $(4) = 0 ] && [ $$status = 0 ] && [ $$found = 0 ]; then echo "$(1): pass, $$summary"; \
	  elif [ $(4) = 1 ] && [ $$found != 0 ] && [ -n "$$error$$(grep -m1 deadlock $(MODEL_BUILD)/$(1)/$(1).log)" ]; then \
	    echo "$(1): counterexample as expected ($${error:-deadlock}), $$summary"; \
	  else echo "$(1): UNEXPECTED RESULT, see $(MODEL_BUILD)/$(1)/$(1).log"; exit 1; fi
endef

.PHONY: model model-messages model-pipeline model-reference model-cases model-case-% model-traces \
        model-traces-selftest

model: model-messages model-pipeline model-reference

model-messages:
	$(call model_run,messages,model/messages.m,,0)

model-pipeline:
	$(call model_run,bank_pipeline,model/bank_pipeline.m,,0)
	$(call model_run,bank_pipeline_starvation,model/bank_pipeline.m,s/^  STARVATION: false;/  STARVATION: true;/,0)
	$(call model_run,bank_pipeline_rollback_waits,model/bank_pipeline.m,s/^  ROLLBACK_WAITS: false;/  ROLLBACK_WAITS: true;/,0)

model-reference:
	python3 model/test_vwb_ref.py

# Each rule of the specification switched off in turn must give a counterexample.
MODEL_RULES := WAIT COMMIT_NO_WAIT INGRESS EARLY_COMMIT DISCARD HELD_COMMIT AHEAD CORE_STORE

model-cases: $(addprefix model-case-,$(MODEL_RULES) REPLAY_AFTER_CHECKS DRAIN_PRIORITY)

model-case-%:
	$(call model_run,messages_no_$*,model/messages.m,s/^  FIX_$*: true;/  FIX_$*: false;/,1)

# rp_valid can only meet a second conflict with two checks in flight
model-case-REPLAY_AFTER_CHECKS:
	$(call model_run,messages_no_REPLAY_AFTER_CHECKS,model/messages.m,s/^  FIX_REPLAY_AFTER_CHECKS: true;/  FIX_REPLAY_AFTER_CHECKS: false;/;s/^  CHECKS: 1; /  CHECKS: 2; /,1)

# The bank pipeline model's rule, with rollbacks and the waits counted
model-case-DRAIN_PRIORITY:
	$(call model_run,bank_pipeline_no_DRAIN_PRIORITY,model/bank_pipeline.m,s/^  FIX_DRAIN_PRIORITY: true;/  FIX_DRAIN_PRIORITY: false;/;s/^  ROLLBACK_WAITS: false;/  ROLLBACK_WAITS: true;/,1)

# BENCH TRACES AGAINST THE REFERENCE MODEL (outside CI)

TRACE_DIR ?= build/refmodel

ifndef BENCH_RUNS
include tb/tb.mk
endif

# $(1) run as tb/tb.mk names it, for example test=random,seed=1; leaves $(TRACE_DIR)/<name>.log and .trace
define trace_run
args=$$(echo $(1) | sed 's/^/+/; s/,/ +/g'); \
name=$$(echo $(1) | sed 's/^test=//; s/,seed=/_/'); \
$(TRACE_DIR)/obj/bench $$args +trace +period_ns=$(PERIOD_NS) > $(TRACE_DIR)/$$name.log 2>&1; \
grep '^TRACE ' $(TRACE_DIR)/$$name.log > $(TRACE_DIR)/$$name.trace
endef

model-traces:
	$(MAKE) -f tb/tb.mk BENCH_DIR=$(TRACE_DIR) BENCH_OPT=-O0 bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call trace_run,$$run); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TRACE_DIR)/$$name.log | tail -1); \
	  if [ ! -s $(TRACE_DIR)/$$name.trace ]; then result="no TRACE lines"; failed=1; \
	  else result=$$(python3 model/vwb_ref.py --trace $(TRACE_DIR)/$$name.trace 2>&1 | tail -1 | cut -c1-300) \
	    || failed=1; fi; \
	  case "$$verdict" in "BENCH PASS"*) ;; *) failed=1 ;; esac; \
	  echo "$$name: $${verdict:-no bench verdict}; $$result"; \
	done; \
	exit $$failed

# One FORWARD data byte of the workload trace is changed, and the model must reject exactly that answer.
model-traces-selftest:
	$(MAKE) -f tb/tb.mk BENCH_DIR=$(TRACE_DIR) BENCH_OPT=-O0 bench
	@$(call trace_run,test=workload); \
	python3 model/vwb_ref.py --trace $(TRACE_DIR)/workload.trace > /dev/null || \
	  { echo "model-traces-selftest: the undoctored workload trace fails"; exit 1; }; \
	awk 'done == 0 && $$3 == "PA" && $$5 == "FORWARD" { \
	       byte = substr($$6, 1, 2); swap = (byte == "5a") ? "a5" : "5a"; \
	       $$6 = swap substr($$6, 3); done = 1; print > "/dev/stderr" } { print }' \
	  $(TRACE_DIR)/workload.trace > $(TRACE_DIR)/workload_doctored.trace 2> $(TRACE_DIR)/workload_doctored.line; \
	test -s $(TRACE_DIR)/workload_doctored.line || { echo "model-traces-selftest: no FORWARD answer to change"; exit 1; }; \
	python3 model/vwb_ref.py --trace $(TRACE_DIR)/workload_doctored.trace > $(TRACE_DIR)/workload_doctored.out; \
	status=$$?; line=$$(cat $(TRACE_DIR)/workload_doctored.line); \
	if [ $$status != 0 ] && grep -qF "$$line" $(TRACE_DIR)/workload_doctored.out; then \
	  echo "model-traces-selftest: doctored answer rejected as expected: $$(cut -c1-200 $(TRACE_DIR)/workload_doctored.out)"; \
	else echo "model-traces-selftest: UNEXPECTED RESULT (exit $$status), see $(TRACE_DIR)/workload_doctored.out"; exit 1; fi
