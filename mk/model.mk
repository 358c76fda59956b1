# ============================================================================
# model.mk
# Murphi models of the protocol and the pipeline
# ============================================================================

MODEL_BUILD        ?= build/model
MODEL_THREADS      ?= 2
MODEL_TIMEOUT      ?= 600
MODEL_CC           ?= cc
MODEL_CFLAGS       := -O2 -mcx16
MODEL_MESSAGES_SRC ?= model/murphi/fct_messages.m
MODEL_PIPELINE_SRC ?= model/murphi/fct_pipeline.m

# A pipeline run stops when its descriptors are spent, so its final states
# are not deadlocks. The message model keeps the check.
MODEL_MESSAGES_FLAGS :=
MODEL_PIPELINE_FLAGS := --deadlock-detection off

# Generate, compile and run one model: $(call model_run,NAME,SOURCE,FLAGS)
# The verifier is rebuilt on every run, so a source given on the command
# line never leaves a stale binary behind.
define model_run
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "$(1): checking $(2)"
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log || \
	   ! grep -q 'State Space Explored' $(MODEL_BUILD)/$(1).log; then \
	  echo "$(1): FAIL (exit $$status, log $(MODEL_BUILD)/$(1).log)"; \
	  grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | sed -n 3p; \
	  exit 1; \
	fi; \
	echo "$(1): PASS, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-messages model-pipeline model-ecc

model: model-messages model-pipeline model-ecc

model-messages:
	$(call model_run,fct_messages,$(MODEL_MESSAGES_SRC),$(MODEL_MESSAGES_FLAGS))

model-pipeline:
	$(call model_run,fct_pipeline,$(MODEL_PIPELINE_SRC),$(MODEL_PIPELINE_FLAGS))

# ---- message model with one uncorrectable record read per run
# The threshold write is left out of this run to keep it under five minutes.
model-ecc:
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  UNCORRECTABLE : 0;/  UNCORRECTABLE : 1;/' -e 's/^  WRITES        : 1;/  WRITES        : 0;/' \
	  $(MODEL_MESSAGES_SRC) > $(MODEL_BUILD)/fct_messages_ecc.m
	grep -q '^  UNCORRECTABLE : 1;' $(MODEL_BUILD)/fct_messages_ecc.m
	grep -q '^  WRITES        : 0;' $(MODEL_BUILD)/fct_messages_ecc.m
	$(call model_run,fct_messages_ecc,$(MODEL_BUILD)/fct_messages_ecc.m,$(MODEL_MESSAGES_FLAGS))
