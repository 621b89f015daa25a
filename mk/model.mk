# Protocol models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_ENV = MODEL_DIR=$(MODEL_DIR) MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) RUMUR=$(RUMUR) MODEL_CC=$(MODEL_CC)

.PHONY: model model-faults

# Check every run of both models
model:
	@$(MODEL_ENV) bash $(MODEL_DIR)/check_models.sh runs

# Apply each patch in model/faults to a copy and expect its counterexample
model-faults:
	@$(MODEL_ENV) bash $(MODEL_DIR)/check_models.sh faults
