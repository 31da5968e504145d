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

.PHONY: model model-messages model-pipeline model-reference model-cases model-case-%

model: model-messages model-pipeline model-reference

model-messages:
	$(call model_run,messages,model/messages.m,,0)

model-pipeline:
	$(call model_run,bank_pipeline,model/bank_pipeline.m,,0)
	$(call model_run,bank_pipeline_starvation,model/bank_pipeline.m,s/^  STARVATION: false;/  STARVATION: true;/,0)

model-reference:
	python3 model/test_vwb_ref.py

# Each rule of the specification switched off in turn must give a counterexample.
MODEL_RULES := WAIT COMMIT_NO_WAIT INGRESS EARLY_COMMIT DISCARD HELD_COMMIT AHEAD CORE_STORE

model-cases: $(addprefix model-case-,$(MODEL_RULES) REPLAY_AFTER_CHECKS)

model-case-%:
	$(call model_run,messages_no_$*,model/messages.m,s/^  FIX_$*: true;/  FIX_$*: false;/,1)

# rp_valid can only meet a second conflict with two checks in flight
model-case-REPLAY_AFTER_CHECKS:
	$(call model_run,messages_no_REPLAY_AFTER_CHECKS,model/messages.m,s/^  FIX_REPLAY_AFTER_CHECKS: true;/  FIX_REPLAY_AFTER_CHECKS: false;/;s/^  CHECKS: 1; /  CHECKS: 2; /,1)
